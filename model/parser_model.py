"""Reference model of the header parser: one parse stage, the whole parser,
the ring registers and the exception counters, as the interface
specification defines them.

API used by the benches and the case generator:

* ``Entry`` holds the fields of one transition table entry. ``words()`` gives
  the four staging words as the host writes them, ``readback_words()`` the
  form read back from the entry (W2 bit 0 is the valid bit), and
  ``Entry.from_words()`` goes the other way.
* ``Stage(entries).process(valid, window, meta, state, offset, pos, done)``
  returns a ``StageOutput`` with the fields of ``out_*``, ``result`` and
  ``result_miss``. ``window`` is 128 bytes, byte 0 first.
* ``Parser(tables, start_state, start_offset).process(window, meta)`` returns
  ``(res_vector, flags)``, where ``flags`` has one boolean per counter class
  (index 0 is every packet). ``trace()`` gives every stage's output.
* ``Counters`` holds the six 48-bit counters with the snapshot read.
* ``TileRegisters`` and ``TopRegisters`` model the ring registers of a node
  with every transfer complete (no timing, so no busy status).
* ``ring_header()`` and ``table_ring_words()`` build ring words; the latter
  gives the (ctl, data) sequence that programs a whole table.
"""

from dataclasses import dataclass, field, replace

WINDOW_BYTES = 128
END_STATE = 0xFF
MAX_LENGTH = 63

MODE_FIXED = 0
MODE_FIELD = 1
MODE_FLAG_COUNT = 2

FLAG_CLAMP = 0x1
FLAG_BEYOND_PACKET = 0x2
FLAG_BEYOND_WINDOW = 0x4

COUNTER_PACKETS = 0
COUNTER_MISS = 1
COUNTER_CLAMP = 2
COUNTER_BEYOND_PACKET = 3
COUNTER_BEYOND_WINDOW = 4
COUNTER_UNFINISHED = 5
COUNTER_CLASSES = 6
COUNTER_BITS = 48

# Ring control field
CTL_IDLE = 0
CTL_HEADER = 1
CTL_DATA = 2

# Ring operations
OP_NONE = 0
OP_WRITE = 1
OP_READ = 2
OP_FETCH = 3

# Ring status
STATUS_NONE = 0
STATUS_DONE = 1
STATUS_BUSY = 2
STATUS_RESET = 3
STATUS_RESTART = 4
STATUS_BAD = 5

# Tile register map
ADDR_STAGING = 0x0000
ADDR_COMMIT = 0x0004
ADDR_ENTRY = 0x0100

# Top register map
ADDR_START_STATE = 0x0000
ADDR_START_OFFSET = 0x0001
ADDR_COUNTER = 0x0010

# Spacing that never sees busy at one node
RING_SAFE_SPACING = 8


def popcount(value):
    return bin(value).count("1")


def rotate(window, amount):
    """Window byte i becomes byte (i + amount) mod 128."""
    amount %= WINDOW_BYTES
    return bytes(window[amount:] + window[:amount])


def lookahead(window, offset):
    offset = min(offset, 28)
    return int.from_bytes(window[offset:offset + 4], "big")


@dataclass(frozen=True)
class Entry:
    value: int = 0
    mask: int = 0
    state_value: int = 0
    state_mask: int = 0
    next_state: int = 0
    next_offset: int = 0
    header_type: int = 0
    length_mode: int = MODE_FIXED
    base: int = 0
    field_pos: int = 0
    shift: int = 0
    field_mask: int = 0
    scale: int = 0
    valid: bool = True
    name: str = field(default="", compare=False)

    def words(self):
        """Staging words W0 to W3, reserved bits zero."""
        w2 = ((self.state_value & 0xFF) << 24
              | (self.state_mask & 0xFF) << 16
              | (self.next_state & 0xFF) << 8
              | (self.next_offset & 0x1F) << 3)
        w3 = ((self.header_type & 0xF) << 28
              | (self.length_mode & 0x3) << 26
              | (self.base & 0x3F) << 20
              | (self.field_pos & 0x1F) << 15
              | (self.shift & 0x7) << 12
              | (self.field_mask & 0xFF) << 4
              | (self.scale & 0x3) << 2)
        return [self.value & 0xFFFFFFFF, self.mask & 0xFFFFFFFF, w2, w3]

    def readback_words(self):
        """Words as an entry read returns them, valid bit in W2 bit 0."""
        words = self.words()
        words[2] |= int(self.valid)
        return words

    @classmethod
    def from_words(cls, words, valid=None):
        w0, w1, w2, w3 = (word & 0xFFFFFFFF for word in words)
        if valid is None:
            valid = bool(w2 & 1)
        return cls(value=w0, mask=w1,
                   state_value=w2 >> 24 & 0xFF, state_mask=w2 >> 16 & 0xFF,
                   next_state=w2 >> 8 & 0xFF, next_offset=w2 >> 3 & 0x1F,
                   header_type=w3 >> 28 & 0xF, length_mode=w3 >> 26 & 0x3,
                   base=w3 >> 20 & 0x3F, field_pos=w3 >> 15 & 0x1F,
                   shift=w3 >> 12 & 0x7, field_mask=w3 >> 4 & 0xFF,
                   scale=w3 >> 2 & 0x3, valid=bool(valid))

    def hits(self, state, look):
        if not self.valid:
            return False
        key = (state & 0xFF) << 32 | (look & 0xFFFFFFFF)
        value = (self.state_value & 0xFF) << 32 | (self.value & 0xFFFFFFFF)
        mask = (self.state_mask & 0xFF) << 32 | (self.mask & 0xFFFFFFFF)
        return (key ^ value) & mask == 0

    def raw_length(self, window):
        """Header length before the clamp."""
        field_byte = window[self.field_pos & 0x1F]
        if self.length_mode == MODE_FIELD:
            return self.base + (((field_byte >> self.shift) & self.field_mask) << self.scale)
        if self.length_mode == MODE_FLAG_COUNT:
            return self.base + (popcount(field_byte & self.field_mask) << self.scale)
        return self.base


