Eighteenth route
================

Every level of RTL 148f894 (the mends of the length cuts, the one-edge core
reset, full rate after back-pressure and the held first beat) from a clean
clone of 450cd0f, started with ``make -j3 signoff`` at 17:24 UTC on
2026-12-26 on one machine with nothing else of the flow running. It is the
first run whose partitions carry those mends to the end of routing. The
lane places without the global placer's routability mode (record *Lane
loop placement*). The partitions' whole ``signoff`` runs were started by
hand in the same clone as soon as each level's final stage had ended,
with ``--out build/signoff-r18/LEVEL``, since ``make signoff`` runs them
only once the top is done.

The lane's placement and the extractor's placement and tree repeat the
seventeenth route's figures to the digit (-146.4 and +53.6 ps, and -0.4 ps
of setup and -28.1 ps of hold after the extractor's tree).

Partitions
----------

===========================  ==================  ==================
Stage                        ``pfd_lane``        ``pfd_extractor``
===========================  ==================  ==================
Placement, setup SS          -146.4 ps           +53.6 ps
Placement, hold FF           -5.3 ps             -12.1 ps
Tree, setup SS               -167.7 ps           -0.4 ps
Tree, hold FF                -11.4 ps            -28.1 ps
Global route, setup SS       -110.8 ps           -54.3 ps
Global route, hold FF        -11.2 ps            -8.6 ps
Global route, overflow       0                   0
Detailed route, violations   0 after 9 rounds    0 after 8 rounds
Detailed route, time         1 h 42 min, 30 GB   1 h 42 min, 30 GB
Final stage, setup SS        -137.2 ps           -43.5 ps
Final stage, hold FF         -9.8 ps             -15.3 ps
===========================  ==================  ==================

The tree stage took 36 minutes at the lane and 5 at the extractor, and the
global-route stage 70 and 22 minutes. The lane's repair on its global
routes took its setup from -135.8 to -110.8 ps in 56 minutes, on the state
loop's ``header_q`` and ``base_q`` and on ``stat_err_length[0]``. Its
detailed route went from 41,108 violations in the first round to 703 in the
fourth and none in the ninth.

At the extractor, the global-route stage ended at -54.3 ps, against -4.7 ps
in the sixteenth route on b0bc581. The worst path is a lane's input:
``ln0_data[86]`` passes the hold buffer that the global route's hold repair
puts at the port (HB4xp67, 109.6 ps at SS) and then an input hold cell
(HB2xp67 in SLVT, 90.1 ps) in front of ``g_lane[0].u_lane.input_data[86]``::

    937.5 1432.1 v input external delay
    109.6 1543.6 v hold11200/Y (HB4xp67_ASAP7_75t_R)
     63.6 1607.2 v input273/Y (BUFx2_ASAP7_75t_L)
     90.1 1697.3 v input_hold_23117929/Y (HB2xp67_ASAP7_75t_SL)
                 -54.3   slack (VIOLATED)

The input hold cells are sized to each miss that is left after the stock
repair, which here had already added its own buffer on the same input, so
the two delays add up. From b0bc581 to 148f894 the extractor's lane and
queue changed for the held first beat, and the placement of the input
registers and their clock leaves changed with them. We did not follow the
difference further in this run.

Sign-off
--------

The extractor's whole run ends SIGNOFF FAIL, on its clock item alone:
nothing fails there any longer, so its pending row had to go
(``nothing fails under the pending row pfd_extractor:clocks: remove the
row``). Every other item passes but slack, electrical and record, which
stay open::

    fail setup/func/SS: -0.039689 ns (at least 0), ln0_data[86] to g_lane[0].u_lane.input_data[86]$_DFF_P_/D; 4 of 26496 endpoints miss
    fail hold/func/FF: -0.015311 ns (at least 0), g_lane[2].u_lane.input_data[4]$_DFF_P_/QN to g_lane[2].u_lane.u_stage_upper.u_macro/wd_in[4]; 103 of 26496 endpoints miss
    fail slew/func/SS: 28 pins over; worst place8403/A 0.4246 ns (at most 0.32)
    PASS  gatesim      24 of 24 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 2942 s
    PASS  mutants      2 of 2 items passed, 2961 s

