Twelfth route
=============

We laid out the extractor alone from a clean clone of 97d4d94, the first
commit with every RTL mend, while the lane's state loop was still being
reworked. ``make pfd_extractor-final`` ran from 05:32 to 07:33 UTC on
2026-12-24 (the lane's synthesis included, since the extractor's height
comes from the lane's outline), and a whole ``signoff`` run of the
extractor followed (27 minutes at ``-j 4``).

The lane of this RTL synthesizes to 74,435 cells (9,028.7 um2), so the lane
is now derived 250.02 um tall, against 233.28 um before the mends. The die
and the extractor's column grow with it, and the extractor's core came out
128.95 x 356.67 um (44% at base set its width).

Stages
------

===================  ========  =========  ==========  ===========  =======
Stage (flow report)  Setup SS  Hold SS    Hold FF     TNS FF (ns)  Time
===================  ========  =========  ==========  ===========  =======
Placement            +51.8     +7.0       -12.3                    15 min
Clock tree           +3.6      -31.2      -28.6       -11.53       4 min
Global route         +0.8      -22.5      -34.0       -15.09       7 min
Final                +1.0      -35.9      -43.6       -11.84       4 min
===================  ========  =========  ==========  ===========  =======

Detailed routing ended with no violations after five rounds in 80 minutes,
at 29.6 GB peak on eight threads. Placement holds 46,189 cells
(7,799.6 um2, 44.5%), and the routed netlist 55,491.

Sign-off
--------

The whole run ends SIGNOFF OPEN on slack, clocks, electrical and record,
with 24 items passed, DRC on 101 of 504 windows, LVS, equivalence, gate
simulation and the mutant draw among them::

    fail setup/func/SS: -0.006124 ns, scan_in[20] to g_lane[0].u_lane.cut_window[17]$_DFF_P_/SI; 1 of 26524 endpoints miss
    fail hold/func/FF: -0.04153 ns, ln0_desc[21] to g_lane[0].u_lane.input_desc[21]$_DFF_P_/D; 959 of 26524 endpoints miss, by 9.927 ns in all
    fail hold/func/TT: -0.029217 ns, scan_in[18] to g_lane[0].u_lane.u_queue.g_entry[3].end_bytes_q[2]$_DFF_P_/SI; 334 of 26524 endpoints miss
    fail hold/func/SS: -0.032764 ns, (same endpoint); 7 of 26524 endpoints miss
    fail slew/func/TT: 144.07 ps (at most 60), g_lane[0].u_lane.cut_window[99]$_DFF_P_/CLK; 5 of 12100 pins over
    fail slew/func/SS: 322 pins over; worst g_lane[0].u_lane.gather_data[117]$_DFF_P_/SI 0.5656 ns (at most 0.32)
    PASS  mutants      2 of 2 items passed

These are the misses of the tenth route (record *Extractor input hold*)
on the changed staging: hold at the lanes' input registers and their scan
inputs, data slew after the repair on the global routes, and one far
``cut_window`` register on its leaf buffer. The changed staging meets
setup with 1 ps to spare in the flow's own report.

The routed extractor holds 47.3% of its core, on an outline derived for
44.0%, as in the fourth route. At that growth the second revision would
reach 48.7%, so the floorplan now takes the extractor's width for 47% after
the strip at the routed size (1889dde).

Not done
--------

The lane and the top were not laid out in this pass, and the extractor's
figures stand for RTL 97d4d94 and the flow of that commit.