INVALID_ENTRY = Entry(valid=False)


@dataclass(frozen=True)
class StageOutput:
    valid: bool
    window: bytes
    meta: int
    state: int
    offset: int
    pos: int
    done: bool
    result: int
    result_miss: bool
    hit_index: int = -1


class Stage:
    """One parse stage with its transition table (a list of Entry)."""

    def __init__(self, entries):
        self.entries = list(entries)

    def first_hit(self, state, look):
        for index, entry in enumerate(self.entries):
            if entry.hits(state, look):
                return index
        return -1

    def process(self, valid, window, meta, state, offset, pos, done):
        window = bytes(window)
        assert len(window) == WINDOW_BYTES
        passed = StageOutput(bool(valid), window, meta, state, offset, pos,
                             bool(done), 0, False)
        if not valid or done:
            return passed

        index = self.first_hit(state, lookahead(window, offset))
        if index < 0:
            return replace(passed, done=True, result_miss=True)

        entry = self.entries[index]
        raw = entry.raw_length(window)
        length = min(raw, MAX_LENGTH)
        flags = 0
        if raw > MAX_LENGTH:
            flags |= FLAG_CLAMP
        if pos + length > meta & 0xFFFF:
            flags |= FLAG_BEYOND_PACKET
        if pos + length > WINDOW_BYTES:
            flags |= FLAG_BEYOND_WINDOW
        result = 0
        if entry.header_type != 0:
            result = entry.header_type << 12 | (pos & 0x1FF) << 3 | flags
        return StageOutput(True, rotate(window, length), meta,
                           entry.next_state, entry.next_offset,
                           (pos + length) % 512, entry.next_state == END_STATE,
                           result, False, index)


class Parser:
    """Eight stages in a row, fed by the input stage."""

    STAGES = 8

    def __init__(self, tables, start_state, start_offset):
        assert len(tables) == self.STAGES
        self.stages = [Stage(table) for table in tables]
        self.start_state = start_state & 0xFF
        self.start_offset = start_offset & 0x1F

    def trace(self, window, meta):
        outputs = []
        current = StageOutput(True, bytes(window), meta, self.start_state,
                              self.start_offset, 0, False, 0, False)
        for stage in self.stages:
            current = stage.process(current.valid, current.window, current.meta,
                                    current.state, current.offset, current.pos,
                                    current.done)
            outputs.append(current)
        return outputs

    def process(self, window, meta):
        outputs = self.trace(window, meta)
        vector = 0
        for index, output in enumerate(outputs):
            vector |= output.result << (16 * index)
        # Flags come from the stage results, as the top sees them, so a
        # header of type 0 flags nothing
        flags = [False] * COUNTER_CLASSES
        flags[COUNTER_PACKETS] = True
        flags[COUNTER_MISS] = any(output.result_miss for output in outputs)
        flags[COUNTER_CLAMP] = any(output.result & FLAG_CLAMP for output in outputs)
        flags[COUNTER_BEYOND_PACKET] = any(output.result & FLAG_BEYOND_PACKET for output in outputs)
        flags[COUNTER_BEYOND_WINDOW] = any(output.result & FLAG_BEYOND_WINDOW for output in outputs)
        flags[COUNTER_UNFINISHED] = not outputs[-1].done
        return vector, tuple(flags)


