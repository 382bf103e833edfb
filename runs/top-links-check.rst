Top links at the tree and global route
======================================

The top's last whole run (record *Fourth route*) missed setup on the
ingress skids, output setup on lane 0's scan outputs, slew on 1,829 pins
and hold at SS and FF. Since then the tree buffers only the long or
critical links (record *Top link repeaters*), and the partitions have
changed. We took the top's placement (``3_place.odb``) and both
partitions' clock-tree databases from a ``make signoff`` build of
c9cf4b9, wrote the partitions' views from their trees (``VIEW_STAGE=cts``),
and ran the top's clock-tree stage and its global-route step
(``do-5_1_grt``), but no detailed route. The figures below are in the
functional mode of sign-off (``SIGNOFF_MODE``, so ``scan_en`` and
``test_mode`` at 0) on the stage databases, with placement parasitics
after the tree and global-route parasitics after global route. Note that
the partitions' clock-tree views carry a clock latency some 40 ps away
from a routed partition's, so hold at the partition pins is only a guide.

Figures with the present flow
-----------------------------

==================================  ==========================  ==========================
Figure                              After the tree              After global route
==================================  ==========================  ==========================
Setup at SS                         -47.6 ps, TNS -7.08 ns      -139.5 ps, TNS -2.37 ns
Failing setup endpoints             291                         177
Hold at SS                          +15.3 ps                    -11.1 ps, TNS -0.01 ns
Setup at FF                         +127.9 ps                   +156.4 ps
Hold at FF                          -16.7 ps, TNS -0.02 ns      -20.3 ps, TNS -0.15 ns
Failing hold endpoints              2                           26
Pins over the 320 ps slew limit     8                           572
Pins over their capacitance limit   0                           3
core_clk registers at SS            563.4 to 662.6 ps           585.5 to 785.5 ps
Stage time                          15 min                      54 min
==================================  ==========================  ==========================

The tree stage put 1,029 link repeaters on 316 nets and 8,238 hold
buffers. Global route reached zero overflow after 12 extra rounds
(1,457,280 um, 19 minutes). The setup repair after it took the functional
setup from -242.1 to -1.6 ps in 4 minutes by sizing and pin swaps, and the hold
repair then worked for 27 minutes on 1,370 endpoints and stopped at
-7.6 ps::

    [INFO RSZ-0046] Found 1370 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -92.546 | -10307.755 | g_ingress[3].u_skid.spare_word[292]$_DFF_P_/D
        final |     107 |       9 |            0 |    +0.1% |  -7.609 |  -7.609 | g_ingress[3].u_skid.spare_word[95]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The detailed placement after the repair moved cells up to 50.4 um (20,359
um in all), and the incremental route after it left the figures of the
right-hand column. So every miss of the fourth route is still there at
global route except hold at the lanes' scan inputs (``scan_in[47]`` into
``u_lane1/scan_in[4]`` keeps +127.2 ps at SS on the clock-tree views).

Causes
------

**Ingress setup.** The worst path is the fourth route's own, through two
hold buffers in front of the skid::

    ing1_data[149] (in)                     8.9  1266.5
    hold34039/Y (HB4xp67)   4.7 fF  120.1  129.5  1396.0
    hold25733/Y (HB4xp67)  15.5 fF  366.9  271.2  1669.1
    input430/Y (BUFx2)                     77.2  1765.0
    place21325/Y (BUFx3)   31.3 fF  141.2  57.1  1877.3
    g_ingress[1].u_skid.head_word[149]/D         1925.6   slack -139.5

``hold25733`` comes from the tree's hold repair and ``hold34039`` from the
one after global route. Hold repair places its buffer at the driver, and
for an ingress pin that is the west edge. Input buffers sit north of the
lanes or beside the top region, so an HB4xp67 drives the wire to them
(here 15.5 fF at 367 ps of slew). An HB4xp67 also takes about 2.5 times
as long at SS as at FF (``hold26185`` on the path of ``ing3_data[41]``:
134.1 against 53.0 ps), so every 50 ps of hold bought at FF costs some
125 ps of the 652 ps that an ingress path has at SS. After the tree, 839 of the
1,224 ingress pins already had one to four HB cells behind them, and
``ing3_data[41]`` missed setup by 29.9 ps through three of them.

**Hold at the skids after global route.** The skids' spare entries are
clocked much later on the global routes than on the placement estimate.
Two clock wires of the spare branch of skid 3 grow, and the register
moves from 436.0 to 552.5 ps at FF::

                                              tree            global route
    clkbuf_1_0_0_core_clk to clkbuf_leaf_1    29.6 fF, 32.3   39.5 fF, 57.9 ps
    clkbuf_3_7__f_..spare_clock to leaf_34    38.5 fF, 24.5   61.9 fF, 68.5 ps (209 ps slew)

