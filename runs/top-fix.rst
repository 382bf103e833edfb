Top fix at the tree and global route
====================================

We took the same starting point as the record *Top links at the tree and
global route*: the top's placement (``3_place.odb``) from the ``make
signoff`` build of c9cf4b9 and both partitions' clock-tree views
(``VIEW_STAGE=cts``). With the changes below we ran the top's clock-tree
stage and its global-route step (``do-5_1_grt``), on two threads, and no
detailed route. Figures are in the functional mode of sign-off
(``SIGNOFF_MODE``) on the stage databases, with placement parasitics after
the tree and global-route parasitics after global route, as in that
record.

Changes
-------

**Top registers at the latest partition.** This is the trial of the
earlier record, taken as it was. The target for the top's registers moves
to the extractor's registers (646.9 ps at SS on these views) and the lanes'
feeds are padded to it. The top's tree took one more buffer and its mean
ended at 639.4 ps.

**Hold at the extractor's credit pin.** The earlier record could not say
why ``mat0_credit`` got no hold buffer. The repair rates a hold buffer by
its delay into the whole net of the endpoint, not into the net that the
buffer would drive. The extractor's view gives ``mat0_credit`` a pin
capacitance of 17.0 fF, its wire inside the partition, against 6.8 fF for
``mat1_credit`` and 0.9 fF for the other two. The net into the pin is
17.7 fF, so an HB4xp67 there is rated well above the 226 ps of setup slack
that the path has (``hold25733`` took 271 ps at SS into 15.5 fF). The same rating is used for every
driver of the path, the port included, so the repair gives up on the whole
path (RSZ-0064 with ``u_extractor/mat0_credit`` as its last endpoint).
The port, its input buffer and the pin lie within 5 um of each other at the
south-east corner, so the wire is not the problem.

``top_clock.tcl`` now has a step for this case, called after the hold
repair of the tree. A partition input that still misses hold and is fed
from a port through buffers alone gets HB4xp67 cells between the port and
its input buffer, one at a time, while the pin keeps 100 ps of setup::

    u_extractor/mat0_credit: 2 hold buffers at its port, hold 35.5 ps, setup 8.2 ps

**Hold buffers beside their loads.** Hold repair places its buffer between
the driver and the first load of the path, and for an ingress pin the
driver is the west edge. Every hold buffer whose loads lie more than 20 um
away is now moved to them, after the hold repair of the tree and after the
one on the global routes. The wire is then driven by the cell before it,
for an ingress pin the port's BUFx4. A second hold repair mends the hold
that the moves gave back (74 endpoints after the tree, -96.5 ps TNS), and
the buffers it adds are moved too. After the tree 404 buffers were moved in
the first round and 61 in the second::

    Hold buffers moved to their loads: 404
    [INFO RSZ-0046] Found 74 endpoints with hold violations.
        final |     155 |       2 |            0 |    +0.0% | -42.357 | -42.357 | u_extractor/mat0_credit
    Hold buffers moved to their loads: 61

Figures
-------

========================================  ==============  ==============  ==============  ==============
Figure                                    Tree, before    Tree, after     Global route,   Global route,
                                                                          before          after
========================================  ==============  ==============  ==============  ==============
Setup at SS                               -47.6 ps        -32.3 ps        -139.5 ps       -95.0 ps
Setup TNS at SS                           -7.08 ns        -0.98 ns        -2.37 ns        -0.54 ns
Failing setup endpoints                   291             95              177             67
Setup at FF                               +127.9 ps       +145.0 ps       +156.4 ps       +149.6 ps
Hold at SS                                +15.3 ps        +13.2 ps        -11.1 ps        -2.5 ps
Hold at FF                                -16.7 ps        +1.8 ps         -20.3 ps        -11.0 ps
Hold TNS at FF                            -0.02 ns        0               -0.15 ns        -0.05 ns
Failing hold endpoints                    2               0               26              8
Pins over the 320 ps slew limit           8               2               572             425
Pins over their capacitance limit         0               0               3               0
Overflow                                                                  0               0
Matcher outputs, worst                    -47.6 ps        -23.5 ps        -12.9 ps        -4.2 ps
core_clk registers at SS                  563.4 to        599.5 to        585.5 to        613.0 to
                                          662.6 ps        698.8 ps        785.5 ps        780.7 ps
