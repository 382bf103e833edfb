Fourth route
============

The machine was replaced between sessions and every build was lost, so we
built all three levels again from a fresh clone of main, in a build folder
of their own, with the frozen RTL (283fe6f). The stages ran as separate make
targets, partitions side by side up to their clock trees, and the clone was
brought up to main four times while the run went on:

=======  ====================================================  ===========================
Commit   Change                                                Taken in before
=======  ====================================================  ===========================
326c5a1  lane detailed route to round 15, top grid M8 pitch    synthesis of every level
bac72e1  the top's clock tree (ICGx4 gates, small clusters)    any clock tree
445a0c6  the extractor's port registers near the mean          the extractor's clock tree
54de6a9  the extractor's detailed route to round 15            the extractor's route
a03ac1a  the top's detailed route to round 15                  the extractor's final stage
27607ee  the top's link buffers and repair after global route  the top's clock tree
791803c  60 extra rounds of the top's global route             the top's second route
=======  ====================================================  ===========================

Each change after the first is guarded by design name, so a level that
had already passed the stage it touches kept its settings. The stamps of
such a level were regenerated and marked current after the pull instead of
redoing its stages, and the input lists were compared to make sure only
the flow files' hashes had changed. The lane's and the extractor's
synthesis and placement, and the lane's clock tree, gave the same figures
as the third route to the last digit (lane -203.7 ps at placement and
-77.8 ps after the tree, extractor -54.4 ps at placement), so the flow
repeats exactly at its fixed thread counts. The top read +882.7 ps at
placement on the partitions' placement views.

Detailed route
--------------

The bounded routes of the earlier runs stopped after the first three
rounds, which reroute the whole block. The fourth round is the first that
works only round the violations, and it is the one that clears them::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 4005.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The lane's route took 67 minutes on eight threads (24.3 GB at peak) and
the extractor's 111 minutes (31.1 GB), each ending with no violations:

==========================  ===============  ===============
Violations after round      Lane             Extractor
==========================  ===============  ===============
1                           29,141           23,142
2                           5,004            3,589
3                           4,005            2,782
4                           70               120
5                           5                2
6                           5                0
7                           0
Minutes, rounds 1 to 3      17, 22, 17       29, 34, 28
==========================  ===============  ===============

Both global routes ended without overflow (the lane 42.6% of its
capacity, the extractor 23.9%). The two detailed routes ran one after the
other, since together they would need some 55 GB.

The extractor's clock tree
--------------------------

The builder gives the extractor's 2,272 free registers, the lanes' input
registers among them, a register tree of their own (``core_clk_regs``)
behind five delay buffers, and leaves that tree's last branch buffers at
their H-tree points. One of them, at (50.6, 219.2) um, drives 14 leaf
buffers 55 to 101 um away along the west edge, and the registers behind
those leaves came out 43 to 57 ps after the mean arrival that the port
budgets count from. After the tree the flow now moves such branch buffers
onto their leaves (7 here), drops one of the five delay buffers, and hangs
the 107 port registers still more than 25 ps early behind 16 more buffers.

========================================  ===============  ===============
Extractor (ps)                            Third route      Fourth route
========================================  ===============  ===============
Setup WNS at SS, after the tree           -19.8            -25.4
Hold WNS at FF, after the tree            -45.2            -22.0
Hold TNS at FF, after the tree (ns)       -14.1            -3.0
Registers at SS, after the tree           339.0 to 443.9   339.0 to 421.8
Setup WNS at SS, global route             -91.6            -59.3
Hold WNS at FF, global route              -75.0            -48.0
Registers at SS, global route             383.4 to 508.8   381.4 to 477.1
Setup WNS at SS, routed (final report)    -101.6           -82.8
Hold WNS at FF, routed (final report)     -72.4            -41.1
Registers at SS, routed                   340.0 to 459.8   341.4 to 433.0
========================================  ===============  ===============

Sign-off of the lane
--------------------

The lane's first whole run (``signoff run -j 3 signoff/pfd_lane.toml``,
41 minutes) ran beside the extractor's detailed route. DRC (49 sampled
windows of 242) and LVS pass now. Setup is where it was, since the RTL has
not changed::

    fail setup/func/SS: -0.26805 ns (at least 0), use_saved$_SDFFE_PP0P_/QN
      to r3_chunk_reach[35]$_SDFFCE_PP1P_/D; 4493 of 16061 endpoints miss
    fail hold/func/FF: -0.006989 ns (at least 0), in_data[19] to
      g_buffer[6].data_q[19]$_DFF_P_/D; 16 of 16061 endpoints miss

