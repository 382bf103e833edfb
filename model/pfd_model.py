"""Reference model of the PFD decoding rules, byte-serial.

    from pfd_model import Model, Segment

    model = Model()                          # every flow slot invalid, as after a core reset
    windows = model.run(segments, cfg_extract=0x0E)
    model.counters[lane]                     # Counters: segments, drops, err_chunk, err_length, err_overflow
    model.core_reset()                       # clears every valid bit and every counter

A Segment is (handle, open, program, data), with data as bytes and program
the 24-bit code word of the ingress port. Plain tuples are accepted too.
Segments are given in per-flow order, and the model keeps its flow contexts
between calls, so a later call continues the flows of an earlier one.

run() returns Window objects in processing order: handle, offset (in the
segment), length (valid bytes), encoding, level, continuation, cut and data
(16 bytes, zero-filled). Window.desc(sequence=0) packs the 48-bit descriptor.

model.decode(segment, cfg_extract) decodes one segment and returns a
SegmentResult with the windows and the lane's view of them (lane_descs):
LaneDesc objects with beat, offset (within the beat), length before the
extractor's cut, encoding, level and continuation, in the order the lane
sends them. LaneDesc.slot() packs the 17-bit lane descriptor slot.
"""

from dataclasses import dataclass, field

BEAT_BYTES = 32
LANES = 4
FLOWS = 256
LEVELS = 8
WINDOW_BYTES = 16

ENC_NONE = 0
ENC_CHUNKED = 1
ENC_HTTP2 = 2
ENC_TLS = 3

# Header size and the positions of its big-endian length bytes
FIXED_HEADERS = {
    ENC_HTTP2: (9, (0, 1, 2)),
    ENC_TLS: (5, (3, 4)),
}

LEAD = 0
SIZE = 1
EXT = 2
CR = 3

MAX_SIZE_DIGITS = 6

HEX_DIGITS = {ord(c): int(c, 16) for c in "0123456789abcdefABCDEF"}


def program_codes(program):
    """Codes of a 24-bit program word, cut at the first code that is not 1, 2 or 3."""
    codes = []
    for level in range(LEVELS):
        code = (program >> (3 * level)) & 7
        if code not in (ENC_CHUNKED, ENC_HTTP2, ENC_TLS):
            break
        codes.append(code)
    return codes


def program_word(codes):
    word = 0
    for level, code in enumerate(codes):
        word |= (code & 7) << (3 * level)
    return word


@dataclass
class Segment:
    handle: int
    open: bool
    program: int
    data: bytes


@dataclass
class Window:
    handle: int
    offset: int
    length: int
    encoding: int
    level: int
    continuation: bool
    cut: bool
    data: bytes

    @property
    def lane(self):
        return self.handle & 3

    def desc(self, sequence=0):
        word = self.handle & 0xFFFF
        word |= (self.offset & 0x7FF) << 16
        word |= (self.length & 0x1F) << 27
        word |= (self.encoding & 7) << 32
        word |= (self.level & 7) << 35
        word |= int(self.continuation) << 38
        word |= int(self.cut) << 39
        word |= self.lane << 40
        word |= (sequence & 0x3F) << 42
        return word

    def window_word(self):
        return int.from_bytes(self.data, "little")


@dataclass
class LaneDesc:
    beat: int
    offset: int
    length: int
    encoding: int
    level: int
    continuation: bool

    def slot(self):
        word = self.offset & 0x1F
        word |= (self.length & 0x1F) << 5
        word |= (self.encoding & 7) << 10
        word |= (self.level & 7) << 13
        word |= int(self.continuation) << 16
        return word


@dataclass
class Counters:
    segments: int = 0
    drops: int = 0
    err_chunk: int = 0
    err_length: int = 0
    err_overflow: int = 0

    def as_list(self):
        return [self.segments, self.drops, self.err_chunk, self.err_length, self.err_overflow]


@dataclass
class SegmentResult:
    dropped: bool
    windows: list
    lane_descs: list


@dataclass
class FlowContext:
    valid: bool = False
    codes: list = field(default_factory=list)
    depth: int = 0
    remaining: list = field(default_factory=lambda: [0] * LEVELS)
    owed: list = field(default_factory=lambda: [0] * LEVELS)
    skip: bool = False

    # Header of the level at depth: position and length for HTTP/2 and TLS,
    # phase, digit count and size for a chunk size line
    position: int = 0
    length: int = 0
    phase: int = LEAD
    digits: int = 0
    size: int = 0

    def clear_header(self):
        self.position = 0
        self.length = 0
        self.phase = LEAD
        self.digits = 0
        self.size = 0

    def header_in_progress(self):
        # Line ends passed over in LEAD belong to the previous chunk, not to a header
        return self.position > 0 or self.phase != LEAD


@dataclass
class _Start:
    offset: int
    length: int
    encoding: int
    level: int
    continuation: bool


