Top skid inputs at the tree and global route
============================================

After the mend of the top's global route (record *Top global route after
the hold moves*), setup at SS reads -102.0 ps on the global routes, and the
worst paths run from the ingress ports into the skid heads behind chains of
hold buffers. Here we looked for why those inputs need so much hold, and
tried two changes: the skid subtrees aimed ahead of the rest of the tree,
and the skids' word registers held west of the first FIFO pair in global
placement.

Runs
----

Both trials started from the eleventh route's top (``3_place.odb`` for the
tree alone, ``3_2_place_iop.odb`` for the placement) with the partitions'
routed views of the same run, and ran on two threads each, side by side.
No detailed route ran. The "before" figures are those of the eleventh
route's tree and of the global route of the record *Top global route after
the hold moves* (9b8b43f, the same flow as main). Figures marked sta come
from a session of our own in sign-off's functional mode
(``SIGNOFF_MODE``), with slow and fast corners, on the global-route
database with global-route parasitics.

Why the ingress inputs need hold
--------------------------------

The ingress inputs are timed from the register nearest the mean clock
arrival, with 0 ps of minimum input delay. OpenSTA gives an input's
reference pin no reconvergence credit, so the 5% derates act on the whole
of both clock paths. On the worst hold path of the global route before the
change, the input launches from ``g_fifo[0].u_fifo.hold[66]`` at 397.2 ps
(early, FF), and the skid head captures at 484.5 ps (late)::

    g_fifo[0].u_fifo.hold[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        397.2
    ing0_data[228] (in)                            12.9   21.3   13.4  410.7
    hold28325/Y (BUFx2_ASAP7_75t_R)                11.9   36.8   30.0  440.7
    g_ingress[0].u_skid.head_word[228]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) 484.5
    clock reconvergence pessimism                                       0.0
    slack (VIOLATED)                                                   -3.9

So a register at the mean already needs about 0.1 x 430 ps of derate, 8 ps
of uncertainty and its hold time at FF (some 56 ps), which the port, input
buffer and head mux cover. Every ps by which a skid register is clocked
later than the mean at FF adds a ps of hold, and an HB4xp67 that buys 34 ps
at FF costs about 150 ps at SS.

The skid registers were clocked late because they were spread out. Each
skid's 303 head and 303 spare registers lay from x = 2 um to x = 259 um,
and all eight skid clock gates sat at x = 120 to 157 um, in the gap east
of FIFO pair 0, beside the distributor that takes the head words. The
placer pulled the registers toward that gap, and each gate's subtree then
crossed the first FIFO pair to reach the registers at the west edge. On the
global routes before the change:

=====================  ================  ================  ================
Subtree (sta)          SS, against       FF, against       FF, range of
                       the mean          the mean          registers (ps)
=====================  ================  ================  ================
Skid 0 head            -3.2 ps           +5.6 ps           410.1 to 517.7
Skid 0 spare           +21.5 ps          +28.6 ps          410.7 to 500.6
Skid 1 head            -31.4 ps          -3.8 ps           409.9 to 450.1
Skid 1 spare           -5.1 ps           +6.7 ps           405.5 to 498.6
Skid 2 head            +65.6 ps          +64.6 ps          461.1 to 524.7
Skid 2 spare           +56.3 ps          +54.5 ps          465.7 to 499.1
Skid 3 head            +33.1 ps          +33.4 ps          433.9 to 533.1
Skid 3 spare           +18.6 ps          +25.7 ps          436.6 to 521.5
=====================  ================  ================  ================

The means are 636.4 ps at SS and 427.8 ps at FF. Skid 2's head registers
lie outside the 62.5 ps that sign-off allows port registers, and the latest
skid registers come up to 105 ps after the mean at FF. 2,311 hold buffers
stand on 1,067 of the 1,224 ingress inputs, up to four on one.

Changes
-------

**Skid subtrees ahead.** ``pfd_balance_clock_gates`` (``top_clock.tcl``)
counts each skid subtree ``PFD_SKID_CLOCK_LEAD`` (30 ps) later than it is,
so that the balance leaves the skid gates that much ahead of the other
subtrees at SS. The tree put 153 balance buffers where main puts 166.

**Skid registers west of the first FIFO pair.** ``skid_region.tcl`` runs
before global placement. It finds the westernmost FIFO macro and the lanes
by query, and puts the skids' 2,424 word registers and eight clock gates in
a region of three boxes: west of that macro, below it and above it, from
x = 5 um to 2 um past its east edge (x = 52.2 um)::

    [INFO FLW-0941] Skid region: 2432 cells, 886 um2 in 3019 um2, east edge x = 52.2 um

Other cells are kept out of the region by the placer. It is removed before
resizing (``release_skid_region.tcl``), so legalization and the later hold
buffers are not fenced. After placement the word registers lie at
x = 2.9 to 58.4 um and the skid gates at x = 51.6 to 54.6 um. Setup at
placement reads +854.6 ps (main +895.4 ps), with 6,488.7 um2 of cells
against 6,347.1 um2.

