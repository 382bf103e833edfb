=====================================
Protocol field decoder cluster (PFD)
=====================================

The protocol field decoder cluster takes reassembled TCP segments from the
flow manager on four 256-bit streams, follows the nested length-prefixed and
chunked encodings of every flow across segment boundaries, and hands 16-byte
windows of the decoded fields to the pattern matchers on four credit-controlled
window slots. It is built in ASAP7 and runs at 800 MHz (1.25 ns) at SS, 0.63 V,
100 C. The chip carries two clusters, so each carries half of 1.6 Tb/s: four
lanes of one 32-byte beat a cycle, 204.8 Gb/s each.

This document is the specification, with the floorplan and clocking. The
ports and registers of ``pfd_cluster`` are given in the interface document
(*PFD interface*), and the findings of the plan review in *PFD design review*.
Where this document cites a figure that only a run can give (cell counts,
slack, IR drop), it is left to the runs and marked so.

Levels
======

The cluster has three levels. Each partition is hardened once and placed as
a block.

=================  ==========================  =============  ================  ================================================
Level              Instances                   Planned cells  Synthesis         Macros inside
=================  ==========================  =============  ================  ================================================
``pfd_lane``       ``u_lane0`` to ``u_lane3``  21,000         65,551            2 x fakeram_256x128, 1 x fakeram_256x64
``pfd_extractor``  ``u_extractor``             22,000         44,628            8 x fakeram7_64x256
``pfd_cluster``    top                         10,000 own     34,589 own        8 x fakeram7_64x256 and the five blocks
=================  ==========================  =============  ================  ================================================

The plan counted 116,000 cells and 28 macros in all. The synthesis column
gives the flow's counts for the current RTL (``make LEVEL-synth``, ASAP7 at
the slow corner, buffers included, and a partition's macros with its cells),
which put the cluster near 341,000 cells. Every level is well above its
plan, and the plan is corrected to these counts. The lane holds an 8-entry
input buffer, the per-offset header candidates of its scanner and the held
copy of the loop's beat (about 2,400, 2,300 and 2,400 flops), and the
extractor four 16-entry descriptor queues and four 96-byte crossbars. At the
top, the four ingress FIFOs hold 54.5% of the own cells (1,444 flops each: the
gather and output registers, an eight-entry segment queue and per-word last
flags), the skid buffers 18.0%, the 24 32-bit counters 12.0% and the
distributor's switch 10.1% (``make units``, method in record *Top size by
unit*). About one cell in seven at the top is an inverter behind a flop's QN,
most of them in front of the SRAMs' write data and the lanes' input pins.
None of this is padding, and none of it was cut to reach a figure. The locked ceilings stay
as they are (42,000, 44,000 and 20,000), and the runs record where a level
stands against them.

The lane is sized by ``HEADER_SLOTS``, the number of unit boundaries its state
loop takes in one beat (``pfd_pkg::HEADER_SLOTS``, planned 2, accepted 1 to
3). Each slot adds a subtract, a zero detect and a pop in series to the loop,
so the value moves the lane's size and its critical path more than anything
else. After the first synthesis we take the value whose lane comes nearest
21,000 cells among the values whose loop closes at placement. A value of 3 is
taken only after its loop has been placed and timed, since three slots in
series come to about 1.6 ns of logic against a 1.25 ns period. Full rate
holds for units of at least ``32/HEADER_SLOTS`` bytes.

The first synthesis set the value to 1. A quick synthesis of the lane at the
slow corner with LVT cells and an ideal clock (before the flow existed, so an
estimate) gave:

============  ======  =====  ==========================
HEADER_SLOTS  Cells   Flops  State loop, flop to flop
============  ======  =====  ==========================
1             38,985  7,766  1.71 ns
2             43,855  7,785  2.43 ns
3             49,012  7,802  about 3.3 ns
============  ======  =====  ==========================

No value closes the loop yet, and 1 is both the nearest to closing and the
nearest to 21,000 cells, so the lane takes one unit boundary a beat. It runs
at full rate for units of 32 bytes or more at one level, but not for nested
units of that size (review C2). The loop's remaining gap is listed in
signoff/pending and in the runs.

Units and pipeline
==================

Data flows from west to east: the ingress streams enter the top, the top
hands each segment to one lane, the lanes decode and send beats and field
descriptors to the extractor, and the extractor cuts the windows and sends
them to the matchers.

Top
---

Each ingress stream ends in a two-entry skid buffer at the west pins, so
``ing{k}_ready`` comes straight from a register. The distributor reads a
segment's handle on its first beat and picks the lane from ``handle[1:0]``. A
4x4 switch moves one beat a cycle into each lane's ingress FIFO. It holds a
lane for the whole of a segment, and a round-robin arbiter picks among the
streams that want the same lane.

Each ingress FIFO is a pair of fakeram7_64x256 used as one 64-entry, 512-bit
memory. A gather register pairs any two consecutive beats, across segment
boundaries too, into the lower and upper halves of a word. Each macro has its
own enable and address, and each half is written and read in a cycle of its
own. Beats alternate between the halves on both sides, so each macro has one
write and one read every two cycles in steady traffic. A read takes its macro
first, and a half that finds its macro busy is written on the next cycle
from the gather register, so one beat a cycle passes in and out whatever the
phase of the writes. A beat with no partner on the next cycle is closed alone
in its word only once every older word has been read out. The beat sideband
(first and last for each half, valid bytes, handle and program) stays in a
small flop FIFO beside the data.

Both rules keep the memory at full rate after back-pressure. While the lane
stalls, the FIFO fills and then takes a beat for each word that the lane
frees, one at a time. If each such beat were closed alone, every word would
give the lane one beat per read, and the stream would stay at half rate after
the stall ends. If a pair were written in one cycle, each idle input cycle
would move the writes onto the cycles that the reads need, and the lane would
lose a beat for every beat that the stream waits.

The AXI4-Lite slave and the register file run on ``axi_clk``. The
configuration they hold is registered again on ``core_clk`` before it fans out
to the partitions, and the status pulses of the partitions are registered on
``core_clk`` before the counters take them.

Lane
----

A beat passes four stages in the lane:

1. Input register, with the read of the flow's context and stack SRAMs on a
   segment's first beat.
2. Scanner A classifies every byte (hex digit and its value, CR, LF,
   semicolon).
3. Scanner B forms the header candidates at every byte offset: the chunk size
   line, the 9-byte HTTP/2 header with its 24-bit length and the 5-byte TLS
   header with its 16-bit length.
4. The state loop takes up to ``HEADER_SLOTS`` unit boundaries of the beat,
   subtracts the consumed bytes from every open level, detects the zeros,
   pops the ended levels and pushes the new ones, and emits a descriptor for
   every window that starts in the beat.

The loop is one cycle by the architecture and runs on flops only. The SRAM
read data is captured in flops beside the macros, and on a segment's first
beat those flops feed the loop's input mux, so the SRAM access time (0.218 ns
typical) is not in the loop. A context is read once a segment, when its first
beat enters stage 1, and written back once, at its end.

The loop keeps a beat for extra cycles when the beat holds more unit
boundaries than the loop takes in one cycle. Its decision that a beat is
finished settles at the end of the cycle, too late to steer the loads of
stages 2 and 3, which hold about 3,300 flops. These stages therefore
move on whenever the loop runs from stage 3, as if the beat were finished, and
the loop's beat is copied into a held register (about 2,400 flops) in the same
cycle. If the loop keeps the beat, it runs from the held copy in the following
cycles while stages 2 and 3 keep the two beats behind it, and it returns to
stage 3 once the held beat is finished. The decision reaches only the held
flag and a few control flops. The beat leaves the lane in the first cycle
that the loop runs it, which the output register knows from the held flag, so
the decision does not reach ``out_valid`` either. The loop's own state flops
keep the values
within the beat and after it side by side (each level's reach and whether it
owes a window), or only the beat's count, and the next cycle applies the
beat's advance by the registered decision, so the decision does not fan out to
them either. A held beat costs only its own extra cycles, so a beat with two
unit boundaries takes two cycles whether or not traffic follows it.

A header that starts in a beat but cannot end in it takes no slot there. The
slot that reaches its first byte stops there, and the loop keeps the header's
first bytes (or the partial size line) and takes it in the next beat. Each
unit boundary is therefore counted in the beat where its header ends, and a
TLS header at byte 30 of a beat costs the loop nothing in that beat. The slots
decide this from values looked up ahead of them: for TLS and HTTP/2 headers
the last start offsets that still end in the beat (count - 5 and count - 9),
and for a size line the scanner's verdict at each place a slot can end. The
exception is a header inside a level that closes in the same beat, which is
abandoned there and still needs its slot.

A run of empty units at one level (TLS records or HTTP/2 frames of length 0,
or size lines of size 0) takes one slot, however many units it holds. An
empty header has no use for its reach, so scanner B gives it the place where
its run ends instead. For TLS and HTTP/2 that is the first place on the
header's stride of 5 or 9 bytes that holds no empty header ending in the
beat. A complete size line ends in CR LF and holds no other CR, so every CR
LF pair in a beat is either a line's end or lies among the line ends that
LEAD passes over, where the same line is read from. From an empty line the
run therefore goes on at each CR LF pair until a line that is not empty (or
no line) starts there, and that place is the line's end in the candidate. A
slot passes such a candidate in one step, so eight empty size lines in front
of a chunk cost the loop one cycle, not eight.

A level can close inside a run that the slot passes in one step. The slot
then stops at the close as it would after any unit, and only the length
error needs care: the close cuts a header unless it falls where one of the
run's headers starts. For TLS and HTTP/2 that is a whole number of headers
after the slot's start. For size lines scanner B marks every place at which,
looking back, a byte other than CR or LF comes before the end of a CR LF
pair, because a line's digits have started there. For example, a frame
whose last byte is the digit of its third empty size line counts one length
error, and one that ends after the second line's LF counts none.

A segment of the same flow can still be in stages 2 to 4 when the next one is
read (review R1). Each first beat's flow slot is therefore compared with the
segments in flight, and on a match the loop takes its own next state instead
of the read data. The select is decoded a stage early into a flop, so the loop
gains only a 2:1 mux. Final states go into a write-back queue at the loop
edge. The queue is searched at the capture edge, and an entry stays until
every read issued before its write has passed the loop. The stack is handled
the same way.

The lane keeps a valid bit for each of its 256 flow slots in flops, because a
core reset must clear them all at once and an SRAM cannot do that.

Extractor
---------