class Model:

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.flows = [[FlowContext() for _ in range(FLOWS)] for _ in range(LANES)]
        self.counters = [Counters() for _ in range(LANES)]

    def run(self, segments, cfg_extract=0x0E):
        windows = []
        for segment in segments:
            windows.extend(self.decode(segment, cfg_extract).windows)
        return windows

    def decode(self, segment, cfg_extract=0x0E):
        if not isinstance(segment, Segment):
            segment = Segment(*segment)
        lane = segment.handle & 3
        slot = (segment.handle >> 2) & 0xFF
        counters = self.counters[lane]
        data = bytes(segment.data)
        if not 1 <= len(data) <= 64 * BEAT_BYTES:
            raise ValueError("segment length %d out of range" % len(data))

        if segment.open:
            self.flows[lane][slot] = FlowContext(valid=True, codes=program_codes(segment.program))
        ctx = self.flows[lane][slot]
        if not ctx.valid:
            counters.drops += 1
            return SegmentResult(True, [], [])
        counters.segments += 1

        # Continuations, outermost first
        starts = []
        for level in range(ctx.depth):
            if ctx.owed[level]:
                starts.append(_Start(0, ctx.owed[level], ctx.codes[level], level, True))

        for position, byte in enumerate(data):
            self._step(ctx, byte, position, cfg_extract, counters, starts)

        if ctx.depth == 0:
            ctx.skip = False

        return self._cut(segment.handle, data, starts)

    def _step(self, ctx, byte, position, cfg_extract, counters, starts):
        for level in range(ctx.depth):
            ctx.remaining[level] -= 1
            if ctx.owed[level]:
                ctx.owed[level] -= 1

        if not ctx.skip and ctx.depth < len(ctx.codes):
            length = self._header_byte(ctx, byte, counters)
            if length is not None:
                self._open_unit(ctx, length, position, cfg_extract, counters, starts)

        while ctx.depth > 0 and ctx.remaining[ctx.depth - 1] == 0:
            if ctx.header_in_progress():
                counters.err_length += 1
            ctx.clear_header()
            ctx.depth -= 1
            ctx.skip = False

    def _header_byte(self, ctx, byte, counters):
        """Advance the header at level depth; return its length when it completes."""
        code = ctx.codes[ctx.depth]

        if code in FIXED_HEADERS:
            header_bytes, length_positions = FIXED_HEADERS[code]
            if ctx.position in length_positions:
                ctx.length = (ctx.length << 8) | byte
            ctx.position += 1
            if ctx.position == header_bytes:
                length = ctx.length
                ctx.clear_header()
                return length
            return None

        # Chunk size line
        if ctx.phase == LEAD:
            if byte in (0x0D, 0x0A):
                return None
            if byte in HEX_DIGITS:
                ctx.phase = SIZE
                ctx.digits = 1
                ctx.size = HEX_DIGITS[byte]
                return None
        elif ctx.phase == SIZE:
            if byte in HEX_DIGITS:
                ctx.digits += 1
                if ctx.digits > MAX_SIZE_DIGITS:
                    counters.err_overflow += 1
                    ctx.clear_header()
                    ctx.skip = True
                    return None
                ctx.size = (ctx.size << 4) | HEX_DIGITS[byte]
                return None
            if byte == ord(";"):
                ctx.phase = EXT
                return None
            if byte == 0x0D:
                ctx.phase = CR
                return None
        elif ctx.phase == EXT:
            if byte == 0x0D:
                ctx.phase = CR
            return None
        elif ctx.phase == CR:
            if byte == 0x0A:
                length = ctx.size
                ctx.clear_header()
                return length

        counters.err_chunk += 1
        ctx.clear_header()
        ctx.skip = True
        return None

    def _open_unit(self, ctx, length, position, cfg_extract, counters, starts):
        level = ctx.depth
        if level > 0 and length > ctx.remaining[level - 1]:
            counters.err_length += 1
            length = ctx.remaining[level - 1]
        if length == 0:
            return

        code = ctx.codes[level]
        enabled = (cfg_extract >> code) & 1
        ctx.remaining[level] = length
        ctx.owed[level] = min(WINDOW_BYTES, length) if enabled else 0
        ctx.depth += 1
        if enabled:
            starts.append(_Start(position + 1, ctx.owed[level], code, level, False))

    def _cut(self, handle, data, starts):
        windows = []
        lane_descs = []
        for start in starts:
            valid = min(start.length, len(data) - start.offset)
            if valid <= 0:
                # Payload starts at the segment end: the whole window is owed
                continue
            content = data[start.offset:start.offset + valid]
            windows.append(Window(
                handle=handle,
                offset=start.offset,
                length=valid,
                encoding=start.encoding,
                level=start.level,
                continuation=start.continuation,
                cut=valid < start.length,
                data=content + bytes(WINDOW_BYTES - valid),
            ))
            lane_descs.append(LaneDesc(
                beat=start.offset // BEAT_BYTES,
                offset=start.offset % BEAT_BYTES,
                length=start.length,
                encoding=start.encoding,
                level=start.level,
                continuation=start.continuation,
            ))
        return SegmentResult(False, windows, lane_descs)
