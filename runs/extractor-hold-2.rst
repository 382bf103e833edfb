Extractor input hold at global route
====================================

The twelfth pass's extractor (a clean clone of 97d4d94) signed off with hold
at FF missed on 959 endpoints (-41.5 ps, TNS -9.9 ns), almost all of them
lanes' input registers behind their ``ln*`` ports, and with 322 pins over
the slew limit at SS. The records *Extractor input hold* and *Extractor
input tree* showed that setup at SS leaves a window on these paths, and
tried to open it further with the clock tree. This run leaves the tree
alone and finds out why the hold repair on the global routes does not use
the window.

Why the repair stops
--------------------

On the twelfth pass's global routes an input register keeps a median 65 ps
of setup at SS and misses hold at FF by a median 12 ps (worst 33.9 ps at
``ln0_desc[21]``). The hold repair took 1,552 failing endpoints and closed
almost none::

    [INFO RSZ-0046] Found 1552 endpoints with hold violations.
        final |       0 |       3 |            0 |    +0.2% | -33.962 | -15172.047 | g_lane[0].u_lane.input_desc[21]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair chooses one buffer for the whole run, by delay per area among
the cells of the least leaky Vt, which is HB4xp67 in RVT. It inserts that
buffer only where the endpoint's setup slack exceeds the buffer's delay at
the slow corner. In place HB4xp67_R costs 105 to 125 ps at SS and gives 41
to 53 ps at FF, so an input path with 65 ps of setup never gets one, even
where 12 ps of hold would take 30 ps of setup. The count that the repair
prints also falls back to zero each time it backs a buffer out, so the
three buffers above under-count. The database gained 325 hold cells at this
stage.

The Vt matters as much as the size. Measured at these pins, HB4xp67_R costs
2.5 to 2.7 ps at SS for each ps gained at FF, and the SLVT and LVT hold cells
1.5 to 2.3 ps. The window is therefore wider for the lighter cells, and a cell
can be chosen for each endpoint from its own miss and its own setup.

The slew misses have a plainer cause. After placement no step repairs
slew, and the repair on the global routes sizes only for setup and hold.
Its hold buffers on long wires and the lanes' long data wires then go over
0.32 ns at SS once their routes are known.

Change
------

``late_grt_slew_hold.tcl`` runs after the repairs on the global routes,
before the new cells are legalized and routed, and is sourced from
``late_post_grt.tcl`` as a block of its own:

* ``repair_design`` with 10% slew and capacitance margin, at every level
  (``PFD_GRT_SLEW_MARGIN``). On the extractor it found 172 slew violations,
  resized 96 cells and put 243 buffers on 167 nets in 50 s.
* The stock hold repair again, bounded to 2,000 iterations, because the
  slew repair sizes up hold buffers. In the first trial it had turned
  ``hold12471`` (HB4xp67) on lane 2's scan path into a BUFx2, and
  ``gather_data[198]`` into ``input_data[170]`` SI lost 63 ps of hold at FF.
  It took 35 s on the extractor.
* Only where ``PFD_GRT_INPUT_HOLD`` is set (the extractor, with 10 ps):
  every endpoint of an input port that misses hold at FF by more than
  ``HOLD_SLACK_MARGIN`` gets the lightest of six hold cells at its pin that
  covers the miss and the margin, with the setup at SS it keeps less 10 ps.
  After an incremental route a second round adds a cell where hold still
  fails and setup allows it. The cells and their figures at these pins are
  in the script.

At the lane and the top the block runs the slew repair and the second hold
repair only. Neither level was run with it here. At the top it comes after
the hold buffer moves and their second repair, so the slew repair can
resize some of those buffers, and the bounded hold repair that follows
mends what that costs.

Figures
-------

All runs started from the twelfth pass's ``4_cts.odb`` and ran
``do-5_1_grt`` with the flow's settings on two threads. The baseline is
that run with the flow of 97d4d94, whose database matched the twelfth pass's
to the byte. The global-route parasitics were written as SPEF in the same
session (``estimate_parasitics -global_routing -spef_file``) and every
figure below comes from a separate session in sign-off's way (committed
SDC with ``SIGNOFF_MODE``, propagated clocks, OCV, sign-off's libraries at
SS, TT and FF). That method gave sign-off's figures to the digit on the
twelfth pass's final database. The tree's figures use placement parasitics
with the clock on M5, as the flow estimates them after the tree. The shift
mode gave the same hold figures as the functional mode at every corner, and
its setup keeps more than 4.6 ns.

