Second route
============

Every level was built again from its netlist on a new machine at commit
87ab761 (RTL of d0dcb9d, unchanged since the first route). Synthesis and
placement gave the same figures as before, to the cell and the picosecond:
lane -176.3 ps and extractor -77.0 ps at placement. The partitions then went
on to their trees and to detailed routing with ``make pfd_lane-final
pfd_extractor-final``. The top was placed on the partitions' placement views
(+858.1 ps) while they built their trees, and placed again, after a change to
its configuration, on their clock-tree views (+875.3 ps). It went on to its
tree and global route with ``make VIEW_STAGE=cts pfd_cluster-route``.

Top clock tree
--------------

The first route found the top's registers 1.2 ns behind the clock pin, with
47 delay buffers in front of them. The partitions' clock-tree views explain
part of it. Their ``max_clock_tree_path`` is far above any register's
arrival, because it counts every clock sink of the partition, and the
builder balances the top's registers against it:

=========  ==========================  ==================================  =======================
Partition  Registers' arrival, SS      ``min_clock_tree_path``, slow view  ``max_clock_tree_path``
=========  ==========================  ==================================  =======================
Lane       300.6 to 363.0, mean 318.9  269.9                               434.6
Extractor  347.1 to 503.8, mean 409.4  388.4                               667.1
=========  ==========================  ==================================  =======================

The top's tree is now built in two parts (``flow/scripts/top_clock.tcl``).
The partitions' clock pins come off the net before the tree, so the builder
sees only the top's own registers and clock gates. Afterwards each partition
gets a feed of its own from the port, a line of buffers along the south edge
where the port and every partition's clock pin lie, and feeds that arrive
early are padded to the latest. A chain of clock buffers in front of each of
the top's register trees then brings their mean to the partitions' mean
register arrival, taken as pin arrival plus the view's
``min_clock_tree_path``. The builder's own tree for the five partition pins
stopped in its characterization (CTS-0065), with and without sink
clustering.

Trial runs on the top's placement, before timing repair, settled the
builder's options for the top's own tree:

=============================  ===================  ==================
Top, SS, before repair         -no_insertion_delay  stock options
=============================  ===================  ==================
Partition pins (ps)            262 to 329           264 to 331
Target for the registers (ps)  589                  589
Core registers (ps)            458.2 to 739.1       547.4 to 683.0
Core registers' mean (ps)      610.7                619.4
AXI registers' mean (ps)       644.7 (21 buffers)   639.3 (21 buffers)
=============================  ===================  ==================

With ``-no_insertion_delay`` the top's clock gates sit on the register tree
and their branches spread the registers over 281 ps. The stock options put
the gates on a tree of their own, balanced against the registers, and the
spread is 136 ps, so the top keeps the stock options.

The top's tree in the flow (stock options, then setup and hold repair)
brought the partitions' pins to 241 to 264 ps, one buffer in front of the
core registers and 18 in front of the AXI registers:

==========================  ==================  ==================
Top, after the tree         First route         This run
==========================  ==================  ==================
Setup WNS, slow (ps)        -445.0              -94.0
Setup TNS, slow (ps)        -254,013            -16,635
Hold WNS, fast (ps)         -704.1              2.2
Core registers, slow (ps)   1,121.5 to 1,275.3  478.8 to 618.2
Core registers' mean (ps)                       552.5 (target 542.9)
AXI registers' mean (ps)                        577.4
Hold buffers                                    12,975
==========================  ==================  ==================

Extractor clock tree
--------------------

The extractor's registers spread over 157 ps at SS (347.1 to 503.8 ps). Its
220 clock gates form the builder's macro tree and its 1,248 free registers
the register tree, which the builder delays by 73 delay buffers to meet the
gates' branches. A gated register then ends up about 155 ps ahead of a free
one, and a scan chain that joins them misses hold at FF::

    208.7   g_lane[0].u_lane.held[213]$_DFF_P_/CLK
    273.5   g_lane[0].u_lane.read_address[1]$_SDFFE_PN0P_/SI (after three hold buffers)
    364.2   clock at g_lane[0].u_lane.read_address[1]$_SDFFE_PN0P_/CLK
   -102.8   slack (VIOLATED)

Hold repair inserted 16,610 buffers and stopped at its cap (RSZ-0060), with
-102.8 ps and TNS -6.0 ns left at FF. Trial trees on the same placement,
measured before repair:

===============================  ===============  ==============  ================
Extractor, before repair         Delay buffers    Arrival, SS     Hold at FF
===============================  ===============  ==============  ================
Stock, with ``-balance_levels``  73               347.1 to 503.8  -138.8 (TNS -74 ns)
``-delay_buffer_derate`` 0, 0.5  73               347.1 to 503.8  -138.8
``-no_insertion_delay``          0                252.3 to 473.8  -115.5 (TNS -129 ns)
===============================  ===============  ==============  ================

