import math
import zlib
from dataclasses import dataclass, field, replace

GRANULE_BYTES = 4
FLIT_GRANULES = 8
FLIT_BYTES = GRANULE_BYTES * FLIT_GRANULES
BEAT_BYTES = 32
BEAT_BITS = 8 * BEAT_BYTES
MIN_LENGTH = 8
MAX_LENGTH = 64
MAX_RECORDS = 8
SEQ_MOD = 1 << 16
RSN_MOD = 1 << 16
MANIFEST_BITS = 128
SLOT_GROUP = 16
DEPTH_SLOTS = 512
HIF_PERIOD_NS = 1.25
PORT_GBPS = BEAT_BITS / HIF_PERIOD_NS
BLOCK_LATENCY_NS = 40
TICK_DIV_MIN = 8
AGE_MOD = 128
IDLE_CLOSE_RESET = 4
TIMEOUT_RESET = 32
TICK_DIV_RESET = 64


class FormatError(Exception):
    pass


class StoreFull(Exception):
    pass


@dataclass(frozen=True)
class Level:
    name: str
    entries: int
    slots: int
    quiet_cycles: int
    id_value: int
    round_trip_ns: int

    @property
    def slot_bits(self):
        return (self.slots - 1).bit_length()

    @property
    def record_bits(self):
        return self.slot_bits + 4

    @property
    def replay_bit(self):
        # the flag stays in the word only while the word has room for it
        bit = 16 + MAX_RECORDS * self.record_bits
        return bit if bit < MANIFEST_BITS else None

    @property
    def depths(self):
        return self.slots // DEPTH_SLOTS


BASE = Level("borkum_rtx", 160, 512, 1024, 0x52545804, 600)
LONG_REACH = Level("borkum_rtx_lr", 256, 1024, 2048, 0x52545884, 1200)
LEVELS = {level.name: level for level in (BASE, LONG_REACH)}


def clamp_length(length_byte):
    return min(max(length_byte, MIN_LENGTH), MAX_LENGTH)


@dataclass
class Record:
    data: bytes

    def __post_init__(self):
        if len(self.data) < MIN_LENGTH:
            raise ValueError("a record carries at least its 8-byte header")

    @property
    def length_byte(self):
        return self.data[0]

    @property
    def length(self):
        return clamp_length(self.length_byte)

    @property
    def length_error(self):
        return self.length_byte != self.length

    @property
    def beats(self):
        return 1 if self.length <= BEAT_BYTES else 2

    @property
    def granules(self):
        return (self.length + GRANULE_BYTES - 1) // GRANULE_BYTES

    def wire_bytes(self):
        # bytes past the length in the last granule pass through unchanged
        count = self.granules * GRANULE_BYTES
        return self.data[:count].ljust(count, b"\0")

    def beat_words(self):
        padded = self.data.ljust(self.beats * BEAT_BYTES, b"\0")
        return [int.from_bytes(padded[i * BEAT_BYTES:(i + 1) * BEAT_BYTES], "little")
                for i in range(self.beats)]


