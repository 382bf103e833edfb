=================
PFD design review
=================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case, and the plan was
fixed before the RTL started. A later pass over the fixed plan added six
cases (S1 to S6), which the specification already settles. The runs named in
the last column are the testbench runs of *Protocol field decoder cluster
(PFD)*, section "Verification", and the flow's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flow f sends a two-beat segment and then another. The second segment's
       context read leaves while the first is still in the scanner, so it
       starts from f's state before the first and parses the data of an open
       0x400-byte chunk as a size line.
     - high
     - Each first beat's flow slot is compared with the segments in flight,
       and on a match the loop takes its own next state through a registered
       2:1 select. A write-back queue, searched at the capture edge, holds
       each state until every earlier read has passed the loop. The stack is
       treated alike.
     - same_flow
   * - R2
     - Matchers withhold credits until lane 0's staging memory is full. The
       stall is registered at both ends of each link, so two or three more
       beats are launched with no room for them, and beats are lost or taken
       twice.
     - high
     - Every registered link runs on credits set to the receiver's buffer
       depth, with a skid buffer as deep as the round trip at the receiver.
     - contention (credits withheld until the memories fill), core_reset
       (``reset_fill``: the same fill after a core reset in mid-traffic
       must take as many beats as after an idle one)
   * - R3
     - Matcher 2 is full when ``core_rst_n`` is pulsed. A credit counter that
       reloads a fixed value at release sends that many windows into a full
       buffer, and the link stays over-committed when the old credits come
       back.
     - high
     - Credits are granted by the matchers. Counters are zero after reset,
       and ``mat_active`` tells the matchers to take back their grants when
       it falls and to grant their free entries when it rises.
     - core_reset
   * - R4
     - ``core_rst_n`` falls in cycle n. With an asynchronous clear of the
       synchronizer and a registered ready, ``ing0_ready`` is still 1 at the
       next edge, and the source counts a beat that the cleared buffer drops.
       The AXI ready outputs do the same on ``axi_rst_n``.
     - medium
     - Reset is asserted and released through the synchronizer, ready
       outputs are forced low one stage before the logic is reset, and every
       flop takes the synchronized reset synchronously.
     - core_reset, axi_reset
   * - R5
     - Back-to-back three-beat segments pair as {A0,A1}, {A2}, {B0,B1}, {B2},
       so three beats take four memory slots (153.6 Gb/s), and a lone last
       beat waits forever for a partner in the extractor.
     - high
     - Any two consecutive beats are paired, across segments too. A lone beat
       is written as a half word only when no beat follows and no older word
       waits, and first and last are carried for each half.
     - workload, latency
   * - R6
     - A window of segment bytes 49 to 64 needs byte 64 from the next
       512-bit staging word, but the crossbar shifts only one word, so
       windows starting at word bytes 49 to 63 come out wrong.
     - high
     - Words are read in order and the previous word's last beat is held, so
       the crossbar cuts from a 96-byte span.
     - span, workload
   * - R7
     - A TLS header split after its third byte has no length byte yet, and
       the next segment's first bytes are taken as a new header.
     - medium
     - The context keeps the open header's encoding, its byte position and
       the length bytes gathered so far.
     - split_headers
   * - R8
     - An HTTP/2 header ends 4 bytes before a segment's end. The window gets
       4 bytes and the other 12 start the next segment, where nothing covers
       them, so a sender could hide a pattern by choosing where to split.
     - medium
     - The context keeps the bytes still owed, and the lane sends a
       continuation descriptor on the flow's next segment.
     - cut_windows
   * - R9
     - One-beat segments of different flows, each with two 16-byte records,
       arrive back to back. Each segment needs a read and a write of its
       state in single-port SRAMs, so a lane takes half a beat a cycle
       (102.4 Gb/s).
     - high
     - None within the memories the requirements fix, and 256 flows of 320
       bits fill them, so banking cannot help. The specification states that
       full rate needs segments of two beats on average.
     - short (rate measured)
   * - R10
     - With ``HEADER_SLOTS`` = 1, a workload of units "at least 32 bytes" can
       hide a throughput miss with larger units. With 3, the loop has about
       1.6 ns of logic against 1.25 ns.
     - high
     - The value nearest 21,000 cells is taken among those whose loop closes
       at placement, and the workload's units are exactly
       ``32/HEADER_SLOTS`` bytes, rounded up.
     - workload, placement timing of the loop
   * - R11
     - The extractor's registers come to about 7,100 flops, which at a
       realistic density put it at 46.7% at base and 48.7% after the strip,
       over the limit.
     - medium
     - The first cut's outline is 150 x 260 um on a 550 x 270 um die. The
       flow rederives it from every synthesis, keeping the second revision
       at 47% or less.
     - utilization script at base and for the second revision
   * - R12
     - 1,224 ingress pins do not fit 78 um of west edge once lane 0's FIFO
       macro blocks part of M4.
     - medium
     - The pins are spread from y = 60 um to 0.96 H - 5 um (333.26 um), on
       M4 and M6 beside the top region and on M6 beside lane 0.
     - pin placement, CI floorplan check
   * - R13
     - A 13 um column between a mirrored SRAM pair must hold 768 flops and
       about 2,600 hold buffers, 77% full before clock cells and taps.
     - medium
     - The column is 20 um (86.5 um for the pair), and the gather and read
       registers sit outside it.
     - congestion map at global route
   * - R14
     - Counting the extractor's wait for a pair gives 19 cycles, and 21 if
       writes keep a fixed phase, against a limit of 20.
     - medium
     - Writes follow the data, and the latency table counts every wait. It is
       recounted from the RTL.
     - latency
   * - S1
     - A window of level 0 and one of level 1 are both cut by the same
       segment end. With one owed count per flow, only one continuation is
       sent and the other level's bytes are never cut.
     - medium
     - Each open level keeps its own owed count, and the next segment's first
       beat carries a continuation for each of them, held for extra cycles
       when needed.
     - cut_windows, deep
   * - S2
     - After a core reset, a stream is mid-segment and a flow's context
       SRAM still holds its old state. The tail of the segment is taken as a
       new one, and a flow without ``open`` resumes from stale state.
     - high
     - Each stream drops beats until one with ``first``, and each lane clears
       a valid bit for every slot, so segments of a slot not reopened since
       the reset are dropped and counted.
     - core_reset, deep (drops)
   * - S3
     - With two synchronizer stages, the ready outputs cannot fall an edge
       before the logic enters reset without taking them from the first
       stage, which can still be metastable.
     - medium
     - The synchronizers have three stages. Ready outputs are forced low from
       the second and the logic is reset from the third.
     - core_reset, axi_reset
   * - S4
     - A lone beat is written as the lower half of a staging word. Holding
       the upper half of the previous word then holds nothing, and a window
       running from that beat into the next word is cut wrong.
     - high
     - The extractor holds the last valid beat of the previous word, in
       whichever half it is.
     - span
   * - S5
     - A chunk size line with an extension longer than nine bytes is split
       across segments. A byte position of 0 to 8 cannot say where it is.
     - medium
     - The context keeps the line's parser phase (LEAD, SIZE, EXT, CR), its
       digit count and its size, not a byte position.
     - split_headers
   * - S6
     - A flow's first window waits for a credit on one slot while its next
       window finds a credit on another, so the matcher sees them out of
       order.
     - medium
     - A flow's windows leave in stream order, and a lane's later windows
       wait while an earlier one waits for a credit.
     - contention, workload