The extractor stages each lane's beats in a pair of fakeram7_64x256, used as
one 64-entry, 512-bit memory, so 128 beats a lane are held. A gather register
pairs consecutive beats, and a pair is written in one cycle and read back as a
whole word in a later cycle without a write. A beat with no partner is written
alone only when no other word is stored, for the same reason as in the ingress
FIFO. Pairs are written in one cycle here, since the read register takes the
next word while the windows of its top beat are still being cut, which leaves
a cycle of slack for a read that slips behind a write. The descriptors of each
lane wait in a 16-entry queue. A descriptor that comes without a beat belongs
to the lane's last beat, so the extractor keeps that beat's handle, index,
position in its segment and end beside the queue. Words are read in order,
and the last valid beat of the previous word is held, whichever half it was
written in (a lone beat is a half word). The crossbar therefore sees a
96-byte span, and every 16-byte window lies inside it (reviews R6 and S4).

The lane's beat credits count staging words, because a lone beat takes a
whole word. The lane starts with 64 credits. The extractor returns one
credit when it writes a pair, since the second beat of the pair used no new
word, and one when it frees a word after reading it. A lane can therefore
still fill all 128 beat places when its beats pair, and a run of lone beats
never overruns the memory.

Every cycle up to four windows are cut, round-robin across the lanes, through
a byte crossbar in two pipeline stages (lane select, then a shift of the span
into 16 bytes). The cut limits each window to its segment: the valid length
is the smaller of the descriptor's length and the bytes left in the segment,
and the cut flag is set when bytes remain owed. Each matcher slot has a credit
counter, and a window is sent only on a slot with a credit. A lane's later
windows wait while an earlier one waits for a credit, so a flow's windows
leave in stream order (review S6).

A full staging memory or descriptor queue stalls its lane, which stalls its
ingress FIFO, which lowers ``ing{k}_ready``.

Memories and context layout
===========================

Every macro is single-port and is used only through its wrapper in ``rtl/``.
The kit's views are typical only, so their timing carries a 10% derate and
figures that rest on them are estimates.

=================  ==================  ======  ================================================
Wrapper            Macro               Count   Use
=================  ==================  ======  ================================================
pfd_sram_64x256    fakeram7_64x256     8       ingress FIFO, two per lane (top)
pfd_sram_64x256    fakeram7_64x256     8       staging memory, two per lane (extractor)
pfd_sram_256x128   fakeram_256x128     8       flow stacks, two per lane
pfd_sram_256x64    fakeram_256x64      4       flow contexts, one per lane
=================  ==================  ======  ================================================

A flow's state takes 293 bits in the three macros of its lane, at the flow
slot's address, and its valid bit lives in flops. The stack macros hold four
levels each, 29 bits a level (``remaining`` in the low 24 bits, ``owed``
above it).

===============  =========  ==================================================
Macro            Bits       Fields
===============  =========  ==================================================
context 256x64   [23:0]     program
                 [27:24]    depth
                 [59:28]    header
                 [60]       skip
                 [63:61]    unused
stack 0          [115:0]    levels 0 to 3, level ``i`` at [29i+28:29i]
stack 1          [115:0]    levels 4 to 7, level ``i`` at [29(i-4)+28:29(i-4)]
===============  =========  ==================================================

The 32 header bits hold either a TLS or HTTP/2 header (position in [3:0],
length bytes gathered in [27:4]) or a chunk size line (phase in [1:0], digit
count in [4:2], size in [28:5]).

The three macros need one read and one write of a flow's state per segment.
That is why a lane runs at half rate on back-to-back one-beat segments of
different flows (see Throughput). Banking would not help, because 256 flows of
320 bits fill the three macros.

Segments and beats
==================

A segment is a run of beats on one ingress stream, from a beat with
``first`` to a beat with ``last`` (a one-beat segment has both). Byte ``i``
of a beat is ``data[8i+7:8i]`` and byte 0 comes first in the flow's byte
stream. Every beat but a segment's last carries 32 bytes. The last beat
carries ``bytes + 1`` bytes, and its bytes above that are ignored. A segment
is at most 64 beats (2,048 bytes) long. The sideband ``handle``, ``open`` and
``program`` is read on the first beat only.

The flow handle is 16 bits. Bits [1:0] select the lane and bits [9:2] the
flow slot within the lane, so each lane holds 256 flows. Bits [15:10] are
carried into the descriptors and are not otherwise used.

A segment with ``open`` set starts a new flow in its slot. Its ``program``
holds up to eight 3-bit encoding codes, outermost first (level 0 in bits
[2:0], level 7 in bits [23:21]). The program ends at the first code that is
not 1, 2 or 3.

====  =====================  =========================================================
Code  Encoding               Unit header
====  =====================  =========================================================
0     end of program
1     HTTP/1.1 chunked body  size line: hex digits, optional extension, CR LF
2     HTTP/2 frames          9 bytes: 24-bit length (big-endian), type, flags, stream id
3     TLS records            5 bytes: type, version (2 bytes), 16-bit length (big-endian)
4-7   reserved               taken as the end of the program
====  =====================  =========================================================

Decoding
========

The decoder is defined byte by byte. The hardware processes a whole beat a
cycle, but its results must equal the byte-serial definition below, which is
also what the reference model (``model/pfd_model.py``) implements.

Flow state
----------

Each flow slot holds a context.

=============  ======  =================================================================
Field          Bits    Meaning
=============  ======  =================================================================
valid          1       the slot has seen a segment with ``open`` since the last core reset
program        24      the encoding program
depth          4       number of open units, 0 to 8
remaining[i]   24      bytes left in the open unit of level ``i``
owed[i]        5       bytes of that unit's window still to pass, 0 to 16
header         32      progress of the header being read at level ``depth``
skip           1       bytes are passed over until the unit of level ``depth - 1`` ends
=============  ======  =================================================================

The header state of a TLS or HTTP/2 header is the byte position (0 to 8)
and the length bytes gathered so far. The header state of a chunk size line
is its parser phase (``LEAD``, ``SIZE``, ``EXT``, ``CR``), the number of size
digits seen and the size gathered so far.

Processing one byte
-------------------

For every byte of a segment, in order:

1. Every open level ``i`` counts the byte: ``remaining[i]`` decreases by one,
   and ``owed[i]`` by one if it is not zero.
2. If ``skip`` is set, or ``depth`` equals the program length, the byte is
   payload and nothing more happens in this step.
3. Otherwise the byte belongs to a header of encoding ``program[depth]``. When
   the header completes with length ``L``:

   * If ``depth > 0`` and ``L`` is larger than ``remaining[depth-1]``, the
     length error is counted and ``L`` is cut to ``remaining[depth-1]``.
   * If ``L`` is zero, no unit opens, and the next byte starts a new header
     at the same level.
   * Otherwise a unit opens at level ``depth``: ``remaining[depth] = L``,
     ``owed[depth] = min(16, L)`` if extraction is enabled for the encoding
     (``cfg_extract[code]``), else 0, and ``depth`` increases by one. When
     extraction is enabled, a window starts at the next byte.

4. Then, while ``depth > 0`` and ``remaining[depth-1]`` is zero, the level is
   closed and ``depth`` decreases. A header in progress at a closed level is
   abandoned and counted as a length error, and ``skip`` is cleared. Levels
   that end on the same byte close together. Because an inner length is cut
   to its enclosing level, the levels with zero remaining are always the
   innermost ones.

