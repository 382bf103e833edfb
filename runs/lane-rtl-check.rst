Lane rtl check
==============

The fifth route's whole lane run (RTL 3b678af) failed the ``rtl`` check
(record *Fifth route*), and that record put it down to synthesis merging
stage-register bits. Here we follow the failure stage by stage on a
build of the same RTL and flow, on 2026-12-22, with
``signoff run signoff/pfd_lane.toml --only rtl`` pointed at each stage's
database in turn (scratch copies of the configuration, outside the
repository). Each run took 10 to 29 minutes.

Synthesis is not the cause
--------------------------

The synthesized netlist of 3b678af lacks 456 of the RTL's 10,599 register
bits by name: 68 bits each of ``r3_chunk_start`` and ``held_chunk_start``,
the top bits of the ``r3_`` and ``held_`` reach fields, ``loop_held``
(merged with its inverse ``loop_fresh``), and the ``final_*`` registers,
which synthesis renames into the state loop. The synthesized netlist of
283fe6f, whose routed lane passed the check in the fourth route, lacks 68
bits of ``r3_chunk_start`` and the same reach bits too. The check handles
merged and renamed registers, and on the synthesized netlist of 3b678af it
passes::

    PASS  rtl          7 of 7 items passed, 687 s
    note: not a full proof: 101 of 31968 compare points rest on 20000 random cycles

A trial synthesis that kept the stage registers from merging (a keep
attribute on their cells) also passed, with 125 more flops; it was not
adopted, since nothing needs it.

Where it fails
--------------

=====================================  ===============================================  ==================
Database                               What it changes                                  rtl check
=====================================  ===============================================  ==================
``1_synth.odb``                        synthesized netlist                              PASS
``2_floorplan.odb``                    flops swapped to scan flops, SI pins open        PASS
``3_1_place_gp_skip_io.odb``           chains stitched, scan_out on each chain's last   FAIL
``3_2_place_iop.odb``                  pins placed                                      FAIL
``3_3_place_gp.odb``                   timing-driven placement, scan_en buffered        FAIL
3_3, every SI pin disconnected         chains cut, scan_en behind the placer's buffers  FAIL
3_3, every SE pin on the scan_en port  chains in place                                  FAIL
3_1, scan_out tied low again           SI connections alone                             FAIL
3_1, SI open and scan_out tied low     the floorplan's netlist, placed                  PASS (1,732 s)
=====================================  ===============================================  ==================

Every FAIL reads the same::

    fail registers: 9007 of 10511 registers' next states differ from the RTL
    fail macros: 30 of 353 macro inputs differ from the RTL
    note: 229 registers of the RTL have no partner: overflow_event[0], length_event[0], chunk_event[0], ...
    note: 11 registers of the final netlist have no partner: buffer_used[0], buffer_used[1], buffer_used[2], buffer_used[3], chunk_event[0] and 6 more

The eleven netlist registers (``buffer_used[0]`` to ``[3]``,
``read_pointer[0]`` to ``[2]``, ``chunk_event[0]``, ``length_event[0]``
and ``[1]``, ``overflow_event[0]``) appear on both sides by name, and the
check lists each name as only in the RTL and only in the netlist. The
database between the floorplan and the skip-io placement changes in
nothing but the stitch: 10,263 SI connections, 21 scan_out ports moved
from their tie cells to the chains' last flops, and 21 tie cells and
buffers removed (a diff of every instance's pin connections). The check
holds scan_en at 0 (``[[inserted]]``), and ASAP7's scan flop then loads its
D alone: the Liberty next state of SDFHx1 to SDFHx4 is
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!D`` when SE is 0. So
the stitched chains change no function that the check compares, and the
failure is the check's, on this design: the fourth route's lane, with the
same stitch script, passed. Which feature of the held-beat RTL sets it off
was not looked for, since that would mean reading the check's internals.

What stands
-----------

* Row ``pfd_lane:rtl`` in ``signoff/pending`` now starts with ``tool:``.
* ``make signoff`` runs the rtl check a second time on the lane's
  synthesized netlist (``signoff/pfd_lane_synth.toml`` with
  ``-D netlist=1_synth``, step ``lane_rtl_synth``),
  and the whole run's ``equiv`` check proves the final netlist equal to
  the synthesized one, register by register. Together they stand in for the
  rtl check on the final netlist. Neither says anything about the chains,
  which ``scripts/scan_shift.py`` shifts.
* The RTL and the flow are unchanged by this record.

Tried again
-----------

The check was run once more with the same signoff 1.6d on the next pass's
placed lane (run *seventh route*, ``3_place.odb`` of commit c9cf4b9, with
``-D netlist=3_place``, 655 s). It fails as before::

    FAIL  rtl          4 of 6 items passed, 655 s
        fail registers: 9007 of 10511 registers' next states differ from the RTL
        fail macros: 30 of 353 macro inputs differ from the RTL
        note: 229 registers of the RTL have no partner

The row stays a ``tool:`` row with the same stand-in.

On the RTL with the mends
-------------------------

The lane's whole run of the fourteenth route (RTL b0bc581, the same
signoff 1.6d) passes the check on the final database::

    PASS  rtl          7 of 7 items passed, 1826 s