The register spread at SS grows from 99 to 200 ps. The ingress pins then
need more hold than the tree's repair gave them, and the repair after
global route adds HB cells in front of the same pins, which feed both the
spare entry and the head entry. That is how hold and setup of the skids
meet, and why the hold repair stops at -7.6 ps.

**Slew.** Of the 572 pins, 90 are inputs driven by hold buffers (worst
``input495/A`` at 746 ps, from ``hold27414`` 58 um away, which also drives
30.4 fF against its 23.04 fF limit), 102 are skid ``SE`` pins on one
``scan_en`` placement buffers (``place23475`` alone drives 119 of them, up
to 406 ps), 65 are FIFO gather inputs, and 30 are placement buffers up to
196 um from their drivers. One pin only is driven by a link repeater, so the fourth route's 1.9 ns slew at ``wire23223`` is
likely a detailed-route detour, which this run cannot show.

**Matcher outputs.** New since the fourth route, ``mat*_window`` and
``mat*_desc`` miss output setup (-47.6 ps after the tree, -12.9 ps after
global route, 102 endpoints). On these views the extractor's insertion is
403.7 ps against 294.2 ps for a lane, and the feeds bring every partition
pin to about 250 ps, so the extractor's registers sit at 646.9 ps while
the top's mean is 602.9 ps. The padding in ``top_clock.tcl`` raises the
lanes to the top, but nothing raises the top to the extractor.

**Scan outputs.** Lane 0's scan outputs miss output setup, worst
``u_lane0/scan_out[0]`` to ``scan_out[22]`` at -35.8 ps after the tree and
``u_lane0/scan_out[15]`` to ``scan_out[37]`` at -9.6 ps after global route
(7 endpoints). The lane's view gives 682.8 ps from its clock pin to the
scan output, and the three placement buffers to the south pin add 249 ps.

Trials
------

Two changes were tried together (branch ``top-links-trial``):

* ``top_clock.tcl`` moves the target for the top's registers to the latest
  partition when that lies more than 12.5 ps after it, and pads the other
  feeds to it.
* ``late_post_grt.tcl`` repairs slew and capacitance on the global routes
  before the setup repair, as the stock flow does after global route.

========================================  ==================  ==================
After the tree                            Present flow        Latest partition
========================================  ==================  ==================
Setup at SS                               -47.6 ps            -34.9 ps
Setup TNS at SS                           -7.08 ns            -1.05 ns
Failing setup endpoints                   291                 99
Matcher outputs, worst                    -47.6 ps            -15.8 ps
Hold at SS / FF                           +15.3 / -16.7 ps    -23.4 / -41.8 ps
core_clk registers at SS                  563.4 to 662.6 ps   599.5 to 698.8 ps
Hold buffers                              8,238               8,574
========================================  ==================  ==================

The target moved to 646.9 ps and the top's tree took one more buffer
(36.5 ps), so the top's mean ended at 639.4 ps. The hold at both corners
is ``mat0_credit`` into the extractor alone, which the tree's hold repair
left at -42.4 ps without a buffer (RSZ-0064), where the present flow had
put one there. The cause was not found.

The repair on the global routes did not complete. ``repair_design``
had put 232 buffers on 136 nets when its log last reported, and detailed
placement then failed on one of its buffers. That happened in a
global-route stage from the present flow's tree and again in a separate
run on the present flow's ``5_1_grt.odb`` that asked for a larger
displacement (``wire34548`` there)::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire33193
    [ERROR DPL-0036] Detailed placement failed.

Neither change is taken. The global route of the trial was stopped when
the same failure became clear, so no trial has global-route figures.

Next steps
----------

The figures point at three changes, none of them run yet:

* Hold buffers on ingress pins belong next to the input buffer, not at the
  pin. After the hold repair, every HB cell whose output wire is longer
  than about 20 um can be moved to its load, or its output net repaired
  with buffering limited to the region north of the lanes.
* The skids' spare and head branches need clock wires that keep their
  delay on the global routes (the tree's M5 estimate under-reads them by
  up to 44 ps a wire).
* The extractor's later registers need the top raised to them, but the
  hold repair of the tree must then mend ``mat0_credit``.

Not checked
-----------

No detailed route, final stage or sign-off ran. The trial's clock-tree
stage and the separate repair ran on two threads, beside another run of
two, instead of the flow's four. Hold at the partition pins rests on the
clock-tree views. The fourth route's slew at ``wire23223`` and its four
hold buffers over capacitance were not traced on this build, since the
instance names differ.