A chunk size line is parsed as follows. In ``LEAD``, CR and LF bytes are
passed over (they end the previous chunk's data) and a hex digit starts
``SIZE``. In ``SIZE``, a hex digit is added to the size, a semicolon starts
``EXT`` and CR goes to ``CR``. In ``EXT`` any byte but CR is passed over. In
``CR`` an LF completes the line with the gathered size. Any other byte is a
malformed line. A seventh size digit is an overflow. A chunk of size 0 opens
no unit, so the next line is read at the same level; trailers after the last
chunk are therefore read as malformed size lines.

After a malformed line or an overflow, the error is counted, the header state
is cleared and ``skip`` is set. At level 0 the skip ends with the segment.

Segment boundaries
------------------

A header that is not complete at a segment's end continues on the flow's
next segment from the saved header state, so a header may be split at any
byte (review R7; a chunk extension of any length is held as the ``EXT``
phase, not as a byte position).

A window is the first ``min(16, L)`` bytes of a unit's payload. A window that
is cut short by a segment's end leaves ``owed[i]`` bytes. On the flow's next
segment, before any new window, the lane emits one continuation descriptor
at offset 0 for every level with ``owed[i]`` not zero, outermost level first.
A continuation is itself cut if the segment is shorter, and the rest is owed
again. A window whose payload starts exactly at a segment's end is carried
whole as a continuation.

A segment of a flow slot whose context is not valid, and without ``open``, is
dropped: its beats are discarded, no window is cut and the drop counter of
the lane counts it.

Corner cases
------------

The rules above leave a few cases open. They are settled as follows, and the
reference model follows them.

* A header is in progress when a TLS or HTTP/2 header has taken at least one
  byte, or a chunk size line is past ``LEAD``. CR and LF bytes passed over in
  ``LEAD`` end the previous chunk and are not a header, so a level that
  closes just after a chunk's closing CR LF counts no error.
* Every size digit counts towards the limit of six, leading zeros too, so
  ``0000001`` is an overflow. An overflow is counted as an overflow only,
  not as a malformed line.
* A header that completes with ``L`` above zero when its enclosing level has
  no bytes left is a length error and opens no unit.
* ``owed[i]`` ranges from 0 to 16. It is 16 when a window's payload starts
  exactly at a segment's end, and the whole window then comes as a
  continuation.
* A segment with ``open`` discards whatever the slot's previous flow still
  owed. The program of a segment without ``open`` is ignored.
* Bits [15:10] of the handle do not select a context. Two handles that differ
  only there share one flow slot, and each window carries the handle of its
  own segment.
* The segment counter counts the segments that are decoded, those with
  ``open`` included. A dropped segment counts only as a drop.

Windows and descriptors
-----------------------

Each window leaves on one of the four matcher slots as 16 bytes on
``mat{j}_window`` and a 48-bit descriptor on ``mat{j}_desc``. Window byte
``i`` is ``window[8i+7:8i]``, and bytes beyond the window's length are zero.

=========  ============  ===================================================================
Bits       Field         Meaning
=========  ============  ===================================================================
[15:0]     handle        flow handle of the segment
[26:16]    offset        byte offset of the window's first byte within its segment
[31:27]    length        window bytes that are valid, 1 to 16
[34:32]    encoding      encoding code of the unit
[37:35]    level         stack level of the unit, 0 to 7
[38]       continuation  the window completes bytes owed from an earlier segment
[39]       cut           the window ends at the segment's end with bytes still owed
[41:40]    lane          lane of the flow (handle bits [1:0])
[47:42]    sequence      count of windows the lane has sent since reset, modulo 64
=========  ============  ===================================================================

A flow's windows leave in stream order: by segment, then offset, then level.
Windows that leave in one cycle come from different lanes, and so from
different flows.

An example
----------

Take a flow with handle 0x0015 (lane 1, slot 5), the program TLS then HTTP/2
(``program`` = 0x13) and ``cfg_extract`` = 0x0E. Its byte stream is a TLS
record of 48 bytes holding an HTTP/2 frame of 30 bytes and an empty HTTP/2
frame, then a TLS record of 20 bytes holding an HTTP/2 frame of 11 bytes. It
arrives in three segments of 24, 46 and 8 bytes.

In the first segment, bytes 0 to 4 are the TLS header. Level 0 opens with 48
bytes and its window starts at byte 5. Bytes 5 to 13 are the HTTP/2 header,
level 1 opens with 30 bytes and its window starts at byte 14, but only 10
bytes are left in the segment, so that window is cut and 6 bytes stay owed.

In the second segment the lane first sends the continuation of level 1 (6
bytes at offset 0). The frame ends at byte 19. Bytes 20 to 28 are an HTTP/2
header of length 0, which opens nothing, and the TLS record ends on the same
byte, so level 0 closes too. Bytes 29 to 33 are the next TLS header, and both
new windows are cut by the segment's end. The third segment starts with two
continuations, outermost first.

=======  ======  ======  ========  =====  =====  ===  ===================
Segment  Offset  Length  Encoding  Level  Cont.  Cut  Descriptor
=======  ======  ======  ========  =====  =====  ===  ===================
0        5       16      TLS       0      0      0    0x0103_8005_0015
0        14      10      HTTP/2    1      0      1    0x018a_500e_0015
1        0       6       HTTP/2    1      1      0    0x014a_3000_0015
1        34      12      TLS       0      0      1    0x0183_6022_0015
1        43      3       HTTP/2    1      0      1    0x018a_182b_0015
2        0       4       TLS       0      1      0    0x0143_2000_0015
2        0       8       HTTP/2    1      1      0    0x014a_4000_0015
=======  ======  ======  ========  =====  =====  ===  ===================

The descriptors are shown with the sequence field at 0. The lane sends the
window at offset 34 of the second segment with beat 1, as offset 2 and length
16, and the extractor cuts it to 12.

Throughput
==========

A lane takes one 32-byte beat a cycle, which is 204.8 Gb/s at 800 MHz. It
keeps that rate while all of the following hold:

* Units are at least ``32/HEADER_SLOTS`` bytes long at every level (32
  bytes with ``HEADER_SLOTS`` = 1), wherever their headers start.
* Segments average at least two beats. A segment needs one read and one write
  of its flow's state in single-port macros, so back-to-back one-beat
  segments of different flows need two accesses a beat and run at half rate,
  102.4 Gb/s (review R9).
* Enabled fields average at most one window a lane beat. The extractor cuts
  four windows a cycle for four lanes, and its staging memory (128 beats a
  lane) and descriptor queue (16 entries a lane) absorb bursts above that.
* A beat's descriptors fit the lane's ``HEADER_SLOTS + 1`` descriptor slots.
  A first beat that also carries continuations for several levels is held
  for extra cycles until all its descriptors have left (review S1).
* Each lane is fed by one stream at a time. Streams that share a lane share
  its beat a cycle.
* The matchers return credits as fast as windows arrive.

The workload run holds every lane to these conditions at full input rate,
and at the edge of each, with every unit at level 0. Each stream feeds its
own lane with no idle cycle. Flows alternate between TLS and HTTP/2, both
extracted (``EXTRACT`` = 0x0C). Every unit is exactly ``32/HEADER_SLOTS``
bytes with its header (32 bytes: 5 + 27 for TLS, 9 + 23 for HTTP/2), so
every beat holds one unit boundary and one window, which is the most the
extractor takes from a lane. TLS segments are 2, 3 or 5 beats long and
HTTP/2 segments 2, 3, 5 or 45 beats. The case has 3,061 beats in 453
segments and gives 3,061 windows.

The ``owed_rate``, ``owed_levels`` and ``held_rate`` cases keep the same
conditions, and the bench fails them if a stream takes any beat later than
it is offered. In ``held_rate`` the headers sit at byte 16 of a word's upper
beat and at byte 20 of the next word's lower beat (units of 36 and 92
bytes). Each span then holds two windows, one from the held beat and one
from the lower beat, and both must leave before the next word is read in.

The ``aligned_rate`` case starts the headers at every byte of a beat. Each
lane has one flow for each encoding and each start ``d`` congruent to the
lane number modulo 4. A flow's first unit is 32 + ``d`` bytes and every later
unit 32 bytes, so from the second beat on each header starts at byte ``d``.
HTTP/2 headers with ``d`` of 24 or more and TLS headers with ``d`` of 28 or
more run into the next beat. Segments are four beats long, except where the
windows cross beat boundaries. There a segment ends with its fourth unit, so
that no segment end cuts a window and a lane never carries more than one
window a beat. A flow has 80 beats, enough for a lane that falls behind to
fill the buffers ahead of it, and follows 120 idle cycles that empty them.
``aligned_plain`` repeats the case with ``EXTRACT`` = 0. The bench fails both
cases if a stream waits for ready, and prints the flows that waited.

The ``aligned_chunked`` case does the same for chunk size lines. Every chunk
is 32 bytes with its size line and closing CR LF, and a flow's first chunk is
32 + ``d`` bytes, so the later size lines start at byte ``d``. Each lane has
four flows for each ``d`` congruent to the lane number modulo 4: chunks at
level 0 with short size lines (two digits, 4 bytes) and with long ones (three
digits and a 6-byte extension, 12 bytes), chunks inside HTTP/2 frames with
long lines, and chunks inside TLS records with short lines. A short line runs
into the next beat for ``d`` of 29 or more and a long one for ``d`` of 21 or
more. For ``d`` of 0 and 1 the previous chunk's CR LF starts in the beat
before the line. Flows at level 0 are cut into segments as in ``aligned_rate``.
A nested flow starts with a segment that holds only its first header. Each
later segment is one record of 20 beats, and it ends with the next record's
header, which fills the end of its beat. The last chunk of a record starts a
beat early, so no beat holds both a record header and a size line. Only chunks
are extracted (``EXTRACT`` = 0x02), and ``aligned_chunked_plain`` repeats the
case with ``EXTRACT`` = 0 and each lane taking its neighbour's values of ``d``
(congruent to the lane number plus one), so that every lane meets half of the
size line starts over the two cases. The bench checks and reports both cases
as it does ``aligned_rate``. Every chunk in these cases is 32 bytes, so none
opens and closes in one beat. The ``rate_lines`` case covers that.

The ``nested_frames``, ``nested_records`` and ``nested_chunks`` cases take
the first condition to two levels. Stream ``k`` feeds lane ``k`` with one
flow of 4,096 beats and no idle cycle, nothing is extracted, and the
matchers return credits at once. Each outer unit carries sixteen inner units
of 32 bytes:

==================  ============  ==================================================
Case                Program       Units
==================  ============  ==================================================
``nested_frames``   0x13          HTTP/2 frames (9 + 23) in TLS records of 517 bytes
``nested_records``  0x1A          TLS records (5 + 27) in HTTP/2 frames of 521 bytes
``nested_chunks``   0x0B          chunks (size line ``1a`` CR LF, 26 bytes, CR LF)
                                  in TLS records of 517 bytes
==================  ============  ==================================================

The flow of stream ``k`` opens with an outer unit that holds ``k`` empty
inner units (frames or records of length 0, or size lines ``0`` CR LF),
which sets where the later headers fall in a beat. Each later outer unit
is 5 or 9 bytes longer than 16 beats, and segments of 256 to 2,048 bytes
start their beats afresh, so the headers move on from there. Every unit is
at least 32 bytes, so no stream may wait for ready. The bench prints each
stream's waits and rate and fails the case on any wait.

The lane misses this condition for nested units (review C2), so the three
cases are listed misses and run outside the twelve runs (see *Cases and
runs*).

Latency
=======

Latency is counted from a segment's first beat at the west pins to its first
window at the east pins, without contention. The count runs from the edge
that takes the first beat to the edge at which ``mat{j}_valid`` is first
sampled 1. The count below is the plan's and must be recounted from the RTL.
The latency run measures it, and the limit is 20 cycles. The limit holds for
a window that lies wholly in a segment's first beat even when the next beat
comes much later, so the run also holds back the second beat of some segments
by 60 cycles.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
Ingress skid register                                           1
Switch into the FIFO gather register, wait for the pair         2
FIFO write, FIFO read, read register                            3
Lane input, scanner A, scanner B, state loop, output register   5
Extractor input register, wait for the pair                     2
Staging write, staging read, read register                      3
Crossbar (two stages) and output register                       3
Total                                                           19
==============================================================  ======

Writes follow the data rather than a fixed phase, so no slot wait is added. A
fixed write phase would add a cycle in each memory and give 21 (review R14).

A first beat that the loop holds for extra cycles is sent on in the first of
them (see Partition ports). A window whose header the loop takes in that
cycle therefore leaves with the beat, and the lane's five cycles do not
depend on the headers behind it. For example, a first beat with one TLS
record of two bytes and five empty records behind it gives its window as
early as a beat with the record alone.

Headers in front of the first window still cost the loop a cycle each at
``HEADER_SLOTS`` = 1, except that a run of empty units at one level costs
one (see Lane). The descriptor of a window whose header the loop takes in
its first four cycles follows the beat by at most three cycles, which the
extractor's staging write and read take up, so the window leaves after 18
cycles. Each later cycle adds one, and the limit holds while the loop takes
the window's header within six cycles. Nine empty size lines in front of a
chunk take two cycles, and an empty HTTP/2 frame followed by a frame that
opens with empty size lines in front of its chunk takes four.

The limit is missed when the first window lies so deep that the headers
which open its enclosing levels, with any runs of empty units between
them, take the loop more than six cycles. Only size lines are short enough
for that in one beat: four levels of chunks, each behind an empty size line,
give 23 cycles, and seven levels of chunks alone give 22. Test
``front_levels`` measures this and is a listed miss.