Row ``pfd_lane:rtl`` was therefore taken out of ``signoff/pending``, and
``make signoff`` no longer runs the check on the synthesized netlist. The
failure stays tied to RTL 3b678af and the databases built from it, and its
cause inside the check was not looked for.

On RTL 148f894 and the RTL on main
----------------------------------

The lane of 148f894 fails the check again, on its final database and on
its synthesized netlist (run *eighteenth route*), and so does the
synthesized lane of the RTL on main (run *nineteenth route*, 9,375 of
10,888 registers). We read ``points.txt`` of those runs against the RTL and
the netlist.

Yosys merges registers that the RTL keeps apart. ``loop_held`` in the lane,
``started_q`` in the loop and the five ``loop_held_copy`` flops load the
same value, and the netlist has no flop for the first two: ``out_valid``
and the loop read ``loop_held_copy[4]``. The check leaves both without a
partner (``only in the RTL: loop_held``, ``only in the RTL:
u_loop.started_q``), so every register whose next state reads them is not
proved, which is the data path after the input buffer. Yosys also merges
``r2_cr[31]`` into ``r2_ext_end[186]``, ``r2_hex[31]`` into ``r2_run[93]``
and 15 bits of ``r2_ext_end`` with their twins, and folds clock-gated bits
whose input is constant (``r3_chunk_start[172]``).

We synthesized the lane again in a scratch clone with a ``keep`` on some or
all flops and ran the check on each netlist:

==========================================  ==========================  ==================
Synthesis of the lane (RTL on main)         Registers not proved        Unpaired RTL / net
==========================================  ==========================  ==================
As the flow builds it                       9,375 of 10,888             228 / 11
``loop_held`` and ``started_q`` kept        753 of 10,894               215 / 2
The same on 148f894                         509 of 10,828               217 / 2
Also ``r2_cr``, ``r2_hex``, ``r2_ext_end``  6,962 of 10,897             211 / 11
Every flop kept                             220 differ, 238 undecided   0 / 0
==========================================  ==========================  ==================

With every flop kept all registers pair, and the 220 that still differ are
all in the loop (``reach_q``, ``reach_after_q``, ``offset_q``, ``header_q``,
``cut_q``) and ``out_desc[0]`` to ``[9]``. Keeping every flop costs 128
flops (79,923 cells), about 140 of the kept ones have a constant input or
twin another, and the check still fails, so nothing of this was taken into
the flow. Whether the loop's differences lie only in states that the lane
never reaches was not looked at, nor why the lane of b0bc581 passed. Gate
simulation of the whole bench passes on the lane's synthesized and final
netlists, and the equiv check proves the final netlist equal to the
synthesized one.

No constant or twin register in the RTL
---------------------------------------

Here we take the cause out of the RTL instead of the flow. We read the
flops of the lane's synthesized netlist (RTL on main, 50cd575) back
against the RTL's register bits after Yosys's fine stage, where
``opt_dff``, ``opt_merge`` and ``opt_clean`` have run. Of the 10,977
register bits, 346 have no flop of their own: 218 are set to a constant,
125 are merged into a twin (75 groups), and 3 have no load. Nothing else is
lost later in synthesis, since the netlist has 10,631 flops.

=================================================  ===========================  ======================================================
Registers on main                                  Bits without a flop          Change
=================================================  ===========================  ======================================================
``loop_held``, ``u_loop.started_q``                2, merged into               ``loop_held`` is kept, and the loop reads it
                                                   ``loop_held_copy[4]``        (port ``held``) instead of a flop of its own
``r3_chunk_start``, ``held_chunk_start``           54 constant, 82 twins        one flop for each bit that can change and differs
                                                                                from every lower bit of its byte
``r3_``/``held_`` ``tls_reach``, ``http2_reach``,  64 constant, 24 twins        reach of bytes 29 to 31 tied off, bytes 28, 30 and 31
``tls_zero``                                                                    keep a far flag, TLS zero flags of bytes 27 and 28
                                                                                taken from the HTTP/2 ones of bytes 30 and 31
``r3_``/``held_`` ``line_busy[0]``,                4 constant                   tied to 0
``size_kind[2]``
``r2_ext_end``, ``r2_ext_kind``, ``r2_run``,       20 constant, 17 twins        extension ends shared as the chunk starts; byte 31
``r2_hex[31]``, ``r2_cr[31]``                                                   from ``r2_cr[31]``, byte 32 tied to 0; hex runs of
                                                                                bytes 29 to 31 cut to their range, and the run at
                                                                                byte 31 is ``r2_hex[31]``
