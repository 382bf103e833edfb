Extractor ECO
=============

The fourteenth route's extractor (f22f90e) signed off with every item passed
except slack, clocks and electrical, on seven small misses. We timed its
routed database in sign-off's way (sign-off's libraries and SPEF, the func
SDC with ``SIGNOFF_MODE``, propagated clocks), which gave sign-off's slacks
to the digit, found a cause for each, and wrote an ECO for the routed
database as a stage of the flow.

Causes
------

Three of the misses come from one leaf of the register tree. The leaf buffer
``clkbuf_leaf_117_core_clk_regs`` at (50.6, 37.0) um clocks only three
registers: ``reset_n`` at the south edge (64.5, 3.5) and lane 0's
``beat_low[1]`` and ``word_pair[12]`` 15 um north of it. Its branch buffer
``clkbuf_4_0_0_core_clk_regs`` drives 55 fF, and the stage into and through
the leaf buffer takes 108 ps at SS where its siblings take about 35::

     8   55.4   45.6   57.2  417.2 ^ clkbuf_4_0_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
     4   25.4   34.0  107.9  525.1 ^ clkbuf_leaf_117_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                42.9    9.6  534.7 ^ reset_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)

So these three are the port registers that lie 69.5 to 74.3 ps after the
mean at SS (68.1 at FF, 70.6 at TT), against the 62.5 ps allowed. Their
inputs count from the mean, so the same lateness costs hold at TT and FF:
``core_rst_n`` into ``reset_n`` misses by 23.1 ps at FF, and the scan inputs
of the two lane registers by 14.4 and 2.5 ps. The repair on the global
routes had already given ``scan_in[17]`` into ``beat_low[1]`` an HB4xp67 in
RVT (185 ps at SS) and two more hold cells, so the same register misses
setup at SS by 14.5 ps even though its clock comes late.

The clock slew at TT is lane 0's ``stage2_clk`` branch buffer
``clkbuf_4_14_0`` at (111, 117) um. It drives 12 registers between y = 155
and 178 um, so the cut registers at the far end see 80.2 ps of slew at TT
and 82.2 ps at SS (wire, not the buffer). ``extractor_clock.tcl`` moves the
register tree's branch buffers onto their leaves, but not those of the gated
trees.

The 14 pins over the 0.32 ns data slew limit hang on five nets: four HB4xp67
hold cells in RVT at x = 12.5 um, at the lanes' input pins, that drive the
wire to their registers, one input register's QN
(``g_lane[0].u_lane.input_data[55]``, an SDFHx1) that drives 53 um to its
gather register's SI and an inverter, and one INVx1 (``_49118_``) on lane 3.
They lie 0.1 to 15 ps over, since the repair on the global routes worked
with a 10% margin on estimated wires.

The hold miss at SS (-2.9 ps, -6.3 at FF) is the scan path from lane 3's
``stage1_shift[0]`` through one BUFx2 into lane 2's ``word_upper[108]`` SI,
whose capture clock is gated and 130 ps later than the launch.

The ECO
-------

``flow/scripts/eco_pfd_extractor.tcl`` works on the routed database with its
fill (``5_3_fillcell.odb``), on its own extraction with OpenRCX, with both
corners and the typical one loaded. Each step chooses its cells by query, so
that the same script serves a new route of the same design:

* Every port register more than 50 ps after the mean is moved onto the
  nearest leaf net of the same ungated tree whose registers lie within
  20 ps of the mean. ``beat_low[1]`` and ``word_pair[12]`` went to
  ``clknet_leaf_8_core_clk_regs`` and ``reset_n`` to
  ``clknet_leaf_118_core_clk_regs``.
* Every buffer that drives a register clock pin with more than 57 ps of
  slew is moved onto its registers' centroid with its dummy load. Only
  ``clkbuf_4_14_0_g_lane[0].u_lane.stage2_clk`` qualified (48.9 um).
* ``repair_design`` with the flow's 5% ECO margin (17 violations in the
  margin, 6 cells resized, 9 buffers in 15 nets).
* Hold cells on a path that misses setup (5 ps margin) are swapped for the
  slowest lighter cell that restores setup and keeps hold (11 swaps,
  ``hold12217`` from HB4xp67 RVT to HB2xp67 SLVT on ``beat_low[1]`` among
  them). The earlier clocks took the three registers' setup to -89.7,
  -66.2 and -55.6 ps before these swaps.
* Endpoints under 3 ps of hold get the lightest hold cell at the pin that
  fits their setup (34 cells, all HB1xp67 SLVT). One endpoint,
  ``g_lane[0].u_lane.input_data[212]`` at +1.5 ps, had no room for one.
* Every unchanged cell is held LOCKED through ``detailed_placement``
  (116 cells moved, 13.0 um at most), the nets of every changed cell lose
  their wires (263 nets, 220 of them routed), and an incremental global
  route gives them guides. All other nets lose their guides, so that the
  detailed router assigns tracks to the changed nets alone.