Clocks, modes and resets
========================

``core_clk`` has a period of 1.25 ns and ``axi_clk`` of 2.5 ns. Both enter at
the south edge. ``axi_clk`` is divided by two from ``core_clk`` in the chip's
clock generator, with its rising edges on every other rising edge of
``core_clk``. The constraints define both clocks from time zero and time the
paths between them as synchronous. Only the top has ``axi_clk``, and the
partitions have ``core_clk`` alone.

======  ================================  ===========  =============  ==================
Mode    Clock periods                     ``scan_en``  ``test_mode``  Checked
======  ================================  ===========  =============  ==================
func    core_clk 1.25 ns, axi_clk 2.5 ns  0            0              setup SS, hold FF
shift   both clock ports 10 ns            1            1              setup SS, hold FF
======  ================================  ===========  =============  ==================

In ``shift`` every chain shifts. SS is 0.63 V and 100 C. Clock uncertainty is
38 ps for setup and 8 ps for hold, with 5% OCV.

Each reset input passes a two-flop synchronizer (``pfd_sync``) and one more
register in its own clock domain, for assertion as well as release. The ready
outputs of the domain are forced low from the second stage, and the logic is
reset from the third register, so no port accepts a transfer while the logic
behind it is in reset (reviews R4 and S3). In the core domain the third
register holds the reset for at least three cycles. A reset input sampled low
at a single edge therefore keeps the top's logic in reset until the
partitions have entered it, and no credit or beat from before the reset is
counted after it. Every flop takes the synchronized reset as
a synchronous input, because ASAP7 has no scan flop with an asynchronous
reset and a synchronous assertion lets all flops of a domain enter reset on
the same edge. The partitions receive the synchronized core reset one
register later, as a synchronous input, and register it once more at their
pin so that it has a whole cycle to reach their flops. Both partitions do
this, so the lanes and the extractor enter and leave reset on the same edge,
two cycles after the top's own logic. The FIFO credit counters stay in reset
until the partitions' reset is released as well. Wide data
registers have no reset.

A core reset alone resets all ``core_clk`` logic, the counters included. It
lowers the ingress ready outputs and ``mat_active``, zeroes the credit
counters and clears the valid bit of every flow slot. The register file keeps
its values. After the reset each ingress stream accepts and drops beats until
a beat with ``first``, and a segment of a slot that has not seen ``open``
since the reset is dropped and counted (review S2). Beats accepted
before the reset are lost with it.

An AXI reset alone returns the AXI slave and the register file (``EXTRACT``,
``IRQ_STATUS``, ``IRQ_ENABLE``) to their reset values and lowers ``irq``.
Traffic goes on, the counters keep counting, and the core side sees
``EXTRACT`` at its reset value once the reset has reached it.

The cycle-by-cycle behaviour of the ports around a reset is given in *PFD
interface*, section "Resets".

Partition ports
===============

Partitions are joined by registered links. Every link from a sender to a
receiver runs on credits: the sender holds a counter that is set to the
receiver's buffer depth in reset, spends one credit a transfer and gains one
for each ``credit`` pulse, so no beat is ever lost or repeated when a
receiver fills (review R2). The lane registers the extractor's two credit
inputs and ``cfg_extract`` at its pins before it uses them. A returned credit
therefore counts one cycle later, which only delays the next send, and a new
``EXTRACT`` value takes effect one core cycle later.

``pfd_lane`` (parameter ``HEADER_SLOTS``, default ``pfd_pkg::HEADER_SLOTS``):

=====================================  ======  =======================================================
Port                                   Dir     Meaning
=====================================  ======  =======================================================
``core_clk``                           in      core clock
``core_rst_n``                         in      synchronized core reset, active low, synchronous
``scan_en``, ``test_mode``             in      scan shift enable, test mode
``scan_in[21:0]``, ``scan_out[21:0]``  in/out  scan chains
``in_valid``                           in      a beat from the ingress FIFO
``in_data[255:0]``                     in      beat bytes
``in_bytes[4:0]``                      in      valid bytes minus one, on a last beat
``in_first``, ``in_last``              in      segment boundaries
``in_handle[15:0]``                    in      flow handle, on every beat
``in_open``                            in      start of a new flow (first beat)
``in_program[23:0]``                   in      encoding program (first beat with ``open``)
``in_credit``                          out     one input buffer entry freed (8 credits)
``out_valid``                          out     a beat to the extractor
``out_data[255:0]``                    out     beat bytes
``out_bytes[4:0]``                     out     valid bytes minus one, on a last beat
``out_first``, ``out_last``            out     segment boundaries
``out_handle[15:0]``                   out     flow handle, on every beat
``out_desc_valid[HS:0]``               out     descriptor slots of the beat (slot ``HS`` for a window that starts at byte 0)
``out_desc[16*HS+11:0]``               out     descriptor slots: ``HS`` header slots, then the continuation slot
``out_credit``                         in      room for one more beat in staging (64 credits)
``out_desc_credit``                    in      one descriptor queue entry freed (16 credits)
``cfg_extract[7:0]``                   in      extraction enable for each encoding code
``stat_segment``                       out     a segment was decoded (pulse)
``stat_drop``                          out     a segment was dropped (pulse)
``stat_err_chunk[EB-1:0]``             out     malformed chunk size lines this cycle
``stat_err_length[EB-1:0]``            out     length errors this cycle
``stat_err_overflow[EB-1:0]``          out     chunk size overflows this cycle
=====================================  ======  =======================================================

``HS`` is ``HEADER_SLOTS``, and ``EB`` is ceil(log2(``HEADER_SLOTS`` + 2)), 2 bits at 1 and 2
and 3 bits at 3, since a cycle can count an error in every header slot and a
cut settled from the cycle before. Inside the lane a descriptor slot has 17 bits:
the window's byte offset within the beat (bits [4:0]), its length before any
cut at the segment's end (bits [9:5], 1 to 16), the encoding (bits [12:10]),
the level (bits [15:13]) and the continuation flag (bit 16). A header slot
never carries a continuation, and the continuation slot's window always
starts at byte 0, so the port leaves those bits out. Each header slot sends
bits [15:0] (16 bits), and the continuation slot sends bits [16:5] (12 bits)
above them. The extractor restores the missing bits as zero. A descriptor travels with
the beat in which its window starts. A beat that the loop holds for extra
cycles is sent in the first of them, with that cycle's descriptors, and the
descriptors of its later cycles go out in cycles without ``out_valid`` and
belong to the beat sent last. A descriptor therefore never reaches the
extractor before its beat. Every cycle in which the loop runs, a held beat's
later cycles included, needs one beat credit and ``HEADER_SLOTS + 1``
descriptor credits, enough for the descriptors of any cycle, so the loop need
not count them before it runs. In stream order, slot ``HS`` comes first within
a cycle, then header slots 0 to ``HS-1``, and the cycles of a held beat follow
in turn.

For example, at ``HEADER_SLOTS`` = 1 a one-beat segment that holds a TLS
record of two bytes and then three records of one byte takes the loop four
cycles. The beat leaves in the first, with the window of the two-byte record,
so the extractor can cut that window at once. The three later cycles send no
beat, and each sends the descriptor of one record's window.

``pfd_extractor`` has, for each lane ``k``, the ports ``ln{k}_valid``,
``ln{k}_data``, ``ln{k}_bytes``, ``ln{k}_first``, ``ln{k}_last``,
``ln{k}_handle``, ``ln{k}_desc_valid`` and ``ln{k}_desc`` (the lane's
``out_`` ports), and ``ln{k}_credit`` and ``ln{k}_desc_credit`` (outputs). Its
matcher side is the cluster's: ``mat{j}_valid``, ``mat{j}_window[127:0]``,
``mat{j}_desc[47:0]``, ``mat{j}_credit`` and ``mat_active``. It has
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[25:0]``
and ``scan_out[25:0]``.

Port budgets
------------

The constraints of a partition keep 25% of the period (0.3125 ns) on its own
side of every port, with a register at or near the pin. Its input and output
delays are therefore 0.9375 ns at its pins, and the top owns the rest for its
wires. On a link between two partitions the top has

  1.25 - 2 x 0.3125 - 0.038 = 0.587 ns

for the wire. The longest such wires run from lane 0's east edge (x = 115.2
um) to the extractor's west edge (x = 485.0 um), 370 um across. Lane 0 sends
from y = 7 to 190 um and the extractor takes its inputs in the same order at
y = 7 to 76 um, so a wire also runs up to 114 um down, and lane 0's links
come to 370 to 484 um. They run on M6 and M7 over the lanes, with repeaters
in the channels between the lanes, which are 120 um apart. The record *Top
link repeaters* gives how the flow buffers them.

The lane's status outputs (``stat_*``) are registered twice. The loop's error
counts settle at the end of its cycle, so the registers that take them are
placed beside the loop, up to about 240 um from the north pins, and the wire
from there does not fit in the lane's 0.3125 ns. The second register has only
a wire at its input, with a whole cycle for it, and can be placed towards the
pins. Each status pulse therefore reaches the top's counters one cycle later,
which changes no count.

The cluster's own ports leave these margins between pin and flop:

==================  =================================  ============
Interface           Derivation                         Margin (ns)
==================  =================================  ============
Ingress input       1.25 - 0.56 - 0.038                0.652
Ingress ready       1.25 - 0.56 - 0.038                0.652
Matcher link out    1.25 - 0.815 - 0.038               0.397
Matcher link in     1.25 - 0.815 - 0.038               0.397
AXI4-Lite, irq      2.5 - 1.25 - 0.038 (axi_clk)       1.212
==================  =================================  ============

The matcher outputs come from the extractor's output registers, which sit in
its east column against the die's east edge. The extractor spends 0.3125 ns of
the 0.397 ns at its pins, and the remaining 0.085 ns covers the 5 um between
its east edge and the die's. The ingress skid buffers are meant for the
west end of the top region, which starts at y = 248.3 um. The pins beside
lane 0 lie from y = 60 um up, so their wires run up to 188 um over lane 0
before they reach a skid buffer. Nothing holds the skids there yet. The
placer spreads each skid's registers from x = 2 to 259 um, towards their
clock gates and the distributor in the gap east of the first FIFO pair, and
their wide subtrees come late, which costs the ingress inputs hold buffers
(record *Top skid inputs at the tree and global route*).

Floorplan
=========