=============================  ======================  ======================  ======================
Figure (functional mode)       Tree (unchanged)        Global route, before    Global route, after
=============================  ======================  ======================  ======================
Setup at SS                    +0.6 ps, 0 ends         -1.3 ps, 1 end          -1.3 ps, 1 end
Hold at SS                     -31.5 ps, 40 ends       -21.9 ps, 118 ends      +14.3 ps, 0 ends
Hold TNS at SS                 -0.07 ns                -0.30 ns                0
Hold at TT                     -27.5 ps, 359 ends      -20.6 ps, 431 ends      -6.3 ps, 2 ends
Hold TNS at TT                 -3.18 ns                -3.54 ns                -0.01 ns
Hold at FF                     -28.7 ps, 1,093 ends    -33.9 ps, 1,118 ends    -30.1 ps, 78 ends
Hold TNS at FF                 -11.64 ns               -14.89 ns               -0.22 ns
Pins over the slew limit,      6 / 0 / 0               319 / 91 / 64           5 / 0 / 0
SS / TT / FF
Pins over their capacitance    0                       0                       0
Hold cells in the database     6,724                   7,049                   7,081 and 1,239 input
Cells added at global route                            325                     +243 repeaters, +32 hold,
                                                                               +1,239 input hold (98 um2)
SLVT share of cells                                    6.3%                    8.0%
Stage time, two threads        3:56 (twelfth pass)     6:19                    12:15
=============================  ======================  ======================  ======================

The flow's own report on the global routes (``5_pfd_grt.rpt``, straps free)
went from ``hold WNS -22.5 ps`` at slow and ``-34.0 ps TNS -15088.4 ps`` at
fast to ``hold WNS 14.3 ps`` and ``-30.3 ps TNS -219.2 ps``, with setup at
slow +0.8 ps in both. The input cells are 83 HB1xp67_L, 167 HB1xp67_SL, 134
HB2xp67_L, 249 HB2xp67_SL, 417 HB3xp67_SL and 189 HB4xp67_SL. Wire length
and overflow after the first global route are unchanged (783,936 um, no
overflow), and the incremental routes reported no overflow.

A first version of the table took its figures from the library (1.5 fF,
20 ps, derated). It promised more hold at FF and more setup cost at SS than
the cells gave, and left 244 ends missing hold at FF. A second, with median
costs measured in place, left 36 ends at FF but five inputs of lane 3
missing setup at SS by up to 4.6 ps, where the upstream buffer's new load
added 12 to 17 ps. The script's costs are now the 90th percentile at SS.

What is left
------------

Four scan paths and one input do not have a window at all:

===========================================  ============  ============
Endpoint                                     Hold at FF    Setup at SS
===========================================  ============  ============
``scan_in[22]`` into ``cut_window[99]`` SI   -30.1 ps      +13.8 ps
``scan_in[23]`` into ``cut_window[113]`` SI  -26.1 ps      +11.2 ps
``scan_in[21]`` into ``cut_window[86]`` SI   -24.0 ps      +14.0 ps
``scan_in[20]`` into ``cut_window[17]`` SI   -20.8 ps      +3.8 ps
``ln0_desc[21]`` into ``input_desc[21]`` D   -11.6 ps      +20.4 ps
===========================================  ============  ============

The four ``cut_window`` registers of lane 0 are far sinks of
``clkbuf_4_0__f_g_lane[0].u_lane.stage2_clk``. The clock pin of
``cut_window[99]`` sees 197 ps of slew at FF and 65 ps of wire after that
buffer, so the register is clocked late for hold and early for setup at
once, and its scan input already runs through two HB4xp67_R. ``scan_in[20]`` into ``cut_window[17]`` is the sign-off setup miss at
SS (-6.1 ps after detailed routing), which the same clock explains. No hold
cell mends these, and the fix is a buffer of their own on the clock. The
far-register buffer in the trial of *Extractor input hold* did that, but it
was not kept, and it was not tried again alone here. ``input_desc[21]`` is
clocked from ``clkbuf_leaf_116_core_clk_regs``, whose net carries 45 fF on
the final database, and it is the latest of the input registers. The other 69 inputs that still miss at FF lie within 6.4 ps
of it, where the second round found no cell that fits.

The -1.3 ps of setup on ``ln3_data[24]`` at SS comes from the stock setup
repair and is in the baseline as well.

Port budgets
------------

We did not raise the input ``-min``. It would have to be matched by the
lanes' outputs guaranteeing that much delay after their own mean at FF,
which moves the same hold cells into all four lanes, and the top's clocks
to its partitions are not balanced well enough to carry such a guarantee
(port skew at the top is open at 134 ps). The sign-off entry of the
extractor also takes ``-min`` at most 0. The budgets in the plan's section
*Port budgets* stand, and the top's flat timing stays the check of each
link.

Not checked
-----------

No detailed route, extraction or sign-off run was made, so how much of the
10 ps hold margin and the 10 ps setup margin detailed routing takes is not
known. The twelfth pass lost 9.6 ps of hold at FF from its global routes to
its final database. Clock slew and port skew were not measured, but neither
changed, because no clock net was touched. The lane and the top were not
run with the new block. Each variant ran once on one placement.