def make_record(length_byte, tag, fill=None):
    size = clamp_length(length_byte)
    size = ((size + GRANULE_BYTES - 1) // GRANULE_BYTES) * GRANULE_BYTES
    if fill is None:
        fill = bytes(((tag * 37 + i * 11 + 5) & 0xFF) or 1 for i in range(size))
    body = bytearray(fill[:size].ljust(size, b"\0"))
    body[0] = length_byte
    body[1] |= 0x80
    body[4:8] = tag.to_bytes(4, "little")
    return Record(bytes(body))


def header_granule(seq, entry, replay):
    return (seq & 0xFFFF) | ((entry & 0xFF) << 16) | ((1 if replay else 0) << 24)


def crc32_packet(flits):
    if not flits:
        raise FormatError("empty packet")
    stream = b"".join(flits[:-1]) + flits[-1][:28] + b"\0" * 4
    return zlib.crc32(stream) & 0xFFFFFFFF


def build_packet(seq, entry, replay, records, flushes=(), late_close=False):
    # flushes: record indices after which the open flit leaves padded; late_close: the packet closed
    # after the flit with its last record had left, so the crc goes in a tail flit
    if not 1 <= len(records) <= MAX_RECORDS:
        raise FormatError("a packet holds 1 to 8 records")
    flits = []
    current = header_granule(seq, entry, replay).to_bytes(4, "little") + bytes(4)
    for index, record in enumerate(records):
        wire = record.wire_bytes()
        for offset in range(0, len(wire), GRANULE_BYTES):
            current += wire[offset:offset + GRANULE_BYTES]
            if len(current) == FLIT_BYTES:
                flits.append(current)
                current = b""
        if index in flushes and current and index != len(records) - 1:
            flits.append(current.ljust(FLIT_BYTES, b"\0"))
            current = b""

    # the crc needs granule 7 of the last flit, else a tail flit follows
    if late_close and current:
        flits.append(current.ljust(FLIT_BYTES, b"\0"))
        current = b""
    if len(current) == 0:
        current = bytes(FLIT_BYTES)
    current = current.ljust(FLIT_BYTES, b"\0")
    flits.append(current)
    crc = crc32_packet(flits)
    flits[-1] = flits[-1][:28] + crc.to_bytes(4, "little")
    return flits


@dataclass
class ParsedPacket:
    seq: int
    entry: int
    replay: bool
    records: list
    crc: int


def parse_packet(flits):
    """Receiver view: walks the records by their length bytes and checks every rule of the format."""
    if not flits or any(len(flit) != FLIT_BYTES for flit in flits):
        raise FormatError("flits are 32 bytes")
    crc = int.from_bytes(flits[-1][28:32], "little")
    if crc32_packet(flits) != crc:
        raise FormatError("crc mismatch")
    head = int.from_bytes(flits[0][0:4], "little")
    if head >> 25:
        raise FormatError("header bits 31:25 are not zero")
    if int.from_bytes(flits[0][4:8], "little"):
        raise FormatError("header granule 1 is not zero")
    data = b"".join(flits)
    limit = len(data) - GRANULE_BYTES
    records = []
    position = 2 * GRANULE_BYTES
    while position < limit:
        flit_end = (position // FLIT_BYTES + 1) * FLIT_BYTES
        if data[position] == 0:
            padding_end = min(flit_end, limit)
            if any(data[position:padding_end]):
                raise FormatError("padding granules are not zero")
            position = flit_end
            continue
        length = clamp_length(data[position])
        size = ((length + GRANULE_BYTES - 1) // GRANULE_BYTES) * GRANULE_BYTES
        if position + size > limit:
            raise FormatError("record runs into the crc granule")
        records.append(data[position:position + size])
        position += size
    if not 1 <= len(records) <= MAX_RECORDS:
        raise FormatError("packet holds %d records" % len(records))
    return ParsedPacket(head & 0xFFFF, (head >> 16) & 0xFF, bool(head >> 24 & 1), records, crc)


def packet_breaks_allowed(a_replay, b_replay, a_origin=None, b_origin=None):
    # two records may share a packet only from the same source and, for replays, the same origin
    if a_replay != b_replay:
        return False
    if a_replay:
        return a_origin == b_origin
    return True


def encode_manifest(base_rsn, records, replay, level=BASE):
    """records: (two_beat, rsn_offset, slot) per record"""
    width = level.record_bits
    word = base_rsn & 0xFFFF
    for index, (two_beat, rsn_offset, slot) in enumerate(records):
        if not 0 <= slot < level.slots:
            raise FormatError("slot %d is outside the %d slots of %s" % (slot, level.slots, level.name))
        field_value = (int(two_beat) << (width - 1)) | ((rsn_offset & 7) << level.slot_bits) | slot
        word |= field_value << (16 + width * index)
    if level.replay_bit is not None:
        word |= int(replay) << level.replay_bit
    elif replay:
        raise FormatError("the replay flag of %s is kept in the flag vector" % level.name)
    return word


def decode_manifest(word, level=BASE):
    """the replay flag is None where the level keeps it outside the word"""
    width = level.record_bits
    base_rsn = word & 0xFFFF
    records = []
    for index in range(MAX_RECORDS):
        field_value = (word >> (16 + width * index)) & ((1 << width) - 1)
        records.append((bool(field_value >> (width - 1)), (field_value >> level.slot_bits) & 7,
                        field_value & (level.slots - 1)))
    replay = None if level.replay_bit is None else bool(word >> level.replay_bit & 1)
    return base_rsn, records, replay


class Manifest:
    """One word per entry, and the replay flag vector where the word has no room for the flag."""

    def __init__(self, level):
        self.level = level
        self.words = [0] * level.entries
        self.flags = [False] * level.entries

    def write(self, entry, base_rsn, records, replay):
        in_word = self.level.replay_bit is not None
        word = encode_manifest(base_rsn, records, replay and in_word, self.level)
        if word >> MANIFEST_BITS:
            raise FormatError("manifest word of %d bits" % word.bit_length())
        self.words[entry] = word
        if not in_word:
            self.flags[entry] = bool(replay)

    def read(self, entry):
        base_rsn, records, replay = decode_manifest(self.words[entry], self.level)
        if replay is None:
            replay = self.flags[entry]
        return base_rsn, records, replay


class SlotStore:
    """In-use vector of the record store. A pair never leaves its group of 16 slots."""

    def __init__(self, level):
        self.level = level
        self.in_use = [False] * level.slots

    def free_count(self):
        return self.in_use.count(False)

    def allocate(self, beats):
        for first in range(self.level.slots):
            if first % SLOT_GROUP + beats > SLOT_GROUP:
                continue
            if not any(self.in_use[first:first + beats]):
                self.in_use[first:first + beats] = [True] * beats
                return first
        raise StoreFull("no %d free slots of %d" % (beats, self.level.slots))

    def free(self, first, beats):
        if not all(self.in_use[first:first + beats]):
            raise FormatError("slot %d freed while not in use" % first)
        self.in_use[first:first + beats] = [False] * beats

    def location(self, slot):
        # bank from slot bit 0, row from bits 8:1, depth half from bit 9
        if not 0 <= slot < self.level.slots:
            raise FormatError("slot %d is outside the store" % slot)
        bank = slot & 1
        prefix = "u_store/g_upper." if slot // DEPTH_SLOTS else "u_store/"
        return prefix + "u_bank%d_lo" % bank, prefix + "u_bank%d_hi" % bank, (slot >> 1) & 0xFF


def completion_word(rsn, seq, replay):
    return (rsn & 0xFFFF) | ((seq & 0xFFFF) << 16) | (int(replay) << 32)


def ack_word(seq, mask, nack=False):
    return (seq & 0xFFFF) | ((mask & 0xFF) << 16) | (int(nack) << 24)


@dataclass
class EntryState:
    seq: int = 0
    bitmap: int = 0
    send_tick: int = 0
    replay_pending: bool = False
    closed: bool = False
    replay: bool = False
    rsns: list = field(default_factory=list)


@dataclass
class MergeResult:
    state: EntryState
    retired_copy: int
    cleared: int
    marked: bool


def merge_entry(state, retire=False, ack_mask=0, ack_nack=False, timeout=False):
    """Same-cycle writes to one entry: retire, then ack, then replay-pending."""
    bitmap = state.bitmap
    pending = state.replay_pending
    retired_copy = 0
    if retire:
        retired_copy = bitmap
        bitmap = 0
        pending = False
    cleared = ack_mask & bitmap
    bitmap &= ~ack_mask & 0xFF
    # a nack that leaves records marks the entry, also when it is marked already
    marked = False
    if (ack_nack or timeout) and bitmap:
        marked = True
        pending = True
    new_state = EntryState(state.seq, bitmap, state.send_tick, pending, state.closed, state.replay,
                           list(state.rsns))
    return MergeResult(new_state, retired_copy, cleared, marked)


@dataclass
class AckResult:
    in_window: bool
    cleared: int
    marked: bool
    completions: list

    @property
    def dropped(self):
        return not self.in_window or (self.cleared == 0 and not self.marked)


class Window:
    def __init__(self, entries=BASE.entries, first_seq=0, first_entry=0):
        self.entries = entries
        self.tail_seq = first_seq
        self.tail_entry = first_entry
        self.head_seq = first_seq
        self.table = {}

    def live(self):
        return (self.head_seq - self.tail_seq) % SEQ_MOD

    def in_window(self, seq):
        return (seq - self.tail_seq) % SEQ_MOD < self.live()

    def entry_of(self, seq):
        return ((seq - self.tail_seq) % SEQ_MOD + self.tail_entry) % self.entries

    def can_open(self):
        return self.live() < self.entries

    def open(self, replay=False):
        if not self.can_open():
            raise FormatError("window full")
        seq = self.head_seq
        entry = self.entry_of(seq)
        self.table[entry] = EntryState(seq=seq, replay=replay)
        self.head_seq = (self.head_seq + 1) % SEQ_MOD
        return seq, entry

    def close(self, entry, rsns, send_tick=0):
        state = self.table[entry]
        state.rsns = list(rsns)
        state.bitmap = (1 << len(rsns)) - 1
        state.send_tick = send_tick
        state.closed = True

    def apply(self, seq, mask, nack=False, retire_seq=None):
        """One ack, with an optional retire of another or the same entry in the same cycle."""
        copy = 0
        if retire_seq is not None and retire_seq != seq:
            copy = self.retire(retire_seq)
        if not self.in_window(seq):
            return AckResult(False, 0, False, []), copy
        entry = self.entry_of(seq)
        state = self.table[entry]
        if not state.closed:
            return AckResult(True, 0, False, []), copy
        result = merge_entry(state, retire=(retire_seq == seq), ack_mask=mask, ack_nack=nack)
        if retire_seq == seq:
            copy = result.retired_copy
        self.table[entry] = result.state
        completions = [completion_word(state.rsns[i], seq, state.replay)
                       for i in range(len(state.rsns)) if result.cleared >> i & 1]
        self.release()
        return AckResult(True, result.cleared, result.marked, completions), copy

    def timeout(self, seq):
        entry = self.entry_of(seq)
        result = merge_entry(self.table[entry], timeout=True)
        self.table[entry] = result.state
        return result.marked

    def retire(self, seq):
        entry = self.entry_of(seq)
        result = merge_entry(self.table[entry], retire=True)
        self.table[entry] = result.state
        return result.retired_copy

    def may_pick(self, seq):
        # a non-tail entry needs a free entry for its replay, the tail frees its own
        return seq == self.tail_seq or self.can_open()

    def pending(self):
        # an entry whose records were all acknowledged after its mark has nothing to replay
        order = [(self.tail_seq + i) % SEQ_MOD for i in range(self.live())]
        return [seq for seq in order
                if self.table[self.entry_of(seq)].replay_pending and self.table[self.entry_of(seq)].bitmap]

    def release(self):
        while self.live():
            state = self.table[self.tail_entry]
            if not state.closed or state.bitmap:
                break
            self.tail_seq = (self.tail_seq + 1) % SEQ_MOD
            self.tail_entry = (self.tail_entry + 1) % self.entries


class Engine:
    """Untimed model of the block: packets from records, completions from acks, replays."""

    def __init__(self, level=BASE, entries=None):
        self.level = level
        self.entries = entries or level.entries
        self._clear()
        self.quiet_left = 0

    def _clear(self):
        self.window = Window(self.entries)
        self.manifest = Manifest(replace(self.level, entries=self.entries))
        self.store = SlotStore(self.level)
        self.next_rsn = 0
        self.records = {}
        self.len_errors = 0
        self.ack_dropped = 0
        self.packets = 0
        self.replays = 0
        self.completed = {}

    @property
    def quiet(self):
        return self.quiet_left > 0

    def core_reset(self):
        # the quiet time counts from the first cycle after the reset
        self._clear()
        self.quiet_left = self.level.quiet_cycles

    def advance(self, cycles):
        self.quiet_left = max(0, self.quiet_left - cycles)

    def read_register(self, address):
        values = {0x00: self.level.id_value, 0x03: self.next_rsn, 0x04: IDLE_CLOSE_RESET,
                  0x05: TIMEOUT_RESET, 0x06: TICK_DIV_RESET, 0x07: self.ack_dropped,
                  0x08: self.len_errors, 0x09: self.packets, 0x0A: self.replays}
        if address not in values:
            raise FormatError("register 0x%02x is not in the model" % address)
        return values[address] & 0xFFFFFFFF

    def _send(self, records, rsns, replay, flushes, base_rsn, fields):
        seq, entry = self.window.open(replay)
        flits = build_packet(seq, entry, replay, records, flushes)
        self.window.close(entry, rsns)
        self.manifest.write(entry, base_rsn, fields, replay)
        self.packets += 1
        self.replays += int(replay)
        return seq, entry, flits

    def fresh_packet(self, records, flushes=()):
        if self.quiet:
            raise FormatError("no packet opens during the quiet time")
        if not 1 <= len(records) <= MAX_RECORDS:
            raise FormatError("a packet holds 1 to 8 records")
        if not self.window.can_open():
            raise FormatError("window full")
        slots = []
        try:
            for record in records:
                slots.append(self.store.allocate(record.beats))
        except StoreFull:
            for record, slot in zip(records, slots):
                self.store.free(slot, record.beats)
            raise
        rsns = [(self.next_rsn + i) % RSN_MOD for i in range(len(records))]
        self.next_rsn = (self.next_rsn + len(records)) % RSN_MOD
        for record, rsn in zip(records, rsns):
            self.records[rsn] = record
            self.len_errors += int(record.length_error)
        fields = [(record.beats == 2, i, slot) for i, (record, slot) in enumerate(zip(records, slots))]
        return self._send(records, rsns, False, flushes, rsns[0], fields)

    def ack(self, seq, mask, nack=False):
        if self.quiet:
            # taken from the port and discarded uncounted
            return AckResult(False, 0, False, [])
        entry = self.window.entry_of(seq)
        result, _ = self.window.apply(seq, mask, nack)
        if result.dropped:
            self.ack_dropped += 1
        completions = []
        if result.cleared:
            base_rsn, fields, replay = self.manifest.read(entry)
            for index, (two_beat, rsn_offset, slot) in enumerate(fields):
                if result.cleared >> index & 1:
                    completions.append(completion_word(base_rsn + rsn_offset, seq, replay))
                    self.store.free(slot, 2 if two_beat else 1)
        if completions != result.completions:
            raise FormatError("manifest and ack table disagree on entry %d" % entry)
        for word in completions:
            rsn = word & 0xFFFF
            if rsn in self.completed:
                raise FormatError("record %d completed twice" % rsn)
            self.completed[rsn] = word
        return result

    def replay_next(self):
        for seq in self.window.pending():
            if not self.window.may_pick(seq):
                continue
            entry = self.window.entry_of(seq)
            rsns = self.window.table[entry].rsns
            base_rsn, fields, _ = self.manifest.read(entry)
            copy = self.window.retire(seq)
            kept = [i for i in range(len(rsns)) if copy >> i & 1]
            self.window.release()
            return self._send([self.records[rsns[i]] for i in kept], [rsns[i] for i in kept], True, (),
                              base_rsn, [fields[i] for i in kept])
        return None


def window_limit(level, round_trip_ns, block_ns=BLOCK_LATENCY_NS):
    """Average beats a packet below which the window, not the port, sets the rate."""
    return (round_trip_ns + block_ns) / HIF_PERIOD_NS / level.entries


def window_rate_gbps(level, beats_per_packet, round_trip_ns, block_ns=BLOCK_LATENCY_NS):
    return min(PORT_GBPS, level.entries * beats_per_packet * BEAT_BITS / (round_trip_ns + block_ns))


def idle_close_floor(level, round_trip_ns, block_ns=BLOCK_LATENCY_NS, period_ns=1.0):
    """Smallest IDLE_CLOSE at which packets closed on idle open no faster than entries are released.

    A packet closed on idle holds the packer for at least IDLE_CLOSE + 2 cycles: its record, then
    IDLE_CLOSE + 1 cycles without one.
    """
    return max(0, math.ceil((round_trip_ns + block_ns) / level.entries / period_ns) - 2)


def timeout_bounds(timeout, tick_div, entries):
    """Earliest and latest cycle after the close at which the scan marks an unacknowledged packet."""
    tick = max(tick_div, TICK_DIV_MIN)
    return (timeout - 1) * tick + 1, timeout * tick + entries + 3


def scan_ticks(entries):
    """Ticks of the shortest length within which the scan reads every entry once."""
    return math.ceil(entries / TICK_DIV_MIN)