The die is a rectangle about twice as wide as tall, with the lanes in a row
along the south edge and data flowing west to east. The first cut below uses
estimated cell areas after scan, clock tree and repair (0.14 um2 a cell in the
lanes, more in the register-heavy extractor). The flow redoes it from every
synthesis (see Outlines from synthesis).

===========  ==============  ==========================================================
Region       Size (um)       Place
===========  ==============  ==========================================================
Die          550 x 270       origin at the south-west corner
Lane k       87.5 x 151      x = 5 + 97.5k, y = 5 (channels of 10 um between lanes)
Extractor    150 x 260       x = 395, y = 5, full height of the east side
Top region   380 x 99        x = 5 to 385, y = 166 to 265, above the lanes
===========  ==============  ==========================================================

The sizes add up across and along the die: 5 + 4 x 87.5 + 3 x 10 + 10 + 150
+ 5 = 550 um, and 5 + 151 + 10 + 99 + 5 = 270 um. Channels are 10 um, within
the 12 um limit, and hold the top's repeaters.

Utilization is standard cells, taps and macros over the core, as sign-off
computes it for one block.

==================  ============================================================  ===========
Level               Derivation                                                    Utilization
==================  ============================================================  ===========
Lane                (21,000 x 0.14 x 1.15 + 2 x 1,404.5 + 702.2) / (87.5 x 151)   52.2%
Extractor           (3,940 x 1.15 + 8 x 1,556.1) / (150 x 260)                     43.5%
Extractor, rev. 2   44 x 260 / 249.2                                               45.9%
==================  ============================================================  ===========

The macro areas are those of the kit's views: fakeram_256x128 is 16.72 x 84
um, fakeram_256x64 16.72 x 42 um and fakeram7_64x256 33.25 x 46.8 um. The
extractor holds at least 7,000 flops of its own (input, gather, read, held
beat, crossbar and output registers), so its cells are taken at 3,940 um2
rather than at the lane's density (review R11). The second revision is
checked against the 44% target scaled by the lost height, which stays below
the 48% limit and below the 47% we aim for. The same count puts the top above
5,500 flops. The top's utilization comes from its placement run.

The extractor runs the full height of the east side because the strip comes
out of it. A band of the extractor along the north edge would have to be at
least 48% of the die's height to stay under the limit after the strip.

Outlines from synthesis
-----------------------

``flow/floorplan/derive.py`` redoes the outlines from each level's synthesized
area before every floorplan, with the same formula as the first cut:
``core = (cells x 1.15 + macros) / utilization``, where ``cells`` is the
standard-cell area of the synthesis report without the macros. The first
synthesis gave the lane 2.3 times its planned area, so at the first cut's
width of 87.5 um it grew to 262 um tall and the die to about 530 x 390 um.
The lane has been 110 um wide since then, which keeps the die about twice as
wide as tall and still leaves room for a FIFO pair (86.5 um) above each lane.

The table gives the outlines that the flow derived in run *eleventh route*,
from the synthesis of RTL 3b678af. The RTL with the mends (*PFD design review*,
"Changes after the first layout") synthesizes to a larger lane (9,028.7 um2 of standard
cells at 97d4d94, which the flow derives 250.02 um tall), so the next pass
redraws every outline, and the table will follow it. Each partition has a core margin of 1.08 um on every side, and
sizes are rounded up to whole sites (0.054 um) and rows (0.27 um).

===========  ==================  ================================================================
Region       Size (um)           Derivation
===========  ==================  ================================================================
Lane         110.00 x 233.28     (8,209.8 x 1.15 + 3,511.2) / 0.52 = 24,909 um2 of core,
                                 107.84 um wide and so 231.12 um tall
Extractor    137.65 x 342.09     full height, 339.93 um of core; (6,790.9 x 1.15 + 12,448.8) /
                                 (0.44 x 339.93) = 135.44, taken as 135.49 um of core width
Die          627.64 x 352.35     5 + 4 x 109.998 + 4 x 10 + 137.646 + 5 = 627.64 across;
                                 5 + 233.28 + 10 + 99 + 5 = 352.28 up, rounded to rows
===========  ==================  ================================================================

The die's height is set by the lanes and the top region, since the
extractor's column needs only 342.09 + 10 = 352.09 um. The extractor's core
is the die's height less two 5 um edges and its core margins, rounded down
to rows. Its width is the larger of the widths for 44% at base and for 47%
after the strip (132.28 um), so the 44% set it in that run. The flow now
takes the second width at the routed size, the need times 1.075, because
the routed extractor held 47.3% on an outline derived for 44.0% in run
*twelfth route*. With the figures of the table that width is 142.2 um, so
the second revision sets the extractor's width from the next pass on. The lanes stand at x =
5.18, 124.99, 244.80 and 365.18 um and the extractor at x = 484.99 um, all
at y = 4.99 um on the top's track grid, which leaves channels of 9.8 to 10.4
um. The top region runs from x = 5 to 474.99 um and from y = 248.27 to 347.35
um (470.0 x 99.1 um).

The extractor is at 44.0% at base and 45.9% once the second revision's
14.09 um strip (4% of 352.35 um) is taken off its north edge. Both figures
rest on the synthesized area with the 1.15 allowance (see Second revision).

Placement
---------

Each lane's ingress FIFO pair is placed directly above its lane in the top
region, the two macros mirrored so that their pins face a shared logic column
(33.25 + 20 + 33.25 = 86.5 um, within a lane's width). The column holds the
hold buffers and beat selects at the macro pins. The gather and read
registers sit beside the pair, outside the column, to keep its density down
(review R13). The distributor is at the west end of the top region, and the
AXI register file in its north-west corner under the north pins.

In each lane the two stack SRAMs (16.72 x 84 um) stand in one column on the
west edge, from y = 1.1 to 170.4 um, mirrored so that their pins face east
into the logic. The context SRAM (16.72 x 42 um) stands in the north-east
corner in R0 (x = 92.18, y = 190.08 um), its pins facing west. The corner
was chosen when the lane's core was 203 um tall, which could not hold the
three SRAMs in one column (210 um). The core is now 231.12 um tall, so one
column would fit with about 18 um to spare, but the flow keeps the corner,
in which the lane has been routed. A first placement put the two stacks side
by side, and the first one's pins then faced a 14 um channel that the second
closed. With M5 as the lane's top layer no wire crosses an SRAM
horizontally, so global route could not clear that channel (see the runs).
The lane's east pins stay below the context SRAM (up to y = 185.08 um).

Lanes take their beats on the north edge and send beats and descriptors from
the east edge. The top routes them east on M6 and M7 over the lanes into the
extractor's west edge. In the extractor the four staging pairs (86.5 x 46.8
um each) stand in the west part at x = 15.1 to 101.7 um, one above another
and 45.9 um apart, each beside its lane's input pins. The crossbar and the
window output registers fill the 35 um east column. Macros keep R0 or MY in every
level, because their pins are on M4 along one edge.

Pins
----

============  ============  ======  ==============================  ====================================
Edge          Interface     Pins    Band (um)                       Layers
============  ============  ======  ==============================  ====================================
West          ingress       1,224   y = 60 to 333.26                M6 alone up to y = 243.27, beside
                                                                    lane 0, then M4 and M6
East          matcher link  713     y = 6.99 to 327.99              M4 and M6
North         AXI4-Lite     107     x = 5 to 474.99, the top        M5 and M7
                                    region's width
South         clocks, test  270     x = 5 to 622.64                 M5 and M7
============  ============  ======  ==============================  ====================================

The table gives the bands that the top's floorplan places. A band's pins go
out in the order of its name patterns and then by name, spread evenly over
each segment, and a segment with two layers takes twice the share of one
with a single layer and alternates between them. Each ingress stream has 306 pins
and each matcher slot 178, plus ``mat_active``. On the west edge 618 pins
sit on M6 between y = 60 and 243.27 um, one every 0.30 um, and 606 above
that, one every 0.30 um on each of M4 and M6. From y = 60 to 333.26 M6 has
about 4,270 tracks, and M4 about 1,870 from y = 243.27 up, so the pins fit
with room to spare (review R12). Lane 0 routes only up to M5, so the pins
beside it use M6. The east band holds one pin every 0.45 um, alternating
between M4 and M6. The south pins run in the order scan inputs, resets,
clocks, ``scan_en``, ``test_mode`` and scan outputs, one every 2.29 um
along the whole edge. Each partition's scan pins are on its own south edge.

The four ``mat*_valid`` pins sit together at the north end of the east band,
0.5 um apart, on the extractor and at the top alike. The top's window
counters read them too, west of the extractor, and the top has no horizontal
track over the extractor, so these nets go round it through the margin above
it. Global route looks for a detour only within a window around each wire's
bounding box, 15 gcells (8.6 um) wide at first and 5 to 10 gcells wider each
round. From the middle of the edge the nearer margin lay 100 to 140 um away,
beyond the window for 30 rounds or more. From the north end (y = 328 um) it
is 19 um away, since the extractor's north edge is at y = 347.08 um.

Second revision
---------------

The second revision gives up a full-width strip of 4% of the die's height H
along the north edge. For the outline derived above (H = 352.35 um) the strip
is 14.09 um and the die becomes 627.64 x 338.26 um. The lanes keep their
outlines and routed databases. The extractor and the top are placed and
routed again from the frozen netlist. The extractor loses the strip from its
north edge and becomes 137.65 x 328.00 um, from y = 4.99 to 332.99 um in the
die. The top region's north edge stays 5 um below the die's, so the region
shrinks from 470.0 x 99.1 um to 470.0 x 85.0 um (y = 248.27 to 333.26 um).
It still holds the FIFO pairs, which are 46.8 um tall and end at y = 300.34
um.

The extractor's utilization after the strip is (6,790.9 x 1.15 + 12,448.8)
/ (135.49 x 325.84) = 45.9%, from its synthesized area with the 1.15
allowance, against the 48% limit. The limit applies to the second
revision's routed extractor, which also carries its clock tree, hold
buffers and repair. The utilization script projected 49.3% from the fourth
route's routed extractor and 48.7% from the twelfth route's, each on a core
4% lower at the outline of its run. The flow therefore sizes the outline
for at most 47% at the routed size (need x 1.075, see Outlines from
synthesis), which gives 47.0% routed after the strip and 45.0% at base on
the twelfth route's synthesis.

West, south and east pins keep their positions and layers. North pins keep
their order and x offsets on the lowered edge. For the pins to stay put,
every west and east pin of the first revision already lies at y of at most
0.96 H - 5 um (333.26 um for H = 352.35 um), at least 5 um below the second
revision's edge. The highest are at y = 333.20 um on the west edge and
327.76 um on the east edge.

