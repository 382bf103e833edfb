Top size by unit
================

The top's own logic came to 34,589 cells after synthesis in the third route,
against 10,000 planned and 20,000 locked, and the size check allows at most
30,000. The flat netlist does not say where the cells are, so ``make units``
synthesises the top once more with its direct units kept as modules
(``flow/scripts/keep_units.tcl``, hooked in after elaboration) and
``scripts/unit_breakdown.py`` sums each one. ABC then maps every unit alone,
which gives 36,615 cells, 6% above the flat count, with the same 10,101
flops and 56 clock gates. The shares below hold for the flat netlist too.
The run used commit 283fe6f's RTL and the flow's synthesis settings.

=========================  ======  ==========  =====  =======  =====
Unit                       Copies  Cells each  Flops  Buf/inv  Share
=========================  ======  ==========  =====  =======  =====
``g_fifo[k].u_fifo``       4       5,133       1,680  1,379    56.1%
``g_ingress[k].u_skid``    4       1,602       610    376      17.5%
``u_counters``             1       4,262       813    959      11.6%
``u_distributor``          1       3,570       28     599      9.8%
``u_registers``            1       1,489       24     267      4.1%
``u_axi``                  1       301         61     69       0.8%
Top glue and two resets    3       53 in all   15     37       0.1%
=========================  ======  ==========  =====  =======  =====

Flops and buffers are per copy except in the last row. Shares are of
the 36,615 cells in all.

Each FIFO holds the two-beat gather register (514 flops), the upper beat of a
pair read (257), the output register to the lane with its sideband (305),
the eight-entry segment queue (368) and three 64-bit per-word flag arrays
(192). The plan counted the gather and output registers only. The segment
queue and the flags come with 8-to-1 and 64-to-1 read selects. Each skid
holds its two 303-bit entries as planned. The 24 counters of 32 bits were
not in the plan's count at all, and with their read select in
``u_registers`` they take some 5,750 cells.

About one cell in seven at the top is an INVx1 behind a flop. ASAP7's flops
here have only a QN output, so data that goes straight from a flop into an
SRAM's write data (2,048 bits) or a lane's input pin (1,229) gets an
inverter of its own.

Possible savings were tried on a scratch copy of the FIFO alone and run
through the bench (``signoff run --only bench``), not placed or timed, and
are not in the RTL:

============================================================  ==============  ==============
Change to the FIFO                                            Own cells       Bench
============================================================  ==============  ==============
None                                                          34,589          passes
SRAMs and the output register hold each beat's complement     32,167          passes
The same for the segment queue and the output sideband         31,310          passes
Each segment keeps the position of its last beat instead of   32,856          passes
per-word flags
Both of the last two                                          29,964          passes
Segment queue of four entries                                 32,386          fails (contention)
============================================================  ==============  ==============

No change of this kind reaches the locked 20,000, and the best one leaves
36 cells below the size check's bar. The counters could shrink only with a
narrower counter width, which the interface fixes at 32 bits. Lint,
coverage, mutants and timing were not run on the variants.
