import zlib
from dataclasses import dataclass, field

GRANULE_BYTES = 4
FLIT_GRANULES = 8
FLIT_BYTES = GRANULE_BYTES * FLIT_GRANULES
BEAT_BYTES = 32
MIN_LENGTH = 8
MAX_LENGTH = 64
MAX_RECORDS = 8
SEQ_MOD = 1 << 16
RSN_MOD = 1 << 16
ENTRIES = 256


class FormatError(Exception):
    pass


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


def encode_manifest(base_rsn, records, replay):
    """records: (two_beat, rsn_offset, slot) per record"""
    word = base_rsn & 0xFFFF
    for index, (two_beat, rsn_offset, slot) in enumerate(records):
        field_value = (int(two_beat) << 12) | ((rsn_offset & 7) << 9) | (slot & 0x1FF)
        word |= field_value << (16 + 13 * index)
    word |= int(replay) << 120
    return word


def decode_manifest(word):
    base_rsn = word & 0xFFFF
    records = []
    for index in range(MAX_RECORDS):
        field_value = (word >> (16 + 13 * index)) & 0x1FFF
        records.append((bool(field_value >> 12), (field_value >> 9) & 7, field_value & 0x1FF))
    return base_rsn, records, bool(word >> 120 & 1)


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
    def __init__(self, entries=ENTRIES, first_seq=0, first_entry=0):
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

    def __init__(self, entries=ENTRIES):
        self.window = Window(entries)
        self.next_rsn = 0
        self.records = {}
        self.len_errors = 0
        self.ack_dropped = 0
        self.packets = 0
        self.replays = 0
        self.completed = {}

    def _send(self, records, rsns, replay, flushes):
        seq, entry = self.window.open(replay)
        flits = build_packet(seq, entry, replay, records, flushes)
        self.window.close(entry, rsns)
        self.packets += 1
        self.replays += int(replay)
        return seq, entry, flits

    def fresh_packet(self, records, flushes=()):
        rsns = []
        for record in records:
            rsn = self.next_rsn
            self.next_rsn = (self.next_rsn + 1) % RSN_MOD
            self.records[rsn] = record
            self.len_errors += int(record.length_error)
            rsns.append(rsn)
        return self._send(records, rsns, False, flushes)

    def ack(self, seq, mask, nack=False):
        result, _ = self.window.apply(seq, mask, nack)
        if result.dropped:
            self.ack_dropped += 1
        for word in result.completions:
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
            copy = self.window.retire(seq)
            kept = [rsns[i] for i in range(len(rsns)) if copy >> i & 1]
            self.window.release()
            return self._send([self.records[rsn] for rsn in kept], kept, True, ())
        return None