The base floorplans already keep cells and macros out of the strip. The top
has no rows above 0.96 H (y = 338.26 um), and the extractor none above its
own height less the strip (328.00 um, or y = 332.99 um in the die). The
staging SRAMs end at y = 331.01 um in the die. What the strip does hold at
base is the extractor's outline, which reaches y = 347.08 um, the north pins,
and the power grids of the top and the extractor, all of which the second
revision builds again.

Layers and power
================

Signals use M1 to M5 in the lanes, M1 to M6 in the extractor and M1 to M7 at
the top. M8 and M9 carry only power.

Each partition has its own grid: M1 and M2 followpins, M5 straps, and M6
straps in the extractor, with its power pins on its top layer. The top adds
M6 and M7 straps over the lanes, M7 straps over the extractor, and an M8/M9
mesh over the die. M9 straps are 25 um apart and M8 straps 12.5 um, since M8
carries no signals and the strip west of the first VSS bump column (x = 50
um) is fed sideways on it. The supply enters at the chip's power bumps, VDD
and VSS each on a 50 um grid, offset 25 um from each other, taken as points
on the M9 straps under a 16 um bump.

Static IR drop is limited to 3% of the supply for a rail. The drops of the
levels add, so the top is allowed 2% (12.6 mV) and each partition 1% (6.3
mV). The analysis counts 5 mW for every fakeram_256x128 and fakeram7_64x256
and 3 mW for every fakeram_256x64: 13 mW in a lane, 40 mW in the extractor
and 40 mW in the top's FIFOs. The drops themselves come from the runs.

At the top, the analysis takes a partition's whole current in at one node
for each supply pin, tied to the centre of every rectangle of that pin. A
lane's supply pins are M5 stripes of its full height, so its 46 mA enters on
their middle row and runs along up to 6.3 um of 0.12 um M5 to the nearest
M6 strap. That path sets the lanes' reading at the top, whatever the distance
to the bumps, as the run record on the top's IR drop shows.

Clock tree and scan
===================

The clock enters at the south edge. The partitions are built first, so their
insertion delay from the clock pin is known, and the top tree is balanced
against it so that every register of the cluster sees ``core_clk`` within
one skew budget. SRAM clock pins join the register tree of their own level.
``axi_clk`` has a small tree of its own in the north-west corner.

Clock gates are the kit's ICG cells behind ``pfd_clock_gate``, with the test
enable tied to ``scan_en``. The tree reaches a gate 200 to 250 ps before the
registers behind it, so a gate's enable must come from flops through a few
gates at most, never from an input pin or from the state loop's decision.
Where the load decision comes late, the register loads on an earlier condition
and a copy covers the late case (the lane's stages 2 and 3 with its held
beat), or the register takes data that is never read while it is not valid
(the lane's input buffer, the extractor's upper staging word, the top's skid
entries). Every level has full scan. Flops are swapped to scan flops (SDFH) by
a script on the database, and chains are stitched by location. The kit's SDFH
has only a QN output, so the chains invert, and a shift test must expect the
inversions. A chain holds at most about 500 flops, which sets the number of
chains from the flop counts. The top's and the extractor's counts in the table
are from the first synthesis, and their chain counts leave some room above
them. The lane's count is from its latest placement. Its 10,565 flops would
overrun 21 chains of 500, so the lane has 22 chains, of at most 481 flops at
global placement.

===============  ======  ===============  ==================  ================
Level            Chains  Capacity         Flops               Scan pins
===============  ======  ===============  ==================  ================
Top              22      11,000 flops     10,101              [21:0]
Lane k           22      11,000 flops     10,565              [22+22k+21:22+22k]
Extractor        26      13,000 flops     12,191              [135:110]
Cluster          136                                          136 in, 136 out
===============  ======  ===============  ==================  ================

At 100 MHz a full chain loads in 5 us.

Verification
============

The reference model (``model/pfd_model.py``) implements the decoding rules of
this document byte by byte, in plain Python with no outside package. It keeps
its flow contexts between calls, returns the windows and the counters of
every lane, and gives the lane's own descriptors before the extractor's cut
for the lane's author. ``model/gen_cases.py`` writes the testbench's cases
into ``tests/cases/`` with fixed seeds, so ``python3 model/gen_cases.py``
rebuilds them all identically.

The self-checking testbench drives ``pfd_cluster`` and checks every window,
descriptor, ready and credit against the cases and its own scoreboard. The
extractor is tested where it stands, inside the cluster. The lane is tested
there too, and alone at other values of ``HEADER_SLOTS`` (see *Lane
testbench*).

Case format
-----------

A case is a folder of four files read by ``$readmemh``, one hex word a line.
The first line of every file is a comment saying that ``model/gen_cases.py``
generated it.

===============  ===========  ================================================================
File             Line width   Contents
===============  ===========  ================================================================
``meta.hex``     8 digits     beats, expected windows, value for ``EXTRACT``, streams used
``beats.hex``    79 digits    one ingress beat a line, in the order the bench offers them
``windows.hex``  44 digits    one expected window a line: ``desc[47:0]`` then ``window[127:0]``
``counts.hex``   8 digits     SEGMENTS, DROPS, ERR_CHUNK, ERR_LENGTH, ERR_OVERFLOW for lanes
                              0 to 3 in turn, then the total number of windows
===============  ===========  ================================================================

A beat line holds 316 bits, from the most significant end:

