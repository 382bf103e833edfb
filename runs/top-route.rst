Top route
=========

The top was taken from its clock tree to GDS on the partitions of the third
route (RTL 283fe6f), with the flow of ff42478, and then through a whole
``signoff`` run. This completes the first full pass at the top level.
Detailed routing stopped after one round, and the violations left stand as
open items, as at the partitions.

Clock tree on the final views
-----------------------------

The partitions' timing views were written again from their routed databases
(``make views``, one corner a session, with the routed SPEF), so the top's
tree now balances against the partitions' routed insertion delay instead of
their clock-tree views'. The tree itself hardly moved, but hold improved:

========================  ================  ================
Figure, after the tree    Clock-tree views  Routed views
========================  ================  ================
Setup WNS, SS             -50.9             -50.9
Setup TNS, SS             -201              -151
Hold WNS, FF              -12.6             +5.5
Registers at SS (ps)      478.8 to 641.7    478.8 to 641.7
========================  ================  ================

Global route
------------

Global route ended without overflow after 11 extra rounds in 18 minutes, as
in the trial of the third route. M6 carries most of the links over the
lanes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1658191        307808           18.56%             0 /  0 /  0
    M3             2063882        362034           17.54%             0 /  0 /  0
    M4             1577207        348406           22.09%             0 /  0 /  0
    M5             1635424        277660           16.98%             0 /  0 /  0
    M6             2892539        763663           26.40%             0 /  0 /  0
    M7             3568373        173943            4.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1408484 um