Changes after the first layout
==============================

Five defects found after the first layout changed the architecture of the
ingress FIFO (each half of a word written and read in a cycle of its own), the
extractor's staging (a lone beat written only when no other word is stored),
the core reset (held for at least three cycles) and the lane's state loop
(an exact reach after a beat for a level whose cut is undecided, and no slot
for a header that runs into the beat's end). These changes had the same
review. It worked random and directed cases through each: for the FIFO,
random sources with segments of 1 to 64 beats and lane stalls of up to 120
cycles, resets at random phases and back-pressure starting in every phase;
for the staging, four-stream nested flows with lone beats at every position
of a word under six credit patterns; for the reset, resets of one to four
edges with matchers seeing ``mat_active`` fall up to two cycles late; for the
loop, random nested flows of one to eight levels at ``HEADER_SLOTS`` 1 to 3
and units opening on a beat's or segment's last byte under parents 60 to
4,000 bytes away. It recomputed the FIFO's depth and credits, the staging
occupancy and the first-window latency, and found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Chunks of exactly 32 bytes with their size line, at ``HEADER_SLOTS``
       = 1: a beat is held one cycle whenever a size line runs into its end
       or starts right after a chunk's CR LF that began in the beat before,
       so 2,048 beats take 2,162 cycles.
     - medium
     - A size line that runs into the beat's end takes no slot of its own,
       as TLS and HTTP/2 headers, and is read from the held copy of the beat
       in the next cycle.
     - split_headers (aligned_chunked), span (rate_lines), lane bench
       (lane_rate1_chunked to lane_rate3_chunked)
   * - C2
     - At ``HEADER_SLOTS`` = 1, TLS records of 517 bytes carry sixteen
       HTTP/2 frames of 32 bytes. The beat in which a record's header and
       its first frame's header both end holds two unit boundaries, so the
       loop takes it in two cycles although every unit is at least 32
       bytes. With chunks of 32 bytes inside the records, the beat that
       holds a chunk's closing CR LF, the next record's header and the first
       size line takes three cycles.
     - high
     - None yet, and the requirement of full rate for units of at least
       ``32/HEADER_SLOTS`` bytes is missed for nested units at every
       accepted ``HEADER_SLOTS``. Each header slot takes one unit boundary
       and stops at every opening, so a beat that holds an outer and an
       inner boundary needs a slot for each. The specification's Throughput
       section keeps the requirement, and the miss stays listed with its
       figures.
     - ``nested_frames``, ``nested_records``, ``nested_chunks`` and lane
       bench ``lane_nested1_*`` to ``lane_nested3_*``, all listed misses
       run by ``scripts/known_misses.py``
   * - C3
     - A core or AXI reset sampled low at one edge: a transfer offered in the
       first cycle after the input rises is taken at R1 and lost, not at R4.
     - low
     - None in the RTL. The interface's Resets section says that after a
       reset shorter than three edges a transfer can be taken from R1 and is
       lost up to E3.
     - interface only