The lane's whole run ends SIGNOFF FAIL on its rtl check, with size,
slack, clocks, electrical and record open. Setup at SS reads -137.2 ps
against -195.7 ps for b0bc581 in the fourteenth route, and the input
hold at the buffer entries that missed on 621 endpoints there misses on 4::

    fail setup/func/SS: -0.13717 ns (at least 0), use_saved$_SDFFE_PP0P_/QN to u_loop.header_q[1]$_DFF_P_/D; 3181 of 21413 endpoints miss, by 98.79 ns in all
    fail output_setup/func/SS: -0.069305 ns (at least 0), stat_err_overflow[0]$_SDFF_PP0_/QN to stat_err_overflow[0]; 12 of 339 endpoints miss
    fail hold/func/FF: -0.010264 ns (at least 0), in_handle[14] to g_buffer[7].handle_q[14]$_DFF_P_/D; 4 of 21413 endpoints miss
    fail slew/func/TT: 62.32 ps (at most 60), g_buffer[7].program_q[18]$_DFF_P_/CLK; 1 of 10565 pins over
    fail cells: 69000 cells (at most 63000), buffers and ties aside; 42000 planned
    fail registers: 9308 of 10822 registers' next states differ from the RTL
    PASS  mutants      2 of 2 items passed, 3022 s

The rtl check fails on the final database, as it did on RTL 3b678af
(record *Lane rtl check*), while the lane of b0bc581 passed it. Run on
the synthesized netlist of this run (``-D netlist=1_synth`` on a scratch
copy of the configuration that the record *Lane rtl check* used, 453 s),
it fails as well, which it did not on 3b678af::

    FAIL  rtl          4 of 6 items passed, 453 s
        fail registers: 6879 of 10825 registers' next states differ from the RTL
        fail macros: 30 of 353 macro inputs differ from the RTL
        note: 226 registers of the RTL have no partner

The same run's gate simulation of the whole bench passes on the final
netlist, and its equiv check proves the final netlist equal to the
synthesized one. The cause was not looked for, and the row
``pfd_lane:rtl`` stays open without a stand-in.

Both partitions' chains shift end to end (``scripts/scan_shift.py``, 24
checks at the lane and 28 at the extractor).

Top
---

The top's floorplan and placement ran on the partitions' placement views
(+826.5 ps of setup at SS, +15.4 ps of hold at FF, 37,054 cells). Its tree
stage started at 21:56 UTC on the partitions' routed views.

The tree stage ended at 22:23 UTC, after 27 minutes, with -30.4 ps of
setup at SS and +8.0 ps of hold at FF, and its register arrival spread at
SS is 101.7 ps (583.4 to 685.1 ps).

The global-route stage failed at 23:46 UTC, after 1 h 14 min. Its first
global route still had overflow after 30 extra rounds (GRT-0116), and the
layer assignment after it came to 40,840 overflowed tracks, most of them
vertical on M5::

    M4             1628325        371779           22.83%             6 /  0 / 3809
    M5             1678579        370074           22.05%             0 / 10 / 28400
    M6             3121487        731043           23.42%             6 /  1 / 2226
    M7             3955955        289304            7.31%             0 /  7 / 6405
    Total         14221405       2439401           17.15%            12 / 18 / 40840

The rounds took the overflow down to two gcells by the twentieth, and
those two stayed. Both are on the gcell row from y = 260.49 to 261.06 um,
which holds the lanes' north pins (M5, 260.82 to 261.22 um), next to
``u_lane3/in_data[196]`` and ``u_lane0/stat_err_chunk[0]``, with a capacity
of zero::

    violation type: Horizontal congestion
            srcs: net:fifo_data\[964\]
            comment: capacity:0 usage:1 overflow:1
            bbox = (433.2000, 260.4900) - (433.7700, 261.0600) on Layer -

Over a lane the top has only M6 for horizontal wires, and one of the top's
M6 strap pairs (VSS at 260.65 um, VDD at 261.03 um) lay right over that
row. Where an M7 strap also lies over a pin, its gcell can be left in no
direction. The straps' offset was a fixed 0.513 um, so the pair's place
against the lanes' edge changed with the lane's height.

We routed the top's tree database (``4_cts.odb``) again in a session of our
own, with the stage's layers and adjustments and that one M6 pair deleted.
The global route converged with no overflow on any layer after 15 extra
rounds, in 25 minutes. The top's grid now places its M6 pairs halfway
between the lanes' north edge and the next pitch (``pdn_top.tcl``, offset
6.150 um for this floorplan, pairs at 255.5 and 266.3 um).

Not run
-------

The RTL on main has moved on to the empty-unit mend of the lane
(0c7a41e), so this run's lane is not that of main. The extractor's RTL is
the same. No ECO was run on either partition. The top was not run again
with the new grid, so no top of this run is routed.