Stage time                                15 min          18 min          54 min          53 min
========================================  ==============  ==============  ==============  ==============

The "before" columns are those of the present flow in the earlier record.
The tree of the latest-partition trial alone had -34.9 ps of setup and
-41.8 ps of hold at FF, all of it on ``mat0_credit``. With the port step
that pin now keeps +36.9 ps of hold at FF after the tree and +16.6 ps after
global route.

After the tree the worst setup is lane 0's scan outputs (``scan_out[39]``
at -32.3 ps) and the matcher outputs (``mat0_window``, 38 endpoints), which
the tree's setup repair does not reach. The setup repair on the global
routes took every endpoint to zero (``final ... 0.024 ... 0 | scan_out[62]``),
and the hold repair after it went from -69.4 ps on 1,262 endpoints to
+8.8 ps in 21 minutes. It no longer stops short, because the ingress paths
keep their setup slack and the repair's own setup check holds::

    [INFO RSZ-0046] Found 1262 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -69.397 | -7794.509 | g_ingress[3].u_skid.spare_word[298]$_DFF_P_/D
        final |      98 |      33 |            0 |    +0.1% |   8.790 |   0.000 | u_extractor/mat3_credit

The hold buffers then moved to their loads (249, and 258 after the second
repair) and the incremental routes after them left the right-hand column.
The ingress path of the earlier record, which missed by 139.5 ps, now has
the port driving the wire and both hold buffers beside the input buffer::

    ing1_data[149] (in)                14.7 fF   40.9   36.6  1314.9
    hold33313/Y (HB4xp67_ASAP7_75t_R)   4.2 fF   91.1  164.9  1479.9
    hold25726/Y (HB4xp67_ASAP7_75t_R)   2.4 fF   62.3  154.2  1634.1
    input430/Y (BUFx2_ASAP7_75t_L)                     44.4  1678.5
    place21325/Y (BUFx3_ASAP7_75t_L)   30.9 fF  104.1   44.8  1767.6
    g_ingress[1].u_skid.head_word[149]$_DFF_P_/D              1821.0   slack -13.8

What the moves still get wrong
------------------------------

The worst setup path after global route is new, and the moves made it. A
hold buffer of a FIFO gather register was moved to the register, so the
wire is now driven by a NAND2x1::

    _33939_/Y (NAND2x1_ASAP7_75t_R)     12.8 fF  204.3   98.5  1657.6
    hold33490/Y (HB4xp67_ASAP7_75t_R)   12.9 fF  302.7  278.8  1944.4
    g_fifo[1].u_fifo.gather_lo[238]$_DFF_P_/D                  1945.0   slack -95.0

A move only helps where a port or a buffer drives the wire, so the step
should leave every other hold buffer where the repair put it. The second
cause of the misses is the hold need at the skids itself. ``ing3_data[81]``
into ``g_ingress[3].u_skid.head_word[81]`` misses by 60.7 ps through four
HB4xp67 cells, which now drive 0.7 to 2.2 fF each (107 to 152 ps at SS),
and 21 ingress endpoints miss setup after global route against 7 after the
tree. The last moves come after the last hold repair, so the 8 hold misses
after global route (worst ``g_ingress[3].u_skid.spare_word[152]``, -11.0 ps
at FF) were never repaired.

Skid clocks
-----------

The skid branches still get later on the global routes, and no change here
addresses them. At FF the spare entries of skid 3 span 426.4 to 541.5 ps
after global route, against 386.5 to 472.3 ps for all core_clk registers
after the tree. That spread is what puts four hold buffers on some ingress
pins.

Not checked
-----------

No detailed route, final stage or sign-off ran. Both stages ran on two
threads beside the main pass, and the first run of the tree was stopped by
the kernel for memory at its last step and ran again unchanged. Hold at
the partition pins rests on the clock-tree views. The restriction of the
moves to buffers driven by a port or a buffer, and any change to the skid
clock wires, were not run.