class Counters:
    """Exception counters with the snapshot taken by a low-word read."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = [0] * COUNTER_CLASSES
        self.snapshots = [0] * COUNTER_CLASSES

    def count(self, flags):
        for index, flag in enumerate(flags):
            if flag:
                self.values[index] = (self.values[index] + 1) % (1 << COUNTER_BITS)

    def read_low(self, index):
        self.snapshots[index] = self.values[index] >> 32
        return self.values[index] & 0xFFFFFFFF

    def read_high(self, index):
        return self.snapshots[index]


class TileRegisters:
    """Ring registers of one tile with every transfer complete.

    ``write`` and ``read`` return the status of the command header, ``fetch``
    returns ``(status, data)``. ``entries`` is the table that packets see.
    """

    def __init__(self, entry_count):
        self.entry_count = entry_count
        self.staging = [0, 0, 0, 0]
        self.entries = [INVALID_ENTRY] * entry_count
        self.read_data = 0
        self.restart = False

    def ring_reset(self):
        self.staging = [0, 0, 0, 0]
        self.entries = [replace(entry, valid=False) for entry in self.entries]
        self.read_data = 0
        self.restart = False

    def write(self, address, data):
        if 0 <= address <= 3:
            if self.restart and address != 0:
                return STATUS_RESTART
            self.staging[address] = data & 0xFFFFFFFF
            self.restart = False
            return STATUS_DONE
        if address == ADDR_COMMIT:
            if self.restart:
                return STATUS_RESTART
            index = data & 0x3F
            if index >= self.entry_count:
                return STATUS_BAD
            self.entries[index] = Entry.from_words(self.staging, valid=bool(data >> 8 & 1))
            return STATUS_DONE
        return STATUS_BAD

    def read(self, address):
        if 0 <= address <= 3:
            self.read_data = self.staging[address]
            return STATUS_DONE
        index, word = divmod(address - ADDR_ENTRY, 4)
        if address >= ADDR_ENTRY and index < self.entry_count:
            self.read_data = self.entries[index].readback_words()[word]
            return STATUS_DONE
        return STATUS_BAD

    def fetch(self):
        return STATUS_DONE, self.read_data


class TopRegisters:
    """Ring registers of the top node with every transfer complete."""

    def __init__(self):
        self.counters = Counters()
        self.core_reset()

    def core_reset(self):
        self.start_state = 0
        self.start_offset = 0
        self.read_data = 0
        self.counters.reset()

    def write(self, address, data):
        if address == ADDR_START_STATE:
            self.start_state = data & 0xFF
            return STATUS_DONE
        if address == ADDR_START_OFFSET:
            self.start_offset = data & 0x1F
            return STATUS_DONE
        return STATUS_BAD

    def read(self, address):
        if address == ADDR_START_STATE:
            self.read_data = self.start_state
        elif address == ADDR_START_OFFSET:
            self.read_data = self.start_offset
        elif ADDR_COUNTER <= address < ADDR_COUNTER + 2 * COUNTER_CLASSES:
            index, high = divmod(address - ADDR_COUNTER, 2)
            if high:
                self.read_data = self.counters.read_high(index)
            else:
                self.read_data = self.counters.read_low(index)
        else:
            return STATUS_BAD
        return STATUS_DONE

    def fetch(self):
        return STATUS_DONE, self.read_data


def ring_header(operation, hop, address, status=0):
    return ((operation & 0xF) << 28 | (hop & 0xF) << 24 | (status & 0xF) << 20
            | (address & 0xFFFF))


def split_header(word):
    """(operation, hop, status, address) of a header word."""
    return word >> 28 & 0xF, word >> 24 & 0xF, word >> 20 & 0xF, word & 0xFFFF


def ring_command(operation, hop, address, data=0, spacing=RING_SAFE_SPACING):
    """One command as (ctl, data) words, padded with idle words to ``spacing``."""
    words = [(CTL_HEADER, ring_header(operation, hop, address)),
             (CTL_DATA, data & 0xFFFFFFFF)]
    words += [(CTL_IDLE, 0)] * max(0, spacing - len(words))
    return words


def entry_ring_words(entry, index, hop):
    """Staging writes W0 to W3 back to back, then the COMMIT, with the
    spacing after the COMMIT that lets the next command find no transfer
    outstanding."""
    words = []
    for address, word in enumerate(entry.words()):
        words += ring_command(OP_WRITE, hop, ADDR_STAGING + address, word, spacing=2)
    commit = (index & 0x3F) | int(entry.valid) << 8
    words += ring_command(OP_WRITE, hop, ADDR_COMMIT, commit)
    return words


def table_ring_words(table, hop):
    """Ring words that program every entry of ``table`` at the node ``hop``
    steps down the ring (0 is the node that receives them first)."""
    words = []
    for index, entry in enumerate(table):
        words += entry_ring_words(entry, index, hop)
    return words


def tables_ring_words(tables, start_state=None, start_offset=None):
    """Ring words for all eight tiles (hops 1 to 8) from the top's input,
    then START_STATE and START_OFFSET in the top node (hop 0)."""
    words = []
    for stage, table in enumerate(tables):
        words += table_ring_words(table, stage + 1)
    if start_state is not None:
        words += ring_command(OP_WRITE, 0, ADDR_START_STATE, start_state)
    if start_offset is not None:
        words += ring_command(OP_WRITE, 0, ADDR_START_OFFSET, start_offset)
    return words