Timing did not hold up. With global-route parasitics the top's registers
spread from 511.6 to 729.5 ps at SS, against 478.8 to 641.7 after the tree,
and hold fell to -139.6 ps at FF (TNS -54.2 ns) and -154.0 ps at SS, with
setup at -225.7 ps. The worst hold path is a shift path into the spare
entry of lane 3's ingress skid, whose gated branch lost most of the time::

     1   13.2  205.2  102.4  470.6 ^ g_ingress[3].u_skid.u_spare_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2   19.9   32.8   61.2  531.8 ^ clkbuf_0_g_ingress[3].u_skid.spare_clock/Y (BUFx16f_ASAP7_75t_L)
    13   67.7   19.4   37.0  568.8 ^ clkbuf_1_0_0_g_ingress[3].u_skid.spare_clock/Y (BUFx16f_ASAP7_75t_L)
    19   25.2   41.8  203.9  772.7 ^ clkbuf_leaf_18_g_ingress[3].u_skid.spare_clock/Y (BUFx16f_ASAP7_75t_L)
                42.3    2.7  775.5 ^ g_ingress[3].u_skid.spare_word[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -154.0   slack (VIOLATED)

No timing repair runs at global route, so the detailed route took these
misses as they were. The cause and a fix are under *Clock tree trials*
below.

Detailed route
--------------

A first route without a bound on rounds (at most 20) ran on eight threads.
Its first round took 66 minutes, 20.1 GB at peak, and left 24,890
violations, spread over M2 to M7:

=============  =====  =====  =====  =====  =====  =====
Violation      M2     M3     M4     M5     M6     M7
=============  =====  =====  =====  =====  =====  =====
EOL keep-out   4,356  1,051  1,246  252    240    21
Short          2,183  681    672    214    813    106
Spacing        524    1,219  550    89     208    11
EOL            902    334    255    45     36     7
=============  =====  =====  =====  =====  =====  =====

Its second round reached 20% in 18 minutes, on course for about 90, so that
run was stopped. The route was started again from the same global route,
bounded at one round, on twelve threads. It took 55 minutes (21.0 GB at
peak) and left the same 24,890 violations. Antenna repair found none. The
top's wire came to 1,279,000 um, a third of it on M6.

Final
-----

The final report reads the routed SPEF at each corner:

========================  ==================  ==================
Figure                    Global route        Final
========================  ==================  ==================
Setup WNS, SS             -225.7              -305.4
Setup TNS, SS             -25,032             -56,522
Hold WNS, FF              -139.6              -140.0
Hold TNS, FF              -54,223             -50,735
Registers at SS (ps)      511.6 to 729.5      457.6 to 677.1
========================  ==================  ==================

The worst setup path runs from lane 0's skid through the distributor's
switch into lane 3's FIFO gather register, across some 350 um, with a
411.7 ps OA222 driving a 25 fF wire. The top has 47,876 cells after routing
(39,384 placed). Of its 14,001 repair buffers, 7,119 come from hold repair
after the tree, 4,492 from placement and 1,852 buffer the ports.

Clock tree trials
-----------------

The tree was already uneven after it was built (registers 478.8 to
641.7 ps, gated subtrees' means 507 to 640 ps), and global route widened
that. Trials outside the flow, each from the same placed top through the
tree and global route only, found four causes:

* The 303 registers of each skid entry are not kept together. They share
  the pockets around lane 0's FIFO pair with the other streams, so each gated
  tree spans some 180 x 60 um, and the builder drove 9 to 13 cluster buffers
  from one net. Global route takes those nets around the SRAMs (M1 to M4
  blocked). On lane 3's spare clock the net to ``clkbuf_leaf_18`` goes
  about 200 um to reach a buffer 21 um from its driver, and its delay grows
  from 50 to 121 ps.
* The clock gates are ICGx1, which left a 205 ps slew on the spare gate's
  wire and 289 ps on a FIFO gate's.
* Leaf clock nets route on M2 and M3 like signals, while the estimate
  after the tree takes M5 for the upper nets only.
* The builder clustered the 56 gates four to a buffer across 656 um, and
  the last nets of the main H-tree carry up to 13 loads, which gives a 70 ps
  east-west gradient.

======================================================  ===============  ====================
Trial (each adds to the one above)                      Registers at SS  Hold at FF after
                                                        after GRT (ps)   GRT, WNS / TNS
======================================================  ===============  ====================
This run                                                512 to 730       -139.6 ps / -54.2 ns
ICGx4, clusters of 10 within 25 um, gates within 60 um  420 to 631       -87.7 ps / -16.5 ns
Gated subtrees padded to the latest one after the tree  531 to 747       -95.7 ps / -14.6 ns
Fanout limit of 8 on the H-tree while it is built       552 to 671       -36.0 ps / -3.2 ns
Each partition feed padded to the top's registers       551 to 674       -46.9 ps / -3.2 ns
======================================================  ===============  ====================

The last trial is the candidate (branch ``top-clock``, not on main), since the
one before it made the extractor's registers late against the matcher
outputs. Setup after global route reads worse there (-370.3 ps), but the
worst paths are ``scan_en`` into the skids' SE pins after the tree's repair
merged two of its buffers, which sign-off holds at 0 in the functional mode.
Without them setup is -210.7 ps (TNS -13.7 ns), against -225.7 ps
(-25.0 ns) here. The skid entries' registers still cross the SRAM pockets,
so keeping each entry together in placement is the next step.

Whole sign-off run
------------------

``signoff run -j 8 signoff/pfd_cluster.toml`` took 2 h 37 min, most of it
the DRC deck on its 436 windows. It read the routed top with the
partitions' routed views and GDS. It ran against the pending rows of the
third route, which had a row for every check since the top had no layout, so
every check that passed failed on its stale row. These passed on their own
items: lock, design, bench, coverage, placement, grid, equiv, rtl,
parasitics, corners, gatesim, power, macros, exceptions, constrained and
sdc. The run ended::

    SIGNOFF FAIL pfd_cluster (not signed off): 5 passed; failed: gatesim, equiv,
    rtl, placement, macros, grid, antenna, power, corners, parasitics, sdc,
    constrained, exceptions; open: mutants, size, structure, crossings, routing,
    ir, drc, lvs, slack, clocks, electrical, levels, record

Every check in the failed list failed only on its stale row. The open
items, which stand as pending rows now:

==========  ==================================================================
Check       Result
==========  ==================================================================
slack       setup -305.4 ps at SS (601 endpoints, TNS -56.1 ns); hold -140.0
            ps at FF (1,499 endpoints, TNS -53.8 ns); mat0_window outputs
            -64.6 ps
clocks      port skew 127.7 ps at SS on 658 of 2,476 port registers; clock
            slew 143.9 ps at TT on 22 registers
electrical  991 pins over the slew limit at SS, worst 0.707 ns
ir          5.84% on VDD and 6.95% on VSS from the bumps, at lane 0's pins
routing     39 of 43 rule items fail, from the one round's violations
drc         2,249 errors in 18 rules that stock blocks pass (M4.AUX.3 624,
            M4.S.2 518, M4.S.1 516), in 436 sampled windows of 2,176
lvs         1,260 shorts, VDD to VSS among them
structure   four constant AXI response bits and 28 unread AXI address and
            data bits, since listed under [[allow]]
crossings   the lanes' constant stat_err_chunk[1] and stat_err_overflow[1],
            since listed as static
size        32,495 cells, buffers and ties aside, against 30,000
mutants     24 of 30 caught, as before
levels      the lane's and the extractor's runs end OPEN, not PASS
==========  ==================================================================

The hold misses are the skids' late gated branches seen in global route, and
the setup misses are the distributor's beat_ready select and switch, whose
loads lie up to 350 um apart. Neither was repaired after global route, since
that repair is skipped in this flow.

Every lane reads the same worst voltage, 0.659 V of 0.7 at its one reported
node, wherever it sits, while the extractor reads 0.679 V with 81 mW against
a lane's 32. The drop therefore follows each lane's own connection, M6
straps at a 10.8 um pitch onto the lane's M5 pins through M5-M6 vias only,
rather than the distance to the bumps. The extractor joins the grid on M6
and M7. This was read from the run's voltage and current reports only.
``scripts/ir_sum.py`` adds each partition's own drop to the top's at its
pins: 6.0 to 7.1% at the lanes and 3.5 to 3.7% at the extractor, against 3%.

Flat timing (``scripts/flat_timing.tcl``) links the routed netlists of all
levels, 379,488 instances, with each level's SPEF from its whole run. In the
functional mode at SS it reads setup -0.305 ns (TNS -1,805.6 ns, the four
lanes' own misses included) and hold -0.150 ns (TNS -29.2 ns). At FF, hold
reads -0.169 ns (TNS -97.6 ns), 29 ps worse than the top's own run. Setup
passes in the shift mode and at FF. The four sessions took 46 minutes.

From its latency reports, ``check_targets.py`` finds core_clk's skew across
the cluster's 53,585 clock pins at 275.5 ps at SS and 228.3 ps at FF,
against 62.5. The partitions' means sit 5 to 61 ps before the top's at SS
(lane 2 68.6 ps at FF, against 62.5), so the feeds nearly balance them. The
top's own clock pins spread from 401.6 to 677.1 ps at SS, SRAMs included,
which is the whole of the skew.

With those entries, ``signoff run --only structure,crossings`` passes both
(7 and 4 items). A second whole run against the new rows was not made, nor
``make signoff`` from a clean checkout.