============  =====  ===============================================================
Field         Bits   Meaning
============  =====  ===============================================================
zero          2
stream        2      ingress stream
idle          8      cycles the bench waits on that stream before offering the beat
first         1
last          1
open          1      set on the first beat of a segment with ``open`` only
bytes         5      valid bytes minus one (31 on every beat but a segment's last)
handle        16     on every beat of the segment
program       24     on the first beat only, zero elsewhere
data          256    byte 0 in bits [7:0]
============  =====  ===============================================================

Bytes above the valid count of a last beat hold nonzero filler, which the
design must ignore. Segments without ``open`` may carry a nonzero program,
which must be ignored too. The streams used are always 0 to N-1, and every
flow stays on one stream.

Expected windows are listed flow by flow, each flow in its stream order. The
bench matches windows per handle in order and ignores the order between
flows. The lane field of a descriptor is ``handle[1:0]`` and its sequence
field is written as 0. The bench checks the sequence on its own: per lane it
counts up by one for each window, modulo 64. A case has at most 16,384 beats
and 16,384 windows.

Cases and runs
--------------

The testbench has twelve runs. The first nine replay the case of the same
name, the reset runs replay ``reset_flows``, and the register run replays
``deep`` to make its counters count. Eight runs then pulse the core reset and
replay more cases: ``latency`` goes on with ``held_latency``,
``header_latency``, ``front_latency``, ``front_nested`` and ``front_closes``,
``deep`` with ``corners``, ``reach_edges``,
``edge_counts`` and ``edge_cuts``,
``cut_windows`` with ``owed_rate``, ``owed_levels`` and ``held_rate``,
``split_headers`` with ``size_lines``, ``nesting``, ``cut_lines``,
``aligned_rate``, ``aligned_plain``, ``aligned_chunked`` and
``aligned_chunked_plain``,
``contention`` with ``rotation``, ``slot_order``, ``staging_fill`` and
``lone_head``, ``span``
with ``rate_slow``, ``rate_stop``, ``rate_prelude``, ``rate_lines`` and
``rate_empty``, and
``core_reset`` with ``reset_edge`` and ``reset_fill``.

===============  ========================================================================
Run              What it drives
===============  ========================================================================
workload         four streams to four lanes at full rate (see Throughput), and
                 prints ``FIGURE lane_gbps``, the slowest lane's accepted bits per ns
latency          isolated one- to three-beat segments with 60 idle cycles before each, one
                 flow each, then 16 two-beat segments a lane whose second beat comes 60
                 cycles after the first, then first beats busy with headers (see below),
                 and prints ``FIGURE window_latency_cycles``, the largest, failing above 20
short            256 back-to-back one-beat segments of 16 flows on one stream and lane,
                 each one 32-byte TLS record, and prints their rate
same_flow        back-to-back segments of one flow of one, two and three beats, and one
                 flow around another on the same lane (A-B-A)
split_headers    TLS headers cut at positions 1 to 4, HTTP/2 at 1 to 8, chunk size lines
                 cut at every byte, extensions of up to 26 bytes, nested headers cut
cut_windows      windows cut at every offset from 0 to 16, three levels owing together,
                 continuations cut again by short segments
deep             eight levels with up to five owing at once, length errors, malformed
                 and overflowing chunk lines, abandoned headers, an empty program, a
                 reserved code, drops, a reopen
contention       four streams to one lane, with some traffic to another, and drops,
                 with credits withheld until the memories fill
span             windows starting at every offset of a staging word, idle cycles between
                 the beats of a segment, one-beat segments between long ones
core_reset       ``reset_flows`` with ``core_rst_n`` pulsed in mid-traffic with credits
                 outstanding, then an access in the first cycle after the reset
axi_reset        ``reset_flows`` with ``axi_rst_n`` pulsed in mid-traffic, then an access
registers        every register, unmapped addresses, byte strobes, and accesses that
                 meet on one register
===============  ========================================================================

The ``reset_edge`` case holds 18 tries of a core reset sampled low at a single
edge. In each try every stream starts a 63-beat segment (one 2,000-byte TLS
record of a new flow), and the bench resets the core once all four streams are
between beats 30 and 50 of it. Each stream then sends eight segments of twenty
6-byte TLS records, which hold its lane for several cycles a beat and fill the
lane's input buffer. Windows of the cut segments that have not left by the
reset are no longer owed, and every other window must arrive once and
unchanged. The counters are checked after every try, and the case's own
counters are those of one try. In the last 12 tries the matchers register
``mat_active``, so they see it fall one cycle late, and they return each
credit at a random later cycle (one chance in eight a cycle), so that credits
are often on their way at the reset. The random numbers come from the bench's
own generator, so every run is the same. The ``axi_reset`` run first pulses
``axi_rst_n`` low at a single edge with responses held on the pins. For that
pulse R3 is E4, and a write and a read of ``IRQ_ENABLE`` offered right after
E4 must be taken at R4 and see its reset value.

The ``reset_fill`` case holds the cluster's credit counts to their reset
values after a core reset in mid-traffic. Every stream sends 13 segments of
63 beats to its own lane, each one 2,000-byte TLS record of a new flow whose
window lies in the first beat. The matchers hold their credits from the
idle core reset that starts the case, so the first six segments fill every
buffer between the ingress and the extractor, and the bench counts the
beats that each stream has taken once none is taken for 400 cycles. Credits
then return, the buffers drain, and the streams start their seventh segment
together. With windows flowing and the extractor returning beat credits as
it stores and reads words, the bench resets the core at one edge 40 beats
into that segment and holds the matchers' credits again. The cluster drops
the rest of the cut segment, and the last six segments fill the buffers
once more. Each stream must take as many beats of them as of the first six
(331 on every stream in the ``core_reset`` run at the commit that adds the case): a beat
credit on its way at the reset that a lane keeps, or loses, shows as a beat
more or fewer. The windows of every segment but the cut one must arrive,
and the counters are those after the reset.

The three ``rate`` cases have the workload's shape: no idle cycles, five-beat
segments, one 32-byte unit at byte 0 of every beat, and TLS and HTTP/2 flows
in turn. After 200 cycles of traffic the matchers return credits in about 15%
of cycles for 600 cycles in ``rate_slow``, and none for 400 cycles in
``rate_stop``. In ``rate_prelude`` (``EXTRACT`` = 0x04) each stream first
sends 30 segments of twenty 6-byte TLS records, which give no window and hold
the lanes. Each of these phases lasts long enough for the cluster to fill up
and hold the streams back. Credits then return as fast as windows come, and
from 400 cycles later no stream may wait for ready in 500 cycles.

The ``rate_lines`` case checks, to the cycle, that a size line which cannot
end in its beat takes no slot there when it follows a chunk that opens and
closes in that beat. The case has the prelude of ``rate_prelude``, and then
each lane has one chunked flow for each close byte ``c`` from 4 to 31, with
``c`` in handle bits [14:10]. Only chunks are extracted (``EXTRACT`` = 0x02).
In every other beat of a flow a short chunk (16 bytes, or ``c`` + 2 bytes for
``c`` below 14) ends its data on byte ``c`` - 1. Its CR LF follows, and the next
size line starts at byte ``c`` + 2 with three digits and an extension that
make it end in the next beat (12 bytes, or 33 - ``c`` bytes for ``c`` below 21).
Every beat therefore holds one size line end and one window. For example,
with ``c`` = 24 the short chunk's line takes bytes 10 to 13 and its data bytes
14 to 23, and the 12-byte line behind it starts at byte 26. The flows of a
lane take turns in segments of eight beats, six segments each. The prelude
leaves the buffers full, so a single cycle that a lane loses on such a beat
makes its stream wait, and the run fails the case as it does
``rate_prelude``.

The ``rate_empty`` case holds runs of empty units to full rate. Each lane
has three flows each of HTTP/2 frames, TLS records and chunks at level 0
(handle bits [14:10] give the encoding), whose segments of two to ten beats
take turns with no idle cycle, and credits return at once. Every beat holds
exactly one unit boundary or one run of empty units. A run fills its beat to
the end and goes on at byte 0 of the next beat, or it stops where the header
of a unit with a real length starts and runs into the next beat (byte 27 for
HTTP/2, byte 30 for TLS). That unit fills the beat where its header ends, and
its data ends where the next run starts. The chunked flows hold beats of
empty size lines (``0``, ``00`` or ``000`` with CR LF), 32-byte chunks at byte
0, and beats that end in a size line of the next beat's chunk. Every few
segments a segment ends inside a run, and no empty header is cut at a beat
boundary. With all three
encodings extracted (``EXTRACT`` = 0x0E) the case gives about one window in
three beats, each within its beat. The bench fails the case if a stream takes
any beat later than it is offered.

The ``lone_head`` case makes the ingress FIFO write a lower half that has
waited a cycle for its macro, which needs a lone word at the head of the
FIFO while lane 0 is out of input credits. It has eight tries on stream 0,
every beat one 32-byte TLS record with its window (``EXTRACT`` = 0x08). Each
try offers two 40-beat segments with one idle cycle between beats and then a
40-beat segment without idle cycles, whose handle has bit 10 set. The
matchers hold their credits from the first beat of a try, so lane 0 stalls
during the slow segments. The first beat that finds the lane without credits
is then closed alone, and the beats behind it pair up. Credits return
``n`` cycles after the first beat of the continuous segment is taken in try
``n`` (0 to 7), so in some tries the lane's first read after the stall takes
the lone word in the cycle after a lower half was loaded. The FIFO never fills,
and the bench fails the case if a stream takes any beat later than it is
offered.

The ``held_latency`` and ``header_latency`` cases hold the latency limit
for first beats that the loop keeps for extra cycles. Every segment follows
60 idle cycles, and its first window lies wholly in its first beat, with up
to eight more headers behind it in that beat. In ``held_latency`` there are 17
two-beat segments whose first beat holds one to five TLS headers, one to
three HTTP/2 headers, or one to nine chunk size lines (a one-byte chunk,
empty lines and a chunk that runs to the end of the segment), and the second
beat comes 60 cycles later. In ``header_latency`` the first unit is a TLS
record or a chunk of two bytes (``ab``), followed by up to five empty TLS
records or by chunks of one byte (``1`` CR LF ``x`` CR LF), so that the first
beat holds one to six TLS headers or one to five size lines. Each shape comes
as a one-beat segment and as a two-beat segment whose second beat follows at
once, where the last unit runs to the segment's end. Handle bits [14:10] give
the number of headers, plus 8 for two beats and 16 for size lines. The run
prints the range of latencies for each shape and ``FIGURE
held_latency_cycles`` and ``FIGURE header_latency_cycles``, the largest of
each case.

The ``front_latency``, ``front_nested`` and ``front_closes`` cases hold the
limit for first beats with empty units in front of the first window, and
check the runs that the loop passes in one step. Every segment follows 60
idle cycles. ``front_latency`` has 30 segments whose first window (``ab``)
lies wholly in the first beat behind one to eight empty size lines (``0`` CR
LF), one to five empty TLS records or one or two empty HTTP/2 frames. Each
shape comes as a one-beat segment and as a two-beat segment whose second beat
follows at once. Handle bits [14:10] give the number of empty units, plus 16
for TLS records and 24 for HTTP/2 frames. In ``front_nested`` HTTP/2 frames
are not extracted (``EXTRACT`` = 0x0A), so the first window is that of a TLS
record or a chunk inside a frame. Its 44 segments hold up to three empty
records or six empty size lines at the frame's level, the same behind an
empty frame, frames that close inside a run of empty size lines (where a line
starts, after its digit, after its CR, and inside line ends passed over in
LEAD) or inside a run of empty TLS headers of zeros, nine empty size lines
(the most that fit in front of a two-byte chunk), and runs of lines with more
zeros, extensions (one holding an LF) and line ends in LEAD. Handle bits
[14:10] give the shape, and bit 15 is set for two beats. In ``front_closes``
(``EXTRACT`` = 0x0E) an outer unit closes at every byte of a run of empty
inner units that goes on past the close, for TLS in TLS, HTTP/2 in HTTP/2,
chunks in chunks, and chunks and TLS records in other encodings, and 96 more
segments of one to three levels are drawn at random from empty units, short
units, opening headers and stray bytes. A random segment whose first window
does not lie wholly in its first beat follows the one before at once, so it
is not measured. The run prints the range of latencies for each shape and
``FIGURE front_latency_cycles``, ``FIGURE front_nested_cycles`` and
``FIGURE front_closes_cycles``.

Four more tests of the cluster's bench are left out of the twelve runs,
because they miss a limit and a failing run would hide the run's other
failures. ``front_levels`` replays the case of the same name, four isolated
one-beat segments after 60 idle cycles each, whose TLS window of one byte
lies behind chunks open two, three or seven levels deep, with an empty unit
in front of every header or with none, and behind four levels of chunks with
an empty size line in front of each chunk's line (``EXTRACT`` = 0x08). The
test measures as the latency run does, prints the range of latencies for
each shape and ``FIGURE front_levels_cycles``, and fails above 20.

``nested_frames``, ``nested_records`` and ``nested_chunks`` replay their
cases (see Throughput). For each stream they print the beats, the cycles
from its first beat taken to its last, the cycles it waits for
``ing{k}_ready`` and its rate, and then ``FIGURE nested_waits``, the most
waits of any stream, and ``FIGURE nested_gbps``, the slowest rate. They fail
when any stream waits.

``scripts/known_misses.py`` builds the bench in Verilator, and the lane
bench at each ``HEADER_SLOTS`` that a lane case ``lane_nestedN_*`` needs
(see *Lane testbench*). It runs these tests and every test with a row
``bench/TEST`` in ``signoff/pending``. The first number of a row is the
listed figure, and the test's first ``FIGURE`` line must not exceed it. The
script fails when a test fails without a row, when a listed test passes,
when it gives no figure or one above its row's, or when a test cannot be
built or run. CI runs the script.

``scripts/bench_faults.py`` holds the bench to faults that it must catch.
Each entry of ``tests/cases/faults/faults.json`` names a text in one RTL
file, the text that replaces it, a bench test and a part of the error line
that the test must print. The script copies the RTL, the bench and the
macro models, puts the fault in, builds the bench in Verilator and runs the
test. It fails when the text does not occur exactly once, when the bench is
not built, and when the test passes, hangs, or fails without the listed
error. One entry removes the reset of the extractor's owed beat credits
(``credit_owed`` in each extractor lane), which ``reset_fill`` catches as two
beats more on every stream (333 against 331). Three more turn off the run
folds of scanner B, for HTTP/2 frames, for TLS records and for size lines
(a run stops at every line end), and ``rate_empty`` in the ``span`` run
catches each of them as beats taken late. CI runs the script, and runs
it once more on ``tests/cases/faults_missed/faults.json``, which lists the
same fault against the ``short`` test, whose traffic has no reset in it; that
run must fail.

The cases as generated, with the errors the model counts over all lanes:

=====================  ======  ========  =========  ======  ======  =======  =========
Case                   Beats   Windows   Segments   Drops   Chunk   Length   Overflow
=====================  ======  ========  =========  ======  ======  =======  =========
workload               3061    3061      453        0       0       0        0
latency                148     76        76         0       0       0        0
short                  256     256       256        0       0       0        0
same_flow              160     134       87         0       0       0        0
split_headers          667     458       437        0       0       0        0
cut_windows            376     648       274        0       0       0        0
deep                   126     313       49         3       5       14       3
contention             613     601       180        4       0       0        0
span                   1062    1236      128        0       0       0        0
rate_slow              7200    7200      1440       0       0       0        0
rate_stop              7200    7200      1440       0       0       0        0
rate_prelude           6480    3000      1320       0       0       0        0
rate_lines             5856    5264      792        0       0       0        0
rate_empty             6177    2166      1090       0       0       0        0
reset_flows            445     474       160        0       0       0        0
reset_edge             6840    11592     32         0       0       0        0
reset_fill             3276    52         24         0       0       0        0
rotation               210     60        60         0       0       0        0
slot_order             734     734       240        0       0       0        0
staging_fill           4932    23        126        0       0       0        0
corners                5104    7175      3126       0       149     241      37
owed_rate              4002    3334      1334       0       0       0        0
held_rate              3208    1604      540        0       0       0        0
nesting                6288    8018      4208       0       71      464      0
size_lines             5655    8978      168        0       0       0        80
cut_lines              4324    3234      4324       0       72      0        684
reach_edges            4970    4544      264        0       0       768      0
edge_cuts              804     1325      193        8       1       110      0
edge_counts            2       0         2          0       0       3        0
aligned_rate           5120    4626      1160       0       0       0        0
aligned_plain          5120    0         1160       0       0       0        0
aligned_chunked        10304   9232      1480       0       0       0        0
aligned_chunked_plain  10304   0         1480       0       0       0        0
owed_levels            5452    4644      1844       0       0       0        0
lone_head              960     960       24         0       0       0        0
held_latency           34      38        17         0       0       0        0
header_latency         33      47        22         0       0       0        0
front_latency          45      45        30         0       0       0        0
front_nested           64      64        44         0       0       7        0
front_closes           379     327       213        0       60      159      0
front_levels           4       4         4          0       0       0        0
nested_frames          16384   0         450        0       0       0        0
nested_records         16384   0         450        0       0       0        0
nested_chunks          16384   0         450        0       0       0        0
=====================  ======  ========  =========  ======  ======  =======  =========

Besides the bench, the flow runs cover the floorplan: the utilization script
at base and for the second revision's outline, the CI floorplan check (pin
sides, layers, the 0.96 H rule, macro orientation, chains), placement timing
of the state loop at the chosen ``HEADER_SLOTS``, and the congestion map at
global route.

