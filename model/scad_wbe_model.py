"""Transaction-level reference model of scad_wbe."""

from dataclasses import dataclass, field

PAGE_BYTES = 4096
CHUNK_BYTES = 256
BEAT_BYTES = 64
MASK32 = 0xFFFFFFFF
MASK36 = (1 << 36) - 1

OKAY = 0
SLVERR = 2
DECERR = 3


# PAYLOAD AND MAPPING FUNCTIONS
# The testbench computes these the same way, so the vectors need not carry
# chunk data or page tables.

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def chunk_word(op, index, word):
    key = ((op & 0x3FF) << 22) | ((index & 0xFFFF) << 6) | (word & 0x3F)
    return mix32(key ^ 0x9E3779B9)


def chunk_byte(op, index, offset):
    return (chunk_word(op, index, offset >> 2) >> (8 * (offset & 3))) & 0xFF


def host_page(page, gen):
    return ((page * 0x9E3779B97) ^ (gen * 0x5A5A5A5A5)) & MASK36


def cache_set(page):
    result = 0
    for shift in range(0, 34, 6):
        result ^= (page >> shift) & 0x3F
    return result


# DESCRIPTOR

@dataclass
class Descriptor:
    base: int
    flag: int
    stride: int
    size: int
    value: int

    @property
    def element(self):
        return 4 << self.size

    @property
    def unit(self):
        return self.stride == self.element

    def check(self):
        element = self.element
        assert 0 <= self.size <= 6
        assert self.base < (1 << 46) and self.flag < (1 << 46)
        assert self.flag % 8 == 0
        assert element <= self.stride < (1 << 20)
        assert self.base % min(element, 64) == 0
        assert self.stride % min(element, 64) == 0
        if self.unit:
            assert self.base % 64 == 0
        assert 0 <= self.value < (1 << 16)

    def encode(self):
        self.check()
        return (self.base
                | (self.flag >> 3) << 46
                | self.stride << 89
                | self.size << 109
                | self.value << 112)

    @classmethod
    def decode(cls, word):
        return cls(base=word & ((1 << 46) - 1),
                   flag=((word >> 46) & ((1 << 43) - 1)) << 3,
                   stride=(word >> 89) & ((1 << 20) - 1),
                   size=(word >> 109) & 7,
                   value=(word >> 112) & 0xFFFF)


# OPERATIONS AND WRITES

@dataclass
class Beat:
    strobe: int
    index: int = 0
    offset: int = 0
    mask: int = 63
    value: int = 0

    def data(self, op, flag):
        result = 0
        for lane in range(BEAT_BYTES):
            if not (self.strobe >> lane) & 1:
                continue
            if flag:
                byte = (self.value >> (8 * (lane % 8))) & 0xFF
            else:
                byte = chunk_byte(op, self.index, self.offset + (lane & self.mask))
            result |= byte << (8 * lane)
        return result


@dataclass
class Write:
    op: int
    iova: int
    host: int
    length: int
    flag: bool
    beats: list
    bresp: int = OKAY

    @property
    def page(self):
        return self.iova >> 12


@dataclass
class Operation:
    op: int
    rank: int
    dsc: int
    chunks: int
    descriptor: Descriptor
    gen: int = 0
    phase: int = 0
    errors: dict = field(default_factory=dict)  # write ordinal to bresp
    flexible: bool = False                      # host page of any allowed generation
    exempt: bool = False                        # breaks the reorder contract on purpose
    mismatch: tuple = None                      # (chunk index, other descriptor index)


@dataclass
class Outcome:
    writes: list
    record: int
    fault: bool
    error: bool
    flag_sent: bool
    entered: list
    lookups: set


def element_runs(descriptor, chunk):
    """(IOVA, length, chunk offset, small) of each run of a chunk in order."""
    element = descriptor.element
    if descriptor.unit:
        pieces = [(descriptor.base + chunk * CHUNK_BYTES, CHUNK_BYTES, 0, False)]
    else:
        per_chunk = CHUNK_BYTES // element
        pieces = []
        for k in range(per_chunk):
            iova = descriptor.base + (chunk * per_chunk + k) * descriptor.stride
            pieces.append((iova, element, k * element, element < BEAT_BYTES))
    runs = []
    for iova, length, offset, small in pieces:
        while length:
            room = PAGE_BYTES - (iova % PAGE_BYTES)
            part = min(room, length)
            runs.append((iova, part, offset, small))
            iova += part
            offset += part
            length -= part
    return runs


def predict(operation, fault_pages):
    """Expected AXI writes, completion record and looked-up pages of one rank."""
    descriptor = operation.descriptor
    element = descriptor.element
    writes = []
    fault = False
    entered = []
    ordinal = 0
    for chunk in range(operation.chunks):
        for iova, length, offset, small in element_runs(descriptor, chunk):
            page = iova >> 12
            if not entered or entered[-1] != page:
                entered.append(page)
            if page in fault_pages:
                fault = True
                continue
            host = (host_page(page, operation.gen) << 12) | (iova & 0xFFF)
            if small:
                lane = iova % BEAT_BYTES
                strobe = ((1 << element) - 1) << lane
                beats = [Beat(strobe, chunk, offset, element - 1)]
            else:
                assert iova % BEAT_BYTES == 0 and length % BEAT_BYTES == 0
                beats = [Beat((1 << 64) - 1, chunk, offset + BEAT_BYTES * j, 63)
                         for j in range(length // BEAT_BYTES)]
            write = Write(operation.op, iova, host, len(beats) - 1, False, beats)
            write.bresp = operation.errors.get(ordinal, OKAY)
            writes.append(write)
            ordinal += 1
    error = any(write.bresp >= SLVERR for write in writes)

    flag_page = descriptor.flag >> 12
    flag_sent = False
    if not fault and not error:
        if flag_page in fault_pages:
            fault = True
        else:
            host = (host_page(flag_page, operation.gen) << 12) | (descriptor.flag & 0xFFF)
            lane = descriptor.flag % BEAT_BYTES
            beat = Beat(0xFF << lane, value=descriptor.value)
            writes.append(Write(operation.op, descriptor.flag, host, 0, True, [beat]))
            flag_sent = True

    record = (operation.rank
              | operation.dsc << 8
              | operation.chunks << 15
              | int(fault) << 32
              | int(error) << 33)
    lookups = set(entered) | {page + 1 for page in entered} | {flag_page}
    return Outcome(writes, record, fault, error, flag_sent, entered, lookups)


def memory_image(operation, outcome):
    """IOVA to byte for every strobed lane of the predicted data writes."""
    image = {}
    for write in outcome.writes:
        if write.flag:
            continue
        line = write.iova & ~(BEAT_BYTES - 1)
        for j, beat in enumerate(write.beats):
            data = beat.data(operation.op, False)
            for lane in range(BEAT_BYTES):
                if (beat.strobe >> lane) & 1:
                    image[line + BEAT_BYTES * j + lane] = (data >> (8 * lane)) & 0xFF
    return image


class TranslationCache:
    """Valid pages of the cache, for miss counts in runs with no eviction."""

    def __init__(self):
        self.valid = set()

    def clear(self):
        self.valid = set()

    def lookup(self, pages):
        misses = len(pages - self.valid)
        self.valid |= pages
        per_set = {}
        for page in self.valid:
            per_set[cache_set(page)] = per_set.get(cache_set(page), 0) + 1
        assert max(per_set.values()) <= 4, "a set would evict, so the miss count is not fixed"
        return misses