``-balance_levels`` and ``-delay_buffer_derate`` change nothing here, and
without the balance the gated branches come out late instead of early and
the spread grows. The extractor kept ``-balance_levels`` in this run, which
is inert, and it is taken out of the flow after it.

Grouped by the clock gate above them, the registers of the flow's tree show
where the spread lies. This is a separate STA of ``4_cts.odb`` at SS with
the platform's RC estimate and the SDC's derates, so its times run about
50 ps later than the flow's report:

=============================  =========  ==============  =====
Registers under                Registers  Arrival (ps)    Mean
=============================  =========  ==============  =====
``u_stage1_gate``              920        402.0 to 504.1  441.9
``u_capture_gate``             2,048      412.7 to 495.5  456.1
``u_input_gate``               1,024      414.0 to 498.3  452.8
queue ``u_fixed_gate``         2,048      428.6 to 509.9  469.5
queue ``u_handle_gate``        1,024      435.5 to 514.2  471.6
``g_slot[k].u_output_gate``    704        439.9 to 475.4  457.5
no gate                        1,248      427.3 to 641.0  488.9
=============================  =========  ==============  =====

Every gated group lies within 402 to 514 ps. The tail is in the free
registers' own tree, behind the builder's delay buffers, and reaches 641 ps.
Fixing that tree, rather than the gates, is the next step for the
extractor's hold.

Top congestion
--------------

The top's M6 straps now stand at twice the M5 pitch (10.8 um), and M6 and
M7 hold back 10% instead of 25% of their tracks. A global route of the
placed top without a clock tree (a scratch run, stopped for memory after 20
rounds) gave:

==================  ==================  ==================
Overflowing gcells  First route         This run
==================  ==================  ==================
After 5 rounds      6,057               4,071
After 10 rounds                         1,102
After 15 rounds                         528
==================  ==================  ==================

The overflow lies over lane 3 (x = 365 to 475 um), horizontal, with a
capacity of 3 a gcell on M6 and the lanes' links (``lane_data``,
``lane_desc``, ``lane_handle``) in nearly every entry.

The flow's own global route of the top, with its clock tree, went the same
way for fifteen rounds and then rose again, and it was stopped in its 21st:

==================  ==================  ==================  ==================
Overflowing gcells  All                 Over the extractor  Over the lanes
==================  ==================  ==================  ==================
After 5 rounds      3,108
After 10 rounds     1,081
After 15 rounds     582                 524                 56
After 20 rounds     1,380               524                 852
==================  ==================  ==================  ==================

Over the extractor the top has M7 alone, which runs north and south, so no
net can cross it east to west. Two nets try. The extractor's ``mat1_valid``
and ``mat2_valid`` leave its east edge for the output ports and also run
back west into the top's logic (by the RTL, the window counters), and the
resizer buffered each at both ends::

    net24305  wire24328/Y (x = 638.0 um)  ->  wire24327/A (x = 481.7 um)
    net24148  wire24171/Y (x = 638.2 um)  ->  wire24170/A (x = 480.7 um)

Those two nets give 524 gcells of overflow that no number of rounds can
remove. The counters need the matcher link's valid bits on the west side of
the extractor, as a pin of the extractor there, or a path through the 5 um
margins above and below it.

Partition routes
----------------

Global route converged at both partitions. The lane needed 16 extra rounds
on its one-column floorplan and ended with no overflow, where the first route
had stopped with 13 gcells after ten. Detailed routing then ran on four
threads in the lane and eight in the extractor. The first round of each took
an hour and left far more violations than the router clears in a working
session, most of them on M2 at the cells' pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       81    724      0   2969      0    238      0    153
    Short                0   2508    158   1750     41    253     26    462
    eolKeepOut           0   9390      0   2559      0    915      0    150
    [INFO DRT-0199]   Number of violations = 33306.

=========================  ===============  ===============
First round of detailed    Lane             Extractor
=========================  ===============  ===============
Threads                    4                8
Elapsed                    60 min           59 min
Peak memory                20.5 GB          28.2 GB
Violations                 33,306           28,200
Of them on M2              18,074           16,048
=========================  ===============  ===============

The two routes together used 45 of the machine's 47 GB, so the extractor's
route was stopped at the start of its second round to keep the lane's. The
lane's route went on: its second round took 85 minutes and left 8,444
violations, and the third had not finished when this record was written. Both partitions carry thousands of hold buffers from
their trees (5,755 in the lane, 16,610 in the extractor), which crowd M2
where the scan flops sit.

What did not run
----------------

No level reached its GDS, so no whole ``signoff`` run, flat timing run, IR
sum or ``make signoff`` exists. The top's global route was stopped in its
21st round. The new RTL of 283fe6f (clock-gate enables from flops) was
checked by its benches, four-state run, coverage and mutants, but not
synthesized in the flow.

Two makes started together on the same level raced on a stamp file and
redid the lane's synthesis twice. Synthesis is repeatable, so the stamps
after it were unchanged. Stamp files are now written under a name of their
own before they replace the old one.