Figures
-------

After the tree:

========================================  ==============  ==============  ==============
Figure                                    Before          Skid lead       Region and
                                                                          lead
========================================  ==============  ==============  ==============
Setup at SS                               -79.8 ps        -16.2 ps        -34.3 ps
Setup TNS at SS                           -0.35 ns        -0.03 ns        -0.12 ns
Hold at SS / FF                           +10.0 / +7.1    +9.7 / +4.4     +9.6 / +7.0
Hold buffers of the two repairs           7,657           7,126           5,688
core_clk registers at SS                  551.5 to        547.7 to        540.7 to
                                          652.5 ps        664.3 ps        654.1 ps
Stage time (threads)                      8 min (4)       7 min (2)       6 min (2)
========================================  ==============  ==============  ==============

After global route:

========================================  ==============  ==============  ==============
Figure                                    Before          Skid lead       Region and
                                                                          lead
========================================  ==============  ==============  ==============
Setup at SS, stage report                 -102.0 ps       -408.3 ps       no result
Setup TNS at SS, stage report             -4.51 ns        -16.31 ns
Setup at SS, sta                          -98.6 ps        -437.6 ps
Failing setup endpoints, sta (skids)      50 (47)         415 (245)
Hold at SS / FF                           +12.2 / +1.9    +10.2 / +2.7
Hold repair, endpoints at its start       1,437           2,353
Skid subtrees against the mean, SS        -31.4 to        -16.3 to
                                          +65.6 ps        +21.9 ps
Skid subtrees against the mean, FF        -3.8 to         -1.1 to
                                          +64.6 ps        +35.6 ps
Latest skid register at FF                533.1 ps        523.8 ps
Mean at FF                                427.8 ps        419.1 ps
Ingress hold buffers (inputs, most on     2,311 (1,067,   2,723 (1,100,
one)                                      4)              5)
Overflow                                  0               0               2,316 gcells
                                                                          after 20 rounds
Stage time (threads)                      27 min (4)      38 min (2)
========================================  ==============  ==============  ==============

The lead alone narrows the skid subtrees' means on the global routes
(within 36 ps of the mean at FF, where they reached 65 ps), but not their
spread. The latest skid register is still 105 ps after the mean at FF, the
hold repair on the global routes started from 2,353 endpoints and ran for
24 minutes, and setup fell to -408.3 ps. Its worst path is an HB4xp67 of
that repair that drives 38 fF of wire to the input buffer::

    ing2_data[249] (in)                       2.5   16.2    4.8  1220.4
    hold31803/Y (HB4xp67_ASAP7_75t_R)         1.0   38.9   84.2  1304.5
    hold24416/Y (HB4xp67_ASAP7_75t_R)         2.2   65.4  108.1  1412.6
    hold31804/Y (HB4xp67_ASAP7_75t_R)        38.2  920.7  419.4  1831.9
    input846/Y (BUFx2_ASAP7_75t_L)            6.3   65.0  248.9  2080.8
    _36316_/Y (OA21x2_ASAP7_75t_R)           13.8  116.0   92.0  2172.8
    g_ingress[2].u_skid.head_word[249]$_DFF_P_/D                   2184.1   slack -408.3

A lead set at the tree cannot hold on the global routes while the
subtrees stay wide, so we tried it together with the region, which keeps
each skid's registers within 59 um of the west edge and puts its gates
beside them. With the region the tree needed 1,969 fewer hold buffers than
before (5,688 against 7,657) and read -34.3 ps of setup. Its first global
route did not converge. After 20 extra rounds (45 minutes) the congestion
report still listed 2,316 gcells over capacity, 1,748 of them at x = 0 to
50 um, y = 250 to 300 um, which is the region itself, mostly horizontal::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (55.8600, 270.1800) - (56.4300, 270.7500) on Layer -

Before the change the same route ended after 13 extra rounds. The region
packs the 1,224 ingress wires, the 606 head outputs of each skid that run
east to the distributor, and the skids' clock nets into the pocket west of
FIFO 0, where the macro blocks M2 to M4. Both changes were therefore taken
out of the flow again (the commit after 64c1172), and main's flow stands.

Next steps
----------

The cause stands as found: the skid registers follow their loads toward
the distributor and leave their gates' subtrees wide. A region must leave
the head outputs a way east, for example a larger region that takes the
rows above the whole first FIFO pair, or one for the spare registers alone
(their loads are the head muxes), with the head registers left free. The
lead is worth trying again only on a placement that keeps each subtree
narrow.

Not checked
-----------

We stopped the region trial's global route in its first route's 21st
extra round, after 46 minutes, so none of its figures on the global routes exist. The
region and the lead were not tried apart at placement, no other region or
lead was tried, and no detailed route, final stage or sign-off ran. The
port-register rule of sign-off's clocks check was not run, and the ingress
pins were not moved.
