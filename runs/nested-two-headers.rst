Nested two headers
==================

At ``HEADER_SLOTS`` = 1 each header slot takes one unit boundary and stops
at every opening, so a beat in which a TLS record's header and its first
HTTP/2 frame's header both end needs two slots and is held for a cycle. In
the cluster bench the streams of ``nested_frames`` and ``nested_records``
wait 72 to 106 cycles over 4,096 beats (about 200 Gb/s), and those of
``nested_chunks`` 319 to 336 (about 190 Gb/s), where a chunk's closing CR
LF, the next record's header and the first size line share a beat. The
requirement asks for full rate there, since every unit is at least 32
bytes.

We tried the mend on the lane's RTL of 450cd0f (RTL 148f894). It is not
merged. Its RTL, case generator and bench changes are kept as
``runs/nested-two-headers.patch``, which applies to 450cd0f.

Design tried
------------

* Each header slot gets a second hop, which takes the first header inside a
  unit that the slot opens. That header always starts on the byte after the
  unit's header, so its candidates are picked with the slot's select shifted
  by 5 or 9 bytes, beside the first pick. The second hop treats the unit
  around it as ending beyond the beat, which keeps the outer reach out of
  its compares. A slot takes both headers only when the outer unit ends
  beyond the beat and is neither cut nor undecided, and at most one of the
  two units is extracted.
* A chunk whose record ends one or two bytes after its data takes the
  record's end and closes with it. Scanner B gives the verdicts of those
  bytes, and two spare context bits carry the merge across segments.
* When a slot closes to level 0 and the next TLS or HTTP/2 header ends in
  the beat but the one inside it does not, level 0 is opened after the last
  slot from candidates picked by the byte count.

Results
-------

Every case that passed on 148f894 passed with the mend (``signoff run
--only lock,design,bench`` at the three levels, ``scripts/lane_bench.py
--slots 1 2 3``, ``scripts/four_state.py``). The new lane case
``lane_pairs`` failed on a copy with the merged chunk's verdicts forced to
the one-byte verdict (372 chunk errors against 389).

==========================  ==============================  ==========================
Case                        148f894                         With the mend
==========================  ==============================  ==========================
``nested_frames``           200.5 to 201.1 Gb/s             204.8 Gb/s, no wait
``nested_records``          200.5 to 201.2 Gb/s             204.8 Gb/s, no wait
``nested_chunks``           189.7 to 189.8 Gb/s             204.8 Gb/s, no wait
``lane_nested1_frames``     111 waits                       3 waits (204.5 Gb/s)
``lane_nested1_records``    106 waits                       3 waits (204.5 Gb/s)
``lane_nested1_chunks``     235 waits                       5 waits (204.3 Gb/s)
``lane_nested2_*``          136 to 263 waits                0, 0 and 1 waits
``lane_nested3_*``          69 to 369 waits                 no wait
``lane_nested1_deep``       not run                         404 waits (171.1 Gb/s)
==========================  ==============================  ==========================

The waits left at ``HEADER_SLOTS`` = 1 fall on the empty units that open
each flow, which are shorter than 32 bytes and are not joined. In
``lane_nested1_deep`` (chunks in HTTP/2 frames in TLS records, every unit
at least 32 bytes) a slot still takes at most two headers.

Cost
----

We synthesized the lane with ``make pfd_lane-synth`` and timed the netlist
in OpenSTA at SS with ideal clocks and no wires.

=================================  ============  ============
Lane, synthesized                  148f894       With the mend
=================================  ============  ============
Cells                              76,376        100,940
Cell area (um2)                    12,772        15,288
Worst loop path (ps)               +90.0         -57.4
``line_select_q`` (ps)             +131.6        -14.9
``window*`` (ps)                   +135.6        -0.8
=================================  ============  ============

Earlier forms of the second hop read -284.6 ps (with the outer unit's
reach in its compares) and -117.1 ps. The loss left is the select after
both hops, the second write port of each level and the longer pick of the
second hop. The lane's placement has read 60 to 180 ps below its
synthesized netlist at ideal clocks in earlier runs, and 148f894 already
places at -146.4 ps (run *seventeenth route*), so the mend would take the
loop some 150 ps further from the period and the lane's cells from 76,376
to 100,940, above a size check that the lane already misses. We did not
merge it, and the nested-unit rows stay open.

Not run
-------

Placement, coverage, mutants, gate simulation and the bench faults were
not run on the branch. One rule rests on an assumption that was not
proved: when a slot takes two headers, the level without a window relies
on its owed-window count being zero. The branch predates the empty-unit
mend on main (record *Empty unit runs*), and both change the hop.
