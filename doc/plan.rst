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

This document is the specification. The ports and registers of
``pfd_cluster`` are given in the interface document (*PFD interface*), and the
findings of the plan review in *PFD design review*.

Levels
======

The cluster has three levels. Each partition is hardened once and placed as
a block.

=================  ==========================  ===============  =============================================
Level              Instances                   Planned cells    Macros inside
=================  ==========================  ===============  =============================================
``pfd_lane``       ``u_lane0`` to ``u_lane3``  21,000           2 x fakeram_256x128, 1 x fakeram_256x64
``pfd_extractor``  ``u_extractor``             22,000           8 x fakeram7_64x256
``pfd_cluster``    top                         10,000 own       8 x fakeram7_64x256 and the five blocks
=================  ==========================  ===============  =============================================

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

Partition ports
===============

Partitions are joined by registered links. Every link from a sender to a
receiver runs on credits: the sender holds a counter that is set to the
receiver's buffer depth in reset, spends one credit a transfer and gains one
for each ``credit`` pulse, so no beat is ever lost or repeated when a
receiver fills (review R2).

``pfd_lane`` (parameter ``HEADER_SLOTS``, default ``pfd_pkg::HEADER_SLOTS``):

=====================================  =====  =======================================================
Port                                   Dir    Meaning
=====================================  =====  =======================================================
``core_clk``                           in     core clock
``core_rst_n``                         in     synchronized core reset, active low, synchronous
``scan_en``, ``test_mode``             in     scan shift enable, test mode
``scan_in[11:0]``, ``scan_out[11:0]``  in/out scan chains
``in_valid``                           in     a beat from the ingress FIFO
``in_data[255:0]``                     in     beat bytes
``in_bytes[4:0]``                      in     valid bytes minus one, on a last beat
``in_first``, ``in_last``              in     segment boundaries
``in_handle[15:0]``                    in     flow handle (first beat)
``in_open``                            in     start of a new flow (first beat)
``in_program[23:0]``                   in     encoding program (first beat with ``open``)
``in_credit``                          out    one input buffer entry freed (8 credits)
``out_valid``                          out    a beat to the extractor
``out_data[255:0]``                    out    beat bytes
``out_bytes[4:0]``                     out    valid bytes minus one, on a last beat
``out_first``, ``out_last``            out    segment boundaries
``out_handle[15:0]``                   out    flow handle, on every beat
``out_desc_valid[HS:0]``               out    descriptor slots of the beat (slot ``HS`` for continuations)
``out_desc[17*(HS+1)-1:0]``            out    descriptor slots, 17 bits each
``out_credit``                         in     one staging beat freed (128 credits)
``out_desc_credit``                    in     one descriptor queue entry freed (16 credits)
``cfg_extract[7:0]``                   in     extraction enable for each encoding code
``stat_segment``                       out    a segment was decoded (pulse)
``stat_drop``                          out    a segment was dropped (pulse)
``stat_err_chunk[1:0]``                out    malformed chunk size lines this cycle
``stat_err_length[1:0]``               out    length errors this cycle
``stat_err_overflow[1:0]``             out    chunk size overflows this cycle
=====================================  =====  =======================================================

``HS`` is ``HEADER_SLOTS``. A 17-bit lane descriptor slot holds the window's
byte offset within the beat (bits [4:0]), its length before any cut at the
segment's end (bits [9:5], 1 to 16), the encoding (bits [12:10]), the level
(bits [15:13]) and the continuation flag (bit 16). A descriptor travels with
the beat in which its window starts. A beat is sent only with one beat credit
and as many descriptor credits as it has descriptors.

``pfd_extractor`` has, for each lane ``k``, the ports ``ln{k}_valid``,
``ln{k}_data``, ``ln{k}_bytes``, ``ln{k}_first``, ``ln{k}_last``,
``ln{k}_handle``, ``ln{k}_desc_valid`` and ``ln{k}_desc`` (the lane's
``out_`` ports), and ``ln{k}_credit`` and ``ln{k}_desc_credit`` (outputs). Its
matcher side is the cluster's: ``mat{j}_valid``, ``mat{j}_window[127:0]``,
``mat{j}_desc[47:0]``, ``mat{j}_credit`` and ``mat_active``. It has
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``
and ``scan_out[19:0]``.
