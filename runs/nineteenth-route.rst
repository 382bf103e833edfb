Nineteenth route
================

The lane and the extractor of RTL 0c7a41e (the empty-unit mend of the
lane) from a clean clone of b0ba187, started with ``make -j2
pfd_lane-cts pfd_extractor-cts`` at 22:55 UTC on 2026-12-26 and taken on
to routing on 2026-12-27. Before the top's floorplan the clone was brought
to 6afeaf2, which changes the top's grid (record *Eighteenth route*) and CI
only, and later to 88331eb for the ECO stage. The extractor's RTL is that
of the eighteenth route, but its outline follows the lane's synthesized
area, so it was placed again.

The lane's tree stage ran twice, since its database had not been written
when the session of 2026-12-26 ended, and repeated its figures to the
digit.

Partitions
----------

===========================  ==================  ==================
Stage                        ``pfd_lane``        ``pfd_extractor``
===========================  ==================  ==================
Placement, setup SS          -203.4 ps           +59.0 ps
Placement, hold FF           -5.9 ps             -12.1 ps
Cells placed                 87,109 (52.7%)      46,334 (42.4%)
Tree, setup SS               -128.0 ps           -16.1 ps
Tree, hold FF                -13.1 ps            -30.2 ps
Global route, setup SS       -143.2 ps           -5.1 ps
Global route, hold FF        -16.6 ps            -3.2 ps
Global route stage, time     2 h 35 min          25 min
Detailed route, violations   stopped, below      0 after 7 rounds
Detailed route, time         32 min, 30.1 GB     1 h 55 min, 29.6 GB
Final stage, setup SS        not run             +4.8 ps
Final stage, hold FF         not run             -4.2 ps
===========================  ==================  ==================

The lane's global-route stage took more than twice the eighteenth route's
70 minutes. Its setup repair ran 7,037 s and took the loop from -141.1 to
-130.2 ps with 137 buffers and 2,688 resized cells, but 2,326 endpoints
then missed hold (348 in the eighteenth route), and the first hold repair
stopped when its incremental route found the congestion too high::

    [INFO RSZ-0046] Found 2326 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Hold repair stopped: GRT-0232

So the stage ended at -16.6 ps of hold at FF (TNS -8.2 ns), on the
``in_data`` inputs into the input buffer's entries, and -143.2 ps of setup
at SS. We did not look for why the setup repair left so many hold misses.

The lane's detailed route then ran for 32 minutes and was killed by the
kernel for memory (signal 9, 30.1 GB at its peak), because the ECO trials,
the extractor's whole ``signoff`` run and two trial global routes of the
top ran beside it. It was not started again, since the lane's RTL on main
had moved on to the register change by then (record *Lane rtl check*).

Extractor sign-off
------------------

The extractor's whole ``signoff`` run on its final database (``--out
build/signoff-r19/pfd_extractor``) met setup at every corner. Against the
eighteenth route (-39.7 ps of setup at SS on 4 lane inputs, -15.3 ps of
hold at FF on 103 endpoints, 28 slew pins), it missed only hold at FF on
9 endpoints and at TT on one, and 2 slew pins::

    OPEN  electrical   11 of 13 items passed, 1466 s
        fail slew/func/SS: 2 pins over; worst place8949/A 0.323 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed, 1469 s
        fail hold/func/FF: -0.004209 ns (at least 0), g_lane[2].u_lane.input_data[31]$_DFF_P_/QN
        to g_lane[2].u_lane.held[237]$_DFF_P_/SI; 9 of 26496 endpoints miss, by 0.01785 ns in all

The run ended SIGNOFF OPEN with 25 checks passed and slack, electrical and
record open, in 61 minutes. Routing, DRC, LVS, IR drop (0.53%), the rtl
and equiv checks, gate simulation, clocks and mutants passed.

ECO stage
---------

Those misses are a few picoseconds each, on scan inputs and one buffer's
load, and no repair that moves a cell can mend them without a reroute. The
ECO stage (``eco_vt.tcl``, 88331eb) only moves cells between the kit's L,
R and SL thresholds, whose cells share footprint and pins, so every wire
stays. On the extractor's routed block, timed on its own extraction, it
read the sign-off figures to the digit and ended as follows:

===========================  ==============  ==============
Extractor                    Routed          After the ECO
===========================  ==============  ==============
Setup at SS (worst)          +7.0 ps         +7.0 ps
Hold, worst                  -4.2 ps         -0.2 ps
Hold, failing endpoints      9               1
Pins over the slew limit     2               0
Cells swapped                                11
===========================  ==============  ==============

The stage's first form wrote its database from the timing session. That
session's extraction reorders the wires, and the GDS of the next final
stage lacked 15 M2 pieces that the database held, at flops that no swap
had touched, so LVS failed while the slew row was met::

    FAIL  lvs          6 of 7 items passed, 243 s
        fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS:
        on M2 at 56.994 27.423 um, on M2 at 56.994 30.663 um, ...

The stage now writes its swaps to a list, and a second session applies
them to the route stage's database (``eco_apply.tcl``, 54b68eb). It also
keeps only swaps between masters with the same metal pin and obstruction
shapes. With that form the same 11 cells were swapped, and ``signoff run
--only lvs,drc,routing,slack,electrical`` on the new final database gave::

    PASS  lvs          7 of 7 items passed, 210 s
    FAIL  electrical   13 of 14 items passed, 659 s
        fail pending/*: nothing fails under the pending row pfd_extractor:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 662 s
        fail hold/func/FF: -0.000587 ns (at least 0), scan_in[8] to g_lane[0].u_lane.word_upper[11]$_DFF_P_/SI;
        1 of 26496 endpoints miss

So the slew row is met and was removed, setup stays at +6.4 ps at SS, and
one scan input misses hold by 0.6 ps, which no swap that the stage
accepts mends. The routing and DRC checks pass as well. No whole ``signoff`` run has been made
on the database after the ECO stage.

Top
---

The top's floorplan had the grid of 228331b, whose M6 pairs sat halfway
between the lanes' north edge and the next pitch (offset 6.150 um, pairs at
255.5 and 266.3 um). Its placement read +786.6 ps of setup at SS and +15.5
ps of hold at FF (37,030 cells, 78.0% of the core). A global route of that
placement in a session of our own, with the stage's layers and
adjustments, converged with no overflow in 12 min 49 s.

The tree stage ran on the partitions' views from their trees
(``VIEW_STAGE=cts``), since their routed views were not ready, and ended at
-16.8 ps of setup at SS and +8.4 ps of hold at FF (9,070 registers, 587.9
to 710.1 ps at SS). Its trial global route took 4,374 s against 1,036 s in
the eighteenth route. The global-route stage, run on its own with the
flow's settings, still had overflow after 30 extra rounds, on some 26
gcells of one track each: in the channel above the lanes at the new pair
(``lane_data`` links at 474.2, 266.2 um), beside FIFO 0 (49.6, 272 to 283
um) and where lane 2's links cross lane 3 near its south edge. It then
dropped the clock's non-default rule and started its rounds again.
It did the same once more after a second 30 rounds, and we stopped it in its
third set of rounds, 3 h 4 min after it started.

So the pair in the middle of the channel cost more than it gained. We
routed the eighteenth route's tree database twice more in sessions of our
own, with every M6 strap and every via to M6 taken out and the straps put
back, once where they were and once 1.1 um lower, which puts each pair 1
um below the lanes' north edge, inside the lanes and off the pin row:

======================================  ===========  ===========
Trial global route, eighteenth tree     As built     1.1 um lower
======================================  ===========  ===========
Overflowed gcells after 5 rounds        629          619
After 10 rounds                         69           82
After 15 rounds                         6            1
After 25 rounds                         2            none
======================================  ===========  ===========

With the straps where they were, one of the two gcells left after 25
rounds was again the zero-capacity one at ``u_lane3/in_data[196]``. With
the straps 1.1 um lower the route converged with no overflow on any layer
in 20 min 49 s. The top's grid now places its pairs that way (``pdn_top.tcl``, offset
10.214 um for this floorplan, pairs at 259.55 and 270.35 um). No top has
been built with it.

Not run
-------

No top of this run is routed, and no top was built from the partitions'
routed views. The lane's rtl check would fail on this lane as on the
eighteenth route's, since its RTL still has the registers that synthesis
merges (record *Lane rtl check*).