The routing check could not finish in that run. Its own OpenROAD run of
one tile was killed (exit -9) while the extractor's route held 29 GB, and
a check that cannot run is not a pass. The lane's second run, beside the
extractor's whole run and the top's clock tree, passed routing too, and
failed only on the routing row that was still pending::

    SIGNOFF FAIL pfd_lane (not signed off): 23 passed; failed: routing;
      open: slack, clocks, electrical, record

The extractor's whole run (54 minutes, beside the lane's second) passes
routing, DRC (99 of 495 sampled windows), LVS and the clock checks, port
skew included, and also failed only on rows that no longer fail::

    fail hold/func/FF: -0.032449 ns (at least 0), ln1_data[18] to
      g_lane[1].u_lane.input_data[18]$_DFF_P_/D; 630 of 26516 endpoints miss
    fail setup/func/SS: -0.04646 ns (at least 0), ln3_desc[8] to
      g_lane[3].u_lane.input_desc[8]$_DFF_P_/D; 54 of 26516 endpoints miss
    fail output_setup/func/SS: -0.069149 ns (at least 0), mat0_window[98]

Static drop with ideal supplies at each partition's pins is 0.24% on VDD
and 0.29% on VSS in the lane, and 0.47% and 0.44% in the extractor.

===========================  ======================  ======================
Whole run                    Lane                    Extractor
===========================  ======================  ======================
Setup at SS                  -268.1 ps, 4,493 ends   -46.5 ps, 54 inputs
Output setup at SS           -113.2 ps               -69.1 ps, mat0_window
Hold at FF                   -7.0 ps, 16 inputs      -32.4 ps, 630 ends
Slew over 0.32 ns at SS      172 pins, 0.43 ns       292 pins, 0.61 ns
Clock slew at TT             68.2 ps, one register   passes
Routing, DRC, LVS            pass                    pass
===========================  ======================  ======================

The rows were brought up to date and both runs started again. The lane's
third run (43 minutes, beside the extractor's and the top's global route)
ended::

    SIGNOFF OPEN pfd_lane (not signed off): 24 passed; open: slack, clocks,
      electrical, record; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults

The extractor's second run (53 minutes) ended::

    SIGNOFF OPEN pfd_extractor (not signed off): 25 passed; open: slack,
      electrical, record; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults

The lane's setup
----------------

A candidate RTL change (branch ``lane-held``) lets stages 2 and 3 move on
whenever the loop runs and copies the loop's beat into a held register
(2,394 flops) in the same cycle, so that the loop's decision no longer
selects the stage registers' loads. Placed on its own build it reads
-80.4 ps at SS, worst at the ``stat_err_length[1]`` output, and -35.8 ps
from register to register, with the bench's figures unchanged and the
lane's mutants and coverage passing. It makes the lane 13.2 um taller,
which the extractor's height and the top's outline follow, so it waits for
a run that rebuilds every level.

The top
-------

