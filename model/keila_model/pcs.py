"""PCS receive bus: beats, slots and tags"""

from dataclasses import dataclass

from . import rs

SYMBOLS_PER_BEAT = 5
SLOTS = 4
BEAT_BITS = 50
TAG_BITS = 7


@dataclass(frozen=True)
class Beat:
    data: int
    start: bool = False
    offset: int = 0

    def symbols(self):
        return [(self.data >> (10 * k)) & 0x3FF for k in range(SYMBOLS_PER_BEAT)]


def beat_from_symbols(symbols, start=False, offset=0):
    data = 0
    for k, symbol in enumerate(symbols):
        data |= (symbol & 0x3FF) << (10 * k)
    return Beat(data, start, offset)


def pack_codewords(codewords, start_offset=0, before=None):
    """Pack one port's codewords back to back, the first starting at start_offset

    before gives the symbols ahead of the first start (zeros by default); the
    last beat is filled with zeros after the last codeword.
    """
    if not 0 <= start_offset < SYMBOLS_PER_BEAT:
        raise ValueError("start offset is 0 to 4")
    stream = list(before) if before is not None else [0] * start_offset
    if len(stream) != start_offset:
        raise ValueError("before must hold start_offset symbols")
    starts = set()
    for codeword in codewords:
        if len(codeword) != rs.N:
            raise ValueError("codeword must hold %d symbols" % rs.N)
        starts.add(len(stream))
        stream.extend(codeword)
    while len(stream) % SYMBOLS_PER_BEAT:
        stream.append(0)

    beats = []
    for base in range(0, len(stream), SYMBOLS_PER_BEAT):
        start = False
        offset = 0
        for k in range(SYMBOLS_PER_BEAT):
            if base + k in starts:
                start = True
                offset = k
        beats.append(beat_from_symbols(stream[base:base + SYMBOLS_PER_BEAT], start, offset))
    return beats


def slot_tag(valid, port=0, start=False, offset=0):
    """Tag bit 0 slot valid, bits 2:1 port, bit 3 start, bits 6:4 offset"""
    if not valid:
        return 0
    return 1 | (port & 0x3) << 1 | int(start) << 3 | (offset & 0x7) << 4


def parse_tag(tag):
    return {
        "valid": bool(tag & 1),
        "port": (tag >> 1) & 0x3,
        "start": bool((tag >> 3) & 1),
        "offset": (tag >> 4) & 0x7,
    }


def bus_word(slots):
    """slots[s] is None or (port, Beat); return (pcs_valid, pcs_data, pcs_tag)"""
    if len(slots) != SLOTS:
        raise ValueError("the bus has four slots")
    data = 0
    tag = 0
    for s, entry in enumerate(slots):
        if entry is None:
            continue
        port, beat = entry
        data |= beat.data << (BEAT_BITS * s)
        tag |= slot_tag(True, port, beat.start, beat.offset) << (TAG_BITS * s)
    return int(tag != 0), data, tag


def split_bus(pcs_valid, data, tag):
    """Return, for each slot, None or (global port, Beat)"""
    result = []
    for s in range(SLOTS):
        fields = parse_tag((tag >> (TAG_BITS * s)) & 0x7F)
        if not pcs_valid or not fields["valid"]:
            result.append(None)
            continue
        beat = Beat((data >> (BEAT_BITS * s)) & ((1 << BEAT_BITS) - 1),
                    fields["start"], fields["offset"])
        result.append((4 * s + fields["port"], beat))
    return result


class Framer:
    """Rebuild one port's codewords from its beats, as the PCS writer frames them

    Every event is ("codeword", symbols) or ("dropped", None). A start that
    arrives before the open codeword has 544 symbols drops it, and beats before
    the first start are discarded.
    """

    def __init__(self):
        self.open = None
        self.events = []

    def beat(self, beat):
        symbols = beat.symbols()
        if beat.start:
            self._take(symbols[:beat.offset])
            if self.open is not None:
                self.events.append(("dropped", None))
            self.open = []
            self._take(symbols[beat.offset:])
        else:
            self._take(symbols)

    def drop(self):
        """The pool drops the open codeword (no free row or in reset)"""
        if self.open is not None:
            self.events.append(("dropped", None))
        self.open = None

    def _take(self, symbols):
        if self.open is None:
            return
        room = rs.N - len(self.open)
        self.open.extend(symbols[:room])
        if len(self.open) == rs.N:
            self.events.append(("codeword", self.open))
            self.open = None