``g_queue[*].context_q``                           58 constant                  padding of the context word not stored
``chunk_event[1]``, ``overflow_event[1]``,         4 constant                   slot errors ``$clog2(HEADER_SLOTS+1)`` bits wide,
``stat_err_chunk[1]``, ``stat_err_overflow[1]``                                 ports extended with 0
``u_loop.offset_q``                                8 constant (bit 6)           6 bits
``u_loop.window_desc_q``                           6 constant                   11 bits (level, encoding, length)
``saved_same[0]``, ``u_loop.same_q[0]``,           3 without load               no flop for level 0
``u_loop.undecided_q[0]``
=================================================  ===========================  ======================================================

The chunk starts and extension ends have their values at each byte written
as a set (``start_codes`` and ``extension_codes`` in ``pfd_lane``), and
the bits are shared by value. That goes a little beyond what Yosys merges
by structure. For example, bits 2 to 5 of the chunk start at byte 0 always
agree (0, 1, 2 or 63), and Yosys merges only bits 3 to 5. Bit 0 of
``r2_ext_kind[31]``, which always equals ``r2_cr[31]``, is taken from it
too. The tail values and the sets hold for any ``count``, not only for the
1 to 32 bytes that a beat carries.

We synthesized the lane with the flow's own settings and ran the check on
the synthesized netlist (a scratch copy of ``signoff/pfd_lane.toml`` with
``odb`` at ``1_synth.odb``)::

    PASS  rtl          6 of 6 items passed, 180 s
        note: compared only with scan_en = 0, test_mode = 0

=====================================  =========================  =========================
Synthesized lane                       main (50cd575)             this RTL
=====================================  =========================  =========================
rtl check                              FAIL, 9,375 of 10,888      PASS, 10,601 of 10,601
                                       registers differ           registers, 319 outputs,
                                                                  353 macro inputs
Register bits in the RTL               10,977                     10,601
Flops                                  10,631                     10,601
Cells                                  79,287                     78,850
Worst loop slack at SS, ideal clocks   +93.4 ps                   +54.9 ps
Loop endpoints under 100 ps            10 of 598                  301 of 598
Worst slack at SS, ideal clocks        +20.8 ps                   +22.5 ps
=====================================  =========================  =========================

With no such register left, the loop registers that still differed when
every flop was kept (``reach_q``, ``offset_q``, ``header_q``, ``cut_q``,
``out_desc``) are proved as well, and the check takes 180 s instead of
820 s. The loop slack is from OpenSTA on the synthesized netlist with the
functional constraints, no wires and ideal clocks.

The loop's slack after synthesis falls by 38.5 ps, although no loop logic
changes. ABC maps the loop differently whenever its input changes in
structure. A first synthesis of this RTL, whose only difference was the
unused flop ``saved_same[0]`` that synthesis removes anyway, gave 79,083
cells and +52.6 ps. A variant that keeps main's ``r3_`` and ``held_``
registers and everything else of this RTL gave 79,617 cells and +75.5 ps
(164 loop endpoints under 100 ps). Main synthesized again with two of its
blocks swapped gave the same netlist, so the spread comes from the
changed structure and not from the order of the source. Whether the loss
survives placement, where placements of one loop already differ by 30 to
70 ps, has not been measured.

The function is unchanged. In a scratch testbench the lane of main and
this lane ran side by side on the same inputs, and every output was
compared in every cycle after reset: the lane bench's 44 cases at
``HEADER_SLOTS`` 1, 2 and 3 and nine random runs of 200,000 cycles each
(1.35 million beats in all) gave no differing cycle. A size line behind
two line ends, whose start only the length error reads, is rare in them,
and a start set that left out that case still passed every case. So the
sets and tail values were also proved for every input of the two scanners
(119 equalities, Yosys ``sat -prove``).

The lane bench passes its 35 runs at ``HEADER_SLOTS`` 1, 2 and 3. Sign-off
passes lock, design, bench (15 of 15) and coverage (lines 99.37%,
branches 99.36%) for the lane, and design and bench (16 of 16) for the
cluster, with ``bench_lane_gbps=204.8``,
``bench_window_latency_cycles=18`` and ``bench_short_segment_gbps=107.9``.
``scripts/known_misses.py`` passes with its 13 tests still missed and
figures the same as main's. For 11 of the rows those figures are a little
better than listed (``nested_frames`` waits 85 cycles against 87, for
example), on main as well, so the rows date from an older RTL. The
four-state simulation (``scripts/four_state.py``) passes its 22 checks.

Not run: the rtl check on a placed or routed database of this RTL, the
rest of the lane's sign-off (mutants, gate simulation, equivalence and the
layout checks) and the loop's timing at placement.