In the flow's own timing on the extracted wires, with the changed nets on
their estimates, the steps read:

==========================  ==================  ==================
Step (flow libraries)       Setup at SS         Hold at FF
==========================  ==================  ==================
Routed, before the ECO      -17.1 ps, 2 ends    -23.1 ps, 9 ends
After the clock moves       -89.7 ps, 4 ends    -6.3 ps, 6 ends
After the slew repair       -89.7 ps            -6.3 ps (no slew miss)
After the setup swaps       +5.5 ps             -6.3 ps
After the hold cells        +5.5 ps             +1.5 ps
==========================  ==================  ==================

The detailed route runs in a second session (``eco_detail_route.tcl``)
without timing, followed by fill and ``global_connect``. In a first try
inside the edit session, with the timing and extraction loaded, the process
passed 12 GB during pin access and was stopped.

The stage
---------

The scripts and the stage are in commit f90f444, which main holds in its
history but not in its tree, so the flow does not run them. There the
Makefile gives each level that has a script
``flow/scripts/eco_LEVEL.tcl`` a stage ``eco`` between the route and the
final stage, stamped like the others. It reads ``5_3_fillcell.odb``, which
only the route stage writes, and copies its result over ``5_route.odb``,
which the final stage reads. The lane and the top have no script and go from
routing to the final stage as before (``make -n pfd_lane-final`` names no
ECO step).

Results
-------

The edits ran in 5 minutes at 5.0 GB on four threads. The detailed route
did not finish inside the 12 GB that this run had. With the other nets'
guides cleared, the router read 6,979 guides (the tenth route's trial read
758,088) and assigned tracks to 4,683 wires in 4 s at 1.3 GB, so only the
changed nets were taken up. Its first round then grew in step with the
share of the die that it had visited, whatever the thread count::

    [INFO DRT-0157] Number of guides:     6979
    [INFO DRT-0182] Complete track assignment.
        Completing 10% with 0 violations.
        elapsed time = 00:02:05, memory = 9786.28 (MB).

We stopped it at 11.9 GB on four threads (2.5 minutes into the round) and
at 11.7 GB on two (about 5 minutes in). The round reported no violation up
to 10%. The final stage and sign-off were therefore not run on the ECO, and
the right-hand column below is the flow's estimate before the detailed
route, with the changed nets on Steiner trees and the flow's libraries
(whose setup at SS reads 2.6 ps worse than sign-off's before the ECO).

===================================  ==============================  ==============================
Sign-off item                        Fourteenth route (sign-off)     After the ECO (estimate)
===================================  ==============================  ==============================
setup/func/SS                        -14.5 ps, 1 of 26,524           +5.5 ps
hold/func/SS                         -2.9 ps, 1 endpoint             +7.7 ps
hold/func/TT                         -5.3 ps, 2 endpoints            not estimated
hold/func/FF                         -23.1 ps, 9 endpoints           +1.5 ps
slew/func/SS                         14 pins, worst 0.3351 ns        0 pins
port_skew/func/SS                    74.3 ps, 3 of 2,007             49.3 ps (lane 2's matcher
                                                                     registers, unchanged)
slew/func/TT (clock)                 80.2 ps, 10 of 12,100           not measured
===================================  ==============================  ==============================

The port skew estimate assumes that the moved registers come within 20 ps
of the mean, as their new leaves' registers do. The next largest offsets
are lane 2's matcher registers at 45 to 49.3 ps, which the ECO leaves alone.

The same session was then run with no memory bound, at four threads
beside the top's global route. Its first round reached 23.2 GB at 20% with
no violation and 28.7 GB at 30% with 1,007,322, and it was stopped at 40%
(12 minutes in). So with the other guides cleared the router still takes
up every net, as the post-route ECO of record *Post-route ECO* did on the
lane, and the stage stays out of the flow.

Not checked
-----------

* The detailed route of the changed nets, and with it every sign-off
  item on the ECO's database (parasitics, slack, clocks, electrical,
  routing, placement, LVS, equivalence). The route takes up every net of the
  block, and no way to keep it to the changed nets was found.
* The ECO stage through ``make``. Our build took the fourteenth route's
  results and stamps, whose inputs carry that clone's paths, so ``make``
  would have redone the extractor from synthesis. Both sessions were run
  with the stage's own ORFS command lines instead, the first one without
  the typical corner (the clock slew step measures the worst corner, which
  is within 3 ps of TT here, and chose the same single net).
* Hold at TT and the shift mode after the ECO.
* The moved clock pins' arrivals, which the edit session takes from their
  new leaves' extracted parasitics without the new wire. ``reset_n`` is
  64 um from its new leaf buffer.
