First clock trees and routing
=============================

The partitions of commit d0dcb9d, placed in the run *third placement*, went
on to clock trees and routing with the late-stage settings of commits
bfacce6 to 51ee41e (``make pfd_lane-final pfd_extractor-final``). The top
followed on the partitions' clock-tree views (``make VIEW_STAGE=cts
pfd_cluster-route``). Figures come from each level's ``4_pfd_cts.rpt``.

Clock trees
-----------

The tree is built from LVT BUFx12 and BUFx16f with clock wires estimated on
M5. The SRAMs' clock pins come off before the tree, and each gets a buffer of
its own on the tree net that puts it about 20 ps ahead of the registers' mean.
After the tree the SDC is read again, so that the port budgets count from the
built tree, and setup (at most 100 iterations) and then hold are repaired.

==========================  ==================  ==================
After the tree              Lane                Extractor
==========================  ==================  ==================
Setup WNS, slow (ps)        -249.4              -78.6
Setup TNS, slow (ps)        -45,622             -323
Hold WNS, fast (ps)         8.0                 -112.3
Hold TNS, fast (ps)         0                   -15,072
Register arrival, slow (ps) 294.9 to 373.7      347.1 to 517.4
Register arrival, fast (ps) 187.3 to 239.5      219.7 to 359.9
Hold buffers                not kept (log lost)  16,610, at the cap
==========================  ==================  ==================

Both partitions' worst setup endpoints are clock gates. A gate sits above
its registers in the tree, so its clock pin is reached 200 to 250 ps before
theirs, and an enable that arrives late in the cycle loses that much::

    Startpoint: saved_depth[0]$_DFF_P_
    Endpoint: u_r2_gate.u_icg (rising clock gating-check end-point)
                                -249.4   slack (VIOLATED)

    Startpoint: ln1_valid (input port clocked by core_clk)
    Endpoint: g_lane[1].u_lane.u_input_gate.u_icg
                                 -78.6   slack (VIOLATED)

In the lane the enable of the gate in front of the loop comes from the loop's
depth through about 25 cells, and the input buffer's gates take
``in_valid`` straight from the pin, which arrives 937.5 ps into the cycle.
In the extractor each lane's input gate takes ``ln{k}_valid`` from the pin.
The fix is in the RTL: no gate's enable may depend on the loop's decision in
the same cycle or on an input pin. A recirculating mux or an enable
registered a cycle earlier serves instead. It is not made yet.

The extractor's registers spread over 170 ps, against 80 ps in the lane,
because its gated branches (four staging pairs, sixteen queue entries a lane
with three gates each, four output slots) are balanced only coarsely against
the free ones. Scan chains stitched by location then join registers clocked
up to 230 ps apart, and hold repair with a 25 ps margin found 14,911
endpoints and ran out of buffers (RSZ-0060). With a 10 ps margin it found
8,943 and again reached its cap, leaving -112 ps. The lane's hold closed.

Routing
-------

The extractor's global route needed three extra rounds and then converged.
The stock timing repair after global route was stopped after 20 minutes on
port hold at a few buffers a minute and is now skipped, since those misses
come from the tree's skew. Detailed routing took 27 GB. Its first round took
about two hours and ended with 21,259 violations, and the second was at 30%
with 23,174 after 50 minutes when the run was stopped at the end of the
working session. No DRC count of a finished route exists.

The lane's global route did not converge. After 18 rounds about 3,700
gcells still overflowed, all with zero horizontal capacity over the SRAMs::

    violation type: Horizontal congestion
        srcs: net:u_stack_low_sram.read_data\[86\] net:net19615
        comment: capacity:0 usage:2 overflow:2
        bbox = (37.6200, 25.6500) - (38.1900, 26.2200) on Layer -

The floorplan puts the two 256x128 SRAMs side by side at x = 1.08 and 31.8
um, both mirrored, so the first one's pins face a 14 um channel that the
second closes on the east. With M5 as the lane's top layer nothing crosses
an SRAM horizontally, so every signal of the first SRAM must leave the
channel at its north end. The three SRAMs stacked in one column need 210 um
against the lane's 203 um, so the fix is a taller, narrower lane or the
second 256x128 on the east edge. The lane's route in this run was stopped.

The floorplan now stands both stacks in one column on the west edge and the
context SRAM in the north-east corner (commit c6b1b05). The same
lane netlist, floorplanned and globally placed that way in a scratch folder
and routed globally without a clock tree (same layer adjustments, ten
rounds), ended with 95 gcells of overflow instead of about 3,700:

===========  ========  ========  =========  ========
Layer        Resource  Demand    Usage      Overflow
===========  ========  ========  =========  ========
M2           480,585   210,492   43.8%      82
M3           719,096   494,368   68.8%      10
M4           557,519   151,793   27.2%      3
M5           541,433   249,758   46.1%      0
===========  ========  ========  =========  ========

That placement passed the flow checks and ``scripts/check_floorplan.py``,
and its timing-driven global placement ended at -84.7 ps.

The lane in the flow's own folder was then placed and given a tree on the
new floorplan (``make pfd_lane-cts`` at c6b1b05, same netlist):

==========================  ==================  ==================
Lane                        Side by side        One column
==========================  ==================  ==================
Setup WNS at placement      -196.4              -176.3
Setup WNS after the tree    -249.4              -265.5
Setup TNS after the tree    -45,622             -18,505
Hold WNS after the tree     8.0                 9.3
Hold buffers                not recorded        5,755
Register arrival, SS (ps)   294.9 to 373.7      300.6 to 363.0
==========================  ==================  ==================

The worst endpoint after the tree is still the clock gate in front of the
loop (``u_r2_gate``), which waits for the RTL change.

Global route of that lane with its tree (ten rounds, overflow allowed) ended
with 13 gcells of overflow, against about 3,700 on the old floorplan::

    M3              719096        498264           69.29%             0 /  1 /  4
    M4              557519        162212           29.10%             2 /  0 /  8
    M5              541433        267011           49.32%             0 /  1 /  1
    Total          2289910       1133923           49.52%             2 /  2 / 13

The stage then stopped in the flow's incremental route after power recovery
(GRT-0116), which does not take ``-allow_congestion``. The lane's global
route is back to the stock 30 rounds without that option, which should
clear the last 13. That run has not been made.

Top
---

The top's placement passed the flow checks, so the link change of d0dcb9d
removed the 24 unconstrained endpoints. Its tree is far too slow: the top's
own registers are reached 1,121 to 1,275 ps after the clock pin at SS, a whole
period, against 300 to 520 ps inside the partitions. Before repair setup was
-767 ps (``scan_en`` into the AXI registers' SE pins) and hold -1,126 ps on
11,943 endpoints, mostly scan paths from core-clock to AXI-clock registers.
After the repairs:

==========================  ==================
After the tree              Top
==========================  ==================
Setup WNS, slow (ps)        -445.0
Setup TNS, slow (ps)        -254,013
Hold WNS, fast (ps)         -704.1
Hold TNS, fast (ps)         -118,492
Register arrival, slow (ps) 1,121.5 to 1,275.3
Register arrival, fast (ps) 707.7 to 806.4
==========================  ==================

The worst hold path shows where the 1.2 ns comes from. The builder put a
chain of 47 delay buffers (about 950 ps) at the root of the register tree,
to balance it against its macro tree, which holds the partitions' clock pins
and the top's clock gates. The AXI clock's tree has no such chain, so a scan
path from an AXI register into a core-clock register misses hold by a whole
period::

    161.0 ^ u_axi.axi_rdata[9]$_DFFE_PP_/CLK
    146.3 ^ delaybuf_234_core_clk/Y (BUFx16f_ASAP7_75t_L)
   1073.2 ^ delaybuf_280_core_clk/Y (BUFx16f_ASAP7_75t_L)
   1324.9 ^ u_counters.window_count[64]$_SDFF_PN0_/CLK
  -1094.1   slack (VIOLATED)

The partitions' pins are reached at 455 ps (the extractor, its own tree
included) and the top's registers at up to 1,361 ps. The next tree of the
top must be built without that balancing, against the partitions' own
insertion delay, which their views give.

The top's global route was stopped at its sixth extra round, since the
top cannot be finished before the lanes are. Its congestion report after
five rounds held 6,057 overflowing gcells, 5,814 of them horizontal, most
over the lanes between x = 250 and 450 um and y = 50 and 150 um, where the
lane-to-extractor links run east on M6 with a capacity of 3 a gcell::

    violation type: Horizontal congestion
        srcs: net:lane_data\[364\] net:lane_data\[379\] net:net22820 net:net23058
        comment: capacity:3 usage:4 overflow:1
        bbox = (451.4400, 101.4600) - (452.0100, 102.0300) on Layer -

Lane 0's links cross three lanes on the only horizontal signal layer above
them, beside the M6 power straps. The plan's estimate of that wire budget
did not count the straps. Wider channels, fewer M6 straps over the lanes or
the links taken through the top region are the choices for the next
floorplan.

What did not run
----------------

The lane's clock-tree log was overwritten by a second make started on the
same stamps, which began the stage again before it was stopped, so its
buffer counts are not recorded. The extractor's tree was built before SRAM
clock feeds were limited to 100 um and used feeds of up to 197 um.
