Nested pairs
============

At ``HEADER_SLOTS`` = 1 a header slot took one unit boundary and stopped at
every opening. The beat in which a TLS record's header and its first HTTP/2
frame's header end therefore took two cycles, and with chunks in records the
beat holding a chunk's closing CR LF, the next record's header and its first
size line took three. This is review C2, and the record *Nested two headers*
tried a second hop in every slot for it.

We tried a cheaper mend on the lane of 0236526 (RTL 0c7a41e, with the
empty-unit mend). It is not merged. Its RTL, case generator, cases, bench
scripts and specification changes are kept as ``runs/nested-pairs.patch``,
which applies to 0236526. The new lane cases are not in the patch, since
``model/gen_lane_cases.py`` writes them once the patch is applied.

Design tried
------------

* For two-level programs a slot that reaches level 0 takes the level-0
  header and the first header inside its unit as one step. The inner header
  starts on the byte after the outer one, so its candidates are picked with
  the outer pick's select moved by 5 or 9 bytes, and only the picked reaches
  are compared with the count. No second hop, no second length pick and no
  second write port beyond level 1.
* A slot reaches level 0 at its start (the place where it starts at level
  0) or at its innermost close when every open level closes there. In the
  second case the level-0 header can also be the last header that ends in
  the beat, and the slot then stops in the inner header.
* The inner level is written with its reach as its length, which is exact
  because a pair whose two reaches are both far is not taken. Units that a
  slot opens inside a level that closes in the beat are kept the same way,
  so that the one length pick of the slot can move to that close.
* A chunk whose level ends one or two CR or LF bytes after its data closes
  with that level. The line ends move the place from which the chunk counts
  as closing with its parent, so this stays one compare.

Results
-------

Every case that passes on main passed on the branch: the lane bench at 1, 2
and 3, ``signoff run --only design,bench`` of the cluster, and
``scripts/known_misses.py``. The new lane cases ``lane_rate1_pairs`` to
``lane_rate3_pairs`` hold two-level flows of every pair of encodings at
full rate, with records that cut their last inner unit and records that end
between a chunk's CR and LF. ``lane_rate1_pairs`` takes 1,805 cycles for
1,536 beats on main (269 waits) and 1,536 on the branch.

==========================  ==================================  ==========================
Case                        0236526                             Branch
==========================  ==================================  ==========================
``lane_nested1_*``          2,156, 2,151 and 2,280 cycles       2,048 cycles, no wait
``lane_nested2_*``          listed misses                       no wait
``lane_nested3_*``          listed misses                       no wait
``lane_rateN_pairs``        269 waits at 1                      no wait at 1, 2 and 3
``nested_*`` (cluster)      listed misses                       no wait
==========================  ==================================  ==========================

Cost
----

We synthesized the lane with ``make pfd_lane-synth`` and timed the netlist in
OpenSTA at SS with ideal clocks, no wires and the lane's functional SDC. From
``synth_stat.txt``::

    0236526    79287 1.31E+04 cells    Chip area for module '\pfd_lane': 13060.247300
    branch     83444 1.34E+04 cells    Chip area for module '\pfd_lane': 13430.069000

Three forms were synthesized. The first compared the two reaches in series
after the pick, the second moved the compares side by side and judged a
resumed level-0 header from its header flops, and the third left the cut
between the two units to the level's state and gave the merged chunk a
single compare.

======================================  ===========  ========  ========  ========
Lane, synthesized                       0236526      First     Second    Third
======================================  ===========  ========  ========  ========
Cells                                   79,287       81,355    82,702    83,444
Worst path into the loop's state (ps)   +93.4        -360.3    -178.6    -50.1
``line_select_q`` (ps)                  +110.9       -333.1    -178.6    -12.4
``base_q`` (ps)                         +101.0       -320.4    -151.7    -35.7
Scanner B's ``r3`` (ps)                 +123.3       -219.9    -134.1    -17.9
======================================  ===========  ========  ========  ========

The worst path of the third form runs from ``reach_after_q`` through the
start logic, a candidate pick and the slot's selects into ``header_q``,
where the slot's end position feeds the partial header after the last
slot. The slot's end position comes 149 ps later than on main (1,059.5
against 910.6 ps). Paths
whose logic did not change lose as much (scanner B's ``r3`` by 141 ps, and
the input buffer's read pointer into the SRAM pins from +20.8 to -95.0 ps),
because the mapping relaxes every path toward the worst one.

To find where the depth comes from, we mapped the loop alone to simple
gates in Yosys and compared its longest path: 74 gates on main, 81 with the
mend, 73 with only the pair at a slot's start, and 79 to 81 for every form
of the pair at a close that we tried (its results at the slot's output, a
pair without the stop in the inner header, separate decoders). The pair at
the close is what the record-to-record beats need: a resumed frame header
whose frame closes with its record, and a chunk that closes two bytes
before its record. A trace of main at ``HEADER_SLOTS`` = 1 shows 12 such
beats in ``lane_nested1_frames`` and about 120 in ``lane_nested1_chunks``,
against about six held cycles that the lane's input credits hide.

The mend meets the rate at 5.2% more cells and 143.5 ps less slack in the
loop at synthesis. We had set 5% and 20 ps as the most that a merge could
cost, since the routed loop already misses by 137 ps, so it is not merged
and the nested-unit rows stay open.

Not run
-------

Placement, coverage, mutants, gate simulation, the bench faults and the
extractor and top synthesis were not run on the branch. The lane was
synthesized only at ``HEADER_SLOTS`` = 1.