Lane testbench
--------------

The cluster's bench runs the lane only at the built ``HEADER_SLOTS``, and a
``signoff`` bench may not override a parameter, so we test the other values
with a bench of the lane alone. ``tb/pfd_lane_tb.sv`` instantiates
``pfd_lane`` with its own ``HEADER_SLOTS`` parameter, and
``scripts/lane_bench.py`` builds it in Verilator at 2 and 3 and runs the
lane cases on both builds (``--slots 1 2 3`` adds the built value). CI runs the
script, whose last line is ``lane bench: PASS`` or ``lane bench: FAIL`` with
the runs that failed.

The bench stands in for the ingress FIFO and the extractor. It offers a beat
only when it holds one of the lane's eight input credits, and it returns one
beat credit for each beat and one descriptor credit for each descriptor, at
most one of each kind a cycle. In the rate cases and the latency case every
credit comes back the cycle after its beat or descriptor. In the other cases
most come back within a few cycles, but one in sixteen is held for 20 to
120 cycles and holds up the ones behind it, so the lane runs out of credits
now and then. The bench checks that:

* the lane never holds more than 64 beats or 16 descriptors without credit,
  and ``in_credit`` never returns more than eight credits,
* every beat leaves with the bytes, valid count, boundaries and handle it came
  in with, and no beat of a dropped segment leaves,
* the descriptors of each beat, gathered from its own cycle and the cycles
  after it up to the next beat, with slot ``HS`` first in each cycle, equal
  the model's lane descriptors of that beat in order, and no descriptor comes
  before the first beat,
* the status ports add up to the model's counters over the case,
* in a rate case, the cycles from the first beat offered to the last are at
  most the beats plus the segments plus the idle cycles of the case plus 16,
  which is one beat a cycle with room for a context read in each segment and
  for the pipeline to fill,
* in a latency case, every first beat leaves at most 5 cycles after the
  bench offers it (the lane's share in the table of *Latency*), whatever
  headers follow its first window, and the descriptor of its first window
  at most 3 cycles after the beat, since the beat spends that long in the
  extractor's staging memory in any case.

The ``lane_nestedN`` cases have no idle cycle and allow no more cycles than
beats, so they fail on any wait for an input credit.

In a rate case the bench also prints the rate over the cycles that are not
idle, and each flow whose beats waited for an input credit, with the number
of cycles and handle bits [15:10] as a tag.

The error ports are read into 4-bit wires, so the bench follows whatever
width the lane gives them.

``model/gen_lane_cases.py`` writes the lane cases into ``tests/cases/lane_*``
in the case format above, with these differences:

* The stream field of a beat line is 1 on the beats of a segment that the
  lane must drop.
* ``descs.hex`` (9 digits) takes the place of ``windows.hex``. Each line is
  one lane descriptor: the index of the beat it belongs to (4 digits,
  counting only beats that leave), then the 17-bit descriptor slot
  (5 digits).
* ``counts.hex`` holds SEGMENTS, DROPS, ERR_CHUNK, ERR_LENGTH and
  ERR_OVERFLOW of the lane, then the number of beats that leave.
* The fourth word of ``meta.hex`` is a rate case's cycle limit, and the
  fifth a latency case's limit. Each is 0 in the other cases.

Handles may carry any lane number, as long as each flow slot keeps one.
Units of ``32/HEADER_SLOTS`` bytes are rounded up, to 11 bytes at 3.

==================  =====================================================================
Case                What it drives
==================  =====================================================================
lane_ports          a one-beat segment holding a TLS record of 27 bytes (window at byte 5),
                    three windows in one beat, and continuations of two and of eight
                    levels at the start of a segment
lane_lengths        six TLS headers in bytes 0 to 29 under eight TLS levels (program
                    0x6DB6DB), of lengths 768, 768, 22, 256, 434 and 770, four of which
                    ask more than their enclosing record has left
lane_errors         the same headers in longer and in split segments, TLS records that
                    end inside HTTP/2 headers, malformed and overflowing size lines in
                    short TLS records
lane_cuts           TLS records that open on the last byte of a beat or of a segment and
                    hold a chunk size line asking more than the record has left, so that
                    its length must be cut
lane_packing        units of 32, 16 and 11 bytes after a first unit longer by 0 to 31
                    bytes, so that headers start at every byte of a beat
lane_mix            48 random flows of one to three levels with short units and a few
                    damaged bytes, in segments of 1 to 700 bytes interleaved with idle
                    cycles, and three dropped segments
lane_latency        the segment shapes of the cluster's ``held_latency`` and
                    ``header_latency`` cases, each after 60 idle cycles and with any
                    second beat right behind the first
lane_front          the chunk and TLS shapes of the cluster's ``front_latency`` case with
                    up to nine empty size lines, and the shapes of its ``front_nested``
                    case, each after 60 idle cycles (``EXTRACT`` = 0x0A)
lane_rateN          HTTP/2 frames of exactly ``32/N`` bytes, not extracted, in eight
                    segments of 64 beats (N = 1, 2, 3)
lane_rateN_shift    the same frames after a first frame longer by 1 to ``32/N - 1``
                    bytes, one segment of 32 beats for each
lane_rateN_nested   TLS records of 32 bytes, each extracted, holding HTTP/2 frames of
                    at least ``32/N`` bytes (N = 2, 3)
lane_rateN_chunked  chunks of exactly ``32/N`` bytes with their size line and CR LF,
                    not extracted, after a first chunk longer by 0 to ``32/N - 1``
                    bytes, with short and with long size lines, one segment of 32
                    beats after 40 idle cycles for each (N = 1, 2, 3)
lane_nestedN_*      the units of ``nested_frames``, ``nested_records`` and
                    ``nested_chunks`` with inner units of ``32/N`` bytes (N = 1, 2, 3),
                    four flows of 512 beats taking turns in segments of 256 to 2,048
                    bytes, flow ``k`` (tag ``k``) opening with ``k`` empty inner units
==================  =====================================================================

In the ``lane_nestedN`` cases only the inner units are ``32/N`` bytes long.
An outer unit that holds sixteen of them is 16 times ``32/N`` bytes plus its
header (517 and 521 bytes at 1, 261 and 265 at 2, 181 and 185 at 3), and no
outer unit can be as short as the inner units it holds. A chunk of 16 bytes
is ``b`` CR LF, 11 bytes and CR LF, and one of 11 bytes ``6`` CR LF, 6
bytes and CR LF.

A build runs the first eight cases and the rate cases of its own
``HEADER_SLOTS``. The ``lane_nestedN`` cases fail at their own
``HEADER_SLOTS`` and are listed misses, so ``scripts/known_misses.py`` runs
each of them at N instead. The cases as generated:

==================  =====  ===========  ========  =====  =====  ======  ========
Case                Beats  Descriptors  Segments  Drops  Chunk  Length  Overflow
==================  =====  ===========  ========  =====  =====  ======  ========
lane_ports             23           59         6      0      0       0         0
lane_lengths            1            5         1      0      0       4         0
lane_errors            18           57         5      0     10      22         7
lane_cuts               7           12         3      0      1       5         0
lane_packing          474          751       192      0      0       0         0
lane_mix             2724         4849       466      3     14      12         0
lane_latency           67           85        39      0      0       0         0
lane_front            104          104        71      0      0       7         0
lane_rate1            512            0         8      0      0       0         0
lane_rate1_shift      992            0        31      0      0       0         0
lane_rate1_chunked   2048            0        64      0      0       0         0
lane_rate2            512            0         8      0      0       0         0
lane_rate2_shift      480            0        15      0      0       0         0
lane_rate2_nested     512          512         8      0      0       0         0
lane_rate2_chunked   1024            0        32      0      0       0         0
lane_rate3            512            0         8      0      0       0         0
lane_rate3_shift      320            0        10      0      0       0         0
lane_rate3_nested     512          512         8      0      0       0         0
lane_rate3_chunked    704            0        22      0      0       0         0
lane_nested1_*       2048            0  55 to 59      0      0       0         0
lane_nested2_*       2048            0  56 to 60      0      0       0         0
lane_nested3_*       2048            0  54 to 58      0      0       0         0
==================  =====  ===========  ========  =====  =====  ======  ========