The top was placed on the partitions' placement views (abstracts are the
same from placement on) while the partitions were routed, and its tree was
built on their routed views. Two changes came in before it. The tree of
bac72e1 levels the extractor's registers with the lanes', which took away
the 47 ps that the links from the lanes to the extractor used to get, and
those links are 350 to 500 um of bare wire (placement repairs only over a
slew or capacitance limit, and a partition's pins carry none). After the
tree the top now buffers wires over 200 um (2,602 buffers on 1,127 nets),
and after global route it repairs setup with the test pins held at 0, then
hold.

=====================================  ==================  ==================
Top after the tree                     Top route           Fourth route
=====================================  ==================  ==================
Setup WNS at SS                        -50.9 ps            -51.5 ps
Hold WNS at FF                         +5.5 ps             +6.8 ps
Registers at SS                        478.8 to 641.7 ps   521.0 to 612.3 ps
Hold buffers of the tree's repair                          7,230
=====================================  ==================  ==================

Global route then stopped with GRT-0116 after its 30 extra rounds, with
1,985 of overflow in its last table (M5 1,605, M7 377), while the
congestion reports listed 1,110 gcells over at round 5, 119 at round 10
and 3 at round 30, east of lane 3 and at the extractor's west edge. We did
not work out why the two disagree. The top route's global route had ended
without overflow after 11 rounds, before the link repeaters. The top now
gets 60 rounds, and its route was started again.

The repeaters are the likely cause. Of the 3,088 ``wire*`` buffers in the
top's clock-tree database, most sit in the 10 um channels between the lanes
and between lane 3 and the extractor, where the links come down from M6 to
the cells' pins (buffers per 25 x 50 um bin)::

    x 350 to 375 (lanes 2 and 3), y 50 to 100     387
    x 225 to 250 (lanes 1 and 2), y 100 to 150    300
    x 350 to 375 (lanes 2 and 3), y 100 to 150    289
    x 225 to 250 (lanes 1 and 2), y 50 to 100     226
    x 475 to 500 (lane 3, extractor), y 100 to 150  196

The congestion at round 5 lies over the same area (x 250 to 500, y 50 to
150). Buffering only the links that miss timing, or placing their repeaters
north of the lanes, are the next trials; neither was run.

With 60 rounds allowed, the second global route ended without overflow
after 31 extra rounds (77 minutes with the repairs, 1,595,972 um of wire).
The setup repair after it, with scan_en and test_mode held at 0, took 63
seconds and brought the functional setup from -217.9 to -43.1 ps (8
endpoints left, the worst ``u_extractor/ln2_data[81]``) by sizing alone.
Hold repair then added 993 buffers. The stage's own report, which leaves
scan_en free, reads::

    slow: setup WNS -169.0 ps TNS -24759.1 ps, hold WNS 7.2 ps TNS 0.0 ps
    fast: setup WNS 95.5 ps TNS 0.0 ps, hold WNS -10.6 ps TNS -27.4 ps
    core_clk at slow: 10013 registers, arrival 533.3 to 653.7 ps, mean 587.8 ps

Its worst setup path is scan_en into the skids' SE pins at 800 MHz, which
no sign-off mode times (the functional mode holds scan_en at 0 and the
shift mode runs at 100 MHz). The functional setup after the hold repair
and the incremental route was not measured. Against the top route at the
same stage, hold at FF went from -139.6 to -10.6 ps and the registers'
spread at SS from 217.9 to 120.4 ps. The functional setup after the whole stage, measured later on its
``5_1_grt.odb``, is -138.2 ps (record *Top link repeaters*).

Top detailed route
------------------

The top's detailed route ran to its end in the next session, from the same
global route, on twelve threads. It repeated the first rounds to the digit
(28,031 and 5,426 violations) and went on to 4,368, 514, 107, 66, 31 and
30, then held at 28 from the eighth round to the fifteenth (71 minutes in
all). All 28 lay at the extractor's pins, 26 of them at its M6 output pins
on the east edge, against VSS::

    Short  net:net1968 net:VSS  (628.682, 217.728) - (628.739, 217.737) on M6
    net1968 ( output1969 A ) ( u_extractor mat2_window[86] )
      NEW M6 ( 628560 217744 0 ) ( 628716 * )
    VSS M6 stub 628.682 217.449 631.704 217.737

Every M6 VSS strap of the top's grid ends in a 3 um stub between the
extractor's edge (x = 628.578 um) and the core's, from the M7 strap that
straddles that edge to the M5 strap at x = 631.6 um. Half of those stubs
lie level with an output pin, whose only way out runs along the stub, so
no round can clear them. The other two violations lay between two link
nets at the extractor's west edge.

A script that removed the named stubs after the route and rerouted only the
16 nets in violation stopped after six minutes on DRT-1231, a scan-enable
pin of a FIFO flop without an access point, on a net that it had not
touched. The stubs are now removed before detailed routing instead
(``late_pre_drt.tcl``, commit 86e748e): every supply shape under 5 um that
lies within 0.1 um of a block pin's track and 0.2 um of its end goes, with
its vias. At the top that takes 16 VSS stubs and 32 vias, and
``check_power_grid`` still finds VDD and VSS in one piece, since the 13
stubs in between join the M5 strap to M7. From the same global route the
detailed route then ended clean::

    round        0       1      2     3    4    5    6    7    8
    violations   27,994  5,382  4,321 478  71   38   26   26   0

It took 71 minutes on twelve threads with a peak of 24.6 GB, and the
antenna check after it found no violation.

The top's final stage took six minutes, and its whole run started from
it. A ``--only slack,clocks,electrical,ir`` run on the route before the
stub change, started while the later route ran, gave the same figures
within 1 ps and 9 slew pins, and set the top's rows of ``signoff/pending``
before the whole run.

Top's whole run and the own checks
----------------------------------

============================  =====================================================
Check                         Top, fourth route (86e748e)
============================  =====================================================
routing, LVS                  pass (the top route had 24,890 violations, 1,260 shorts)
DRC                           pass, 436 of 2,176 sampled windows (was 2,249 errors in 18 rules)
setup at SS                   -176.0 ps, 152 endpoints, TNS -6.1 ns (was -305.4)
outputs at SS                 -58.8 ps, u_lane0/scan_out[9] to scan_out[31]
hold at FF / SS               -11.5 ps, 26 endpoints / -30.2 ps, 24 endpoints (was -140.0 / -145.0)
slew at SS                    1,829 pins over 0.32 ns, worst 1.899 ns (was 991, 0.707)
port skew                     62.9 ps at TT and 64.1 at FF on one of 2,476 registers (was 127.7 on 658)
clock slew                    pass (was 143.9 ps on 22 registers)
static drop, VDD / VSS        5.69% / 6.10% at lane 0's pins (was 5.84 / 6.95)
verdict                       SIGNOFF OPEN, 22 passed (57 min at -j 10)
============================  =====================================================

The run's last line::

    SIGNOFF OPEN pfd_cluster (not signed off): 22 passed; open: mutants, size,
    ir, slack, clocks, electrical, levels, record; not applicable: frozen,
    antenna, rebuilt, faults

The worst setup path comes in on ``ing1_data[132]`` and passes two hold
buffers before the skid's ``head_word``; the second drives 21 fF at a
0.51 ns slew. The worst slews are on link repeaters between lane 3 and the
extractor, each fed by a repeater 159 um away in the channel between lanes
2 and 3 (``wire23224`` to ``wire23223``). A straight 159 um of M6 would
not give that slew to a BUFx16f, so those routes are likely detoured, as the
trials of the record *Top link repeaters* saw; their routed length was not
measured. The hold misses at SS are scan inputs that go straight to a
lane's scan pins. The drop at the lanes' pins is the pattern of the record
*Top IR drop*, and M8 at 12.5 um took 1 to 6 mV off it.

Flat timing (``scripts/flat_timing.tcl``, 24 minutes for its four sessions,
on the three levels' netlists and SPEF of their whole runs) reads setup
-0.268 ns at SS, TNS -1,737.7 ns, on the lanes' own path from use_saved to
``r3_chunk_reach``, hold -0.033 ns at SS and -0.016 ns at FF (TNS -0.44 ns),
and setup +0.140 ns at FF; the shift mode passes setup. ``check_targets.py``
then finds core_clk's skew across the 53,585 clock pins of the cluster at
170.0 ps at SS and 105.2 ps at FF (top route: 275.5 and 228.3), with the
registers of lanes 0 to 2 65.8 to 72.6 ps after the top's own at SS and 7 to
18 ps after them at FF. Why the lanes' registers sit later at SS than the
top's tree allowed for was not traced. Utilization, channel
widths (9.81 to 10.39 um) and the SLVT shares (lane 17.4%, extractor 7.0%,
top 2.0%) are as in the README's table.

``ir_sum.py`` adds the top's drop at each partition's pins to its own:

===========  ==========================  ==========================
Instance     VDD                         VSS
===========  ==========================  ==========================
u_lane0      5.674 + 0.238 = 5.913%      6.061 + 0.290 = 6.351%
u_lane1      5.585 + 0.238 = 5.824%      5.478 + 0.290 = 5.768%
u_lane2      5.626 + 0.238 = 5.865%      5.638 + 0.290 = 5.929%
u_lane3      5.651 + 0.238 = 5.890%      5.640 + 0.290 = 5.930%
u_extractor  2.323 + 0.470 = 2.793%      1.786 + 0.444 = 2.230%
===========  ==========================  ==========================

The scan shift passed on every chain of the three routed levels: the lane's
18 chains (20 items), the extractor's 26 (28) and the cluster's 120 chains
through the hardened blocks (122 items, 53,645 flops, the longest 466).

What did not run
----------------

``make signoff`` did not run as one command. The stages ran as make targets
of the same Makefile in a clean clone over two sessions, the lane's and the
extractor's stamps were held over the guarded changes listed above rather
than redone, and the top's detailed route was started by ORFS's own
targets from the held global route (same settings), with its stamp
written as the Makefile writes it.
