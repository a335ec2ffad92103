import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rtx_model as m


def test_crc_is_zlib():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    flits = [bytes(range(32)), bytes(range(32, 64))]
    expected = zlib.crc32(flits[0] + flits[1][:28] + bytes(4))
    assert m.crc32_packet(flits) == expected


def test_record_lengths():
    assert m.make_record(8, 1).granules == 2
    assert m.make_record(12, 1).granules == 3
    assert m.make_record(32, 1).beats == 1
    assert m.make_record(33, 1).beats == 2
    assert m.make_record(64, 1).granules == 16
    short = m.make_record(3, 1)
    assert short.length == 8 and short.length_error
    long = m.make_record(200, 1)
    assert long.length == 64 and long.beats == 2 and long.length_error


def test_single_record_packet_layout():
    record = m.make_record(12, 7)
    flits = m.build_packet(5, 5, False, [record])
    assert len(flits) == 1
    assert int.from_bytes(flits[0][0:4], "little") == 5 | (5 << 16)
    assert flits[0][8:20] == record.wire_bytes()
    assert flits[0][20:28] == bytes(8)
    packet = m.parse_packet(flits)
    assert packet.records == [record.wire_bytes()]


def test_tail_flit_when_granule7_used():
    # header plus six granules fills granules 0 to 7
    flits = m.build_packet(1, 1, False, [m.make_record(24, 3)])
    assert len(flits) == 2
    assert flits[1][:28] == bytes(28)
    assert len(m.parse_packet(flits).records) == 1


def test_record_continues_into_next_flit():
    records = [m.make_record(28, 1), m.make_record(8, 2)]
    flits = m.build_packet(0, 0, False, records)
    assert len(flits) == 2
    assert flits[1][0:4] == records[0].wire_bytes()[24:28]
    assert m.parse_packet(flits).records == [r.wire_bytes() for r in records]


def test_flush_pads_the_flit():
    records = [m.make_record(8, 1), m.make_record(8, 2)]
    flits = m.build_packet(0, 0, False, records, flushes=(0,))
    assert len(flits) == 2
    assert flits[0][16:32] == bytes(16)
    assert m.parse_packet(flits).records == [r.wire_bytes() for r in records]


def test_corrupted_crc_is_rejected():
    flits = m.build_packet(9, 9, False, [m.make_record(36, 4)])
    bad = bytearray(flits[-1])
    bad[28] ^= 0x01
    with pytest.raises(m.FormatError, match="crc"):
        m.parse_packet(flits[:-1] + [bytes(bad)])


def test_corrupted_payload_is_rejected():
    flits = m.build_packet(9, 9, False, [m.make_record(36, 4)])
    bad = bytearray(flits[0])
    bad[12] ^= 0x40
    with pytest.raises(m.FormatError):
        m.parse_packet([bytes(bad)] + flits[1:])


def test_nonzero_padding_is_rejected():
    flits = m.build_packet(2, 2, False, [m.make_record(8, 4)])
    bad = bytearray(flits[0])
    bad[20] = 1
    bad[28:32] = m.crc32_packet([bytes(bad)]).to_bytes(4, "little")
    with pytest.raises(m.FormatError, match="padding"):
        m.parse_packet([bytes(bad)])


def test_packet_record_count():
    records = [m.make_record(8, i + 1) for i in range(9)]
    with pytest.raises(m.FormatError):
        m.build_packet(0, 0, False, records)
    flits = m.build_packet(0, 0, False, records[:8])
    assert len(m.parse_packet(flits).records) == 8


def test_sources_never_mix():
    assert m.packet_breaks_allowed(False, False)
    assert not m.packet_breaks_allowed(False, True)
    assert not m.packet_breaks_allowed(True, True, 10, 11)
    assert m.packet_breaks_allowed(True, True, 10, 10)


def test_manifest_round_trip():
    fields = [(i % 2 == 1, i, 17 * i + 3) for i in range(8)]
    word = m.encode_manifest(0xBEEF, fields, True)
    assert word >> 121 == 0
    assert m.decode_manifest(word) == (0xBEEF, fields, True)


def test_merge_order_retire_before_ack():
    state = m.EntryState(bitmap=0b1100, closed=True)
    result = m.merge_entry(state, retire=True, ack_mask=0b0100, ack_nack=True)
    assert result.retired_copy == 0b1100
    assert result.cleared == 0
    assert not result.marked
    assert result.state.bitmap == 0 and not result.state.replay_pending


def test_repeated_nack_marks_again():
    engine = m.Engine()
    seq, _, _ = engine.fresh_packet([m.make_record(8, i + 1) for i in range(3)])
    assert not engine.ack(seq, 0b001, nack=True).dropped
    assert not engine.ack(seq, 0, nack=True).dropped
    assert engine.ack(seq, 0b001).dropped
    assert engine.ack_dropped == 1


def test_acknowledged_pending_entry_is_not_replayed():
    engine = m.Engine()
    seq, _, _ = engine.fresh_packet([m.make_record(8, 1), m.make_record(8, 2)])
    engine.ack(seq, 0b01, nack=True)
    engine.ack(seq, 0b10)
    assert engine.replay_next() is None
    assert sorted(engine.completed) == [0, 1]


def test_late_close_adds_a_tail_flit():
    record = m.make_record(12, 5)
    flits = m.build_packet(3, 3, False, [record], late_close=True)
    assert len(flits) == 2
    assert flits[0][8:20] == record.wire_bytes() and flits[0][20:32] == bytes(12)
    assert flits[1][:28] == bytes(28)
    assert m.parse_packet(flits).records == [record.wire_bytes()]


def test_nack_marks_only_a_nonzero_bitmap():
    state = m.EntryState(bitmap=0b11, closed=True)
    assert m.merge_entry(state, ack_mask=0b01, ack_nack=True).state.replay_pending
    assert not m.merge_entry(state, ack_mask=0b11, ack_nack=True).state.replay_pending


def test_completions_exactly_once_and_in_order():
    engine = m.Engine()
    seq, _, _ = engine.fresh_packet([m.make_record(8, i + 1) for i in range(4)])
    first = engine.ack(seq, 0b0101)
    assert first.completions == [m.completion_word(0, seq, False), m.completion_word(2, seq, False)]
    again = engine.ack(seq, 0b0101)
    assert again.dropped and not again.completions
    rest = engine.ack(seq, 0xFF)
    assert [w & 0xFFFF for w in rest.completions] == [1, 3]
    assert engine.ack_dropped == 1


def test_window_membership_wraps():
    window = m.Window(m.LONG_REACH.entries, first_seq=0xFFFE, first_entry=250)
    for _ in range(4):
        window.open()
    assert window.in_window(0xFFFE) and window.in_window(0x0001)
    assert not window.in_window(0x0002) and not window.in_window(0xFFFD)
    assert window.entry_of(0x0001) == 253


def test_out_of_window_ack_is_dropped():
    engine = m.Engine()
    seq, _, _ = engine.fresh_packet([m.make_record(8, 1)])
    assert engine.ack(seq + 5, 1).dropped
    assert engine.ack(seq, 1).completions
    assert engine.ack(seq, 1).dropped
    assert engine.ack_dropped == 2


def test_replay_carries_only_unacknowledged_records():
    engine = m.Engine()
    records = [m.make_record(12, i + 1) for i in range(3)]
    seq, _, _ = engine.fresh_packet(records)
    engine.ack(seq, 0b101, nack=True)
    replay_seq, _, flits = engine.replay_next()
    assert replay_seq == seq + 1
    packet = m.parse_packet(flits)
    assert packet.replay and packet.records == [records[1].wire_bytes()]
    assert engine.ack(seq, 0b010).dropped
    done = engine.ack(replay_seq, 0b1)
    assert done.completions == [m.completion_word(1, replay_seq, True)]
    assert sorted(engine.completed) == [0, 1, 2]


def test_full_window_picks_only_the_tail():
    engine = m.Engine(entries=4)
    seqs = [engine.fresh_packet([m.make_record(8, i + 1)])[0] for i in range(4)]
    assert not engine.window.can_open()
    engine.ack(seqs[2], 0, nack=True)
    assert engine.replay_next() is None
    engine.window.timeout(seqs[0])
    replay_seq, _, _ = engine.replay_next()
    assert replay_seq == 4
    engine.ack(seqs[1], 1)
    assert engine.replay_next()[0] == 5


# sizes of each level as the specification gives them
SIZES = {
    "borkum_rtx": dict(entries=160, slots=512, store_kib=16, quiet=1024, id_value=0x52545804,
                       round_trip=600, macros=4, word_bits=121),
    "borkum_rtx_lr": dict(entries=256, slots=1024, store_kib=32, quiet=2048, id_value=0x52545884,
                          round_trip=1200, macros=8, word_bits=128),
}

levels = pytest.mark.parametrize("level", [m.BASE, m.LONG_REACH], ids=lambda level: level.name)


@levels
def test_level_sizes(level):
    size = SIZES[level.name]
    assert (level.entries, level.slots, level.quiet_cycles, level.id_value) == (
        size["entries"], size["slots"], size["quiet"], size["id_value"])
    assert level.slots * m.BEAT_BYTES == size["store_kib"] * 1024
    store = m.SlotStore(level)
    macros = {name for slot in range(level.slots) for name in store.location(slot)[:2]}
    assert len(macros) == size["macros"]


@levels
def test_store_takes_exactly_its_slots(level):
    engine = m.Engine(level)
    packets = [engine.fresh_packet([m.make_record(8, 8 * p + i + 1) for i in range(8)])[0]
               for p in range(SIZES[level.name]["slots"] // 8)]
    assert engine.store.free_count() == 0
    with pytest.raises(m.StoreFull):
        engine.fresh_packet([m.make_record(8, 9999)])
    assert engine.read_register(0x03) == SIZES[level.name]["slots"]
    engine.ack(packets[3], 0b100)
    engine.fresh_packet([m.make_record(8, 9999)])
    assert engine.store.free_count() == 0


@levels
def test_window_holds_its_entries(level):
    engine = m.Engine(level)
    for tag in range(SIZES[level.name]["entries"]):
        engine.fresh_packet([m.make_record(8, tag + 1)])
    with pytest.raises(m.FormatError, match="window full"):
        engine.fresh_packet([m.make_record(8, 9999)])


@levels
def test_slots_map_to_one_row_each(level):
    store = m.SlotStore(level)
    places = [store.location(slot) for slot in range(level.slots)]
    assert len(set(places)) == level.slots
    assert all(address < 256 for _, _, address in places)
    upper = [lo for lo, _, _ in places[512:]]
    assert all(name.startswith("u_store/g_upper.u_bank") for name in upper)
    with pytest.raises(m.FormatError):
        store.location(level.slots)


@levels
def test_pairs_stay_in_one_group_and_depth(level):
    store = m.SlotStore(level)
    firsts = []
    while store.free_count() >= 2:
        try:
            firsts.append(store.allocate(2))
        except m.StoreFull:
            break
    assert len(firsts) == level.slots // 2
    for first in firsts:
        assert first // m.SLOT_GROUP == (first + 1) // m.SLOT_GROUP
        assert first // m.DEPTH_SLOTS == (first + 1) // m.DEPTH_SLOTS


@levels
def test_manifest_word_width(level):
    fields = [(True, 7, level.slots - 1)] * 8
    word = m.encode_manifest(0xFFFF, fields, False, level)
    assert word.bit_length() == SIZES[level.name]["word_bits"] - (level.replay_bit is not None)
    assert m.decode_manifest(word, level)[:2] == (0xFFFF, fields)
    with pytest.raises(m.FormatError, match="outside"):
        m.encode_manifest(0, [(False, 0, level.slots)], False, level)


def test_long_reach_manifest_layout():
    level = m.LONG_REACH
    word = m.encode_manifest(0x1234, [(False, 0, 0)] * 7 + [(True, 5, 0x3FF)], False, level)
    assert word & 0xFFFF == 0x1234
    assert word >> 114 == (1 << 13) | (5 << 10) | 0x3FF
    assert level.replay_bit is None
    with pytest.raises(m.FormatError, match="flag vector"):
        m.encode_manifest(0, [(False, 0, 0)], True, level)
    assert m.BASE.replay_bit == 120


@levels
def test_replay_of_two_beat_records_frees_every_slot(level):
    engine = m.Engine(level)
    records = [m.make_record(64, i + 1) for i in range(8)]
    seq, entry, _ = engine.fresh_packet(records)
    assert engine.store.free_count() == level.slots - 16
    engine.ack(seq, 0, nack=True)
    replay_seq, replay_entry, flits = engine.replay_next()
    assert len(m.parse_packet(flits).records) == 8
    if level.replay_bit is None:
        assert engine.manifest.flags[replay_entry]
        assert engine.manifest.words[replay_entry] >> 128 == 0
    done = engine.ack(replay_seq, 0xFF)
    assert done.completions == [m.completion_word(rsn, replay_seq, True) for rsn in range(8)]
    assert all(word >> 32 & 1 for word in done.completions)
    assert engine.store.free_count() == level.slots


@levels
def test_flag_vector_is_rewritten_by_the_next_close(level):
    engine = m.Engine(level, entries=2)
    first, _, _ = engine.fresh_packet([m.make_record(8, 1)])
    engine.ack(first, 0, nack=True)
    replay_seq, _, _ = engine.replay_next()
    engine.ack(replay_seq, 1)
    fresh, entry, _ = engine.fresh_packet([m.make_record(8, 2)])
    assert engine.manifest.read(entry)[2] is False
    assert engine.ack(fresh, 1).completions == [m.completion_word(1, fresh, False)]


@levels
def test_id_register(level):
    engine = m.Engine(level)
    value = engine.read_register(0x00)
    assert value == SIZES[level.name]["id_value"]
    assert bool(value >> 7 & 1) == (level is m.LONG_REACH)
    assert value >> 8 == 0x525458


@levels
def test_old_ack_within_the_round_trip_finds_the_quiet_time(level):
    engine = m.Engine(level)
    old_seq, _, _ = engine.fresh_packet([m.make_record(8, 1)])
    engine.core_reset()
    engine.advance(SIZES[level.name]["round_trip"])
    assert engine.quiet
    stale = engine.ack(old_seq, 1)
    assert stale.dropped and not stale.completions and engine.ack_dropped == 0
    with pytest.raises(m.FormatError, match="quiet"):
        engine.fresh_packet([m.make_record(8, 2)])
    engine.advance(SIZES[level.name]["quiet"])
    assert engine.read_register(0x03) == 0
    seq, _, _ = engine.fresh_packet([m.make_record(8, 2)])
    assert seq == old_seq == 0
    assert engine.ack(seq, 1).completions == [m.completion_word(0, 0, False)]


def test_base_quiet_time_is_short_for_a_long_reach_fabric():
    # an old ack 1,200 cycles after the reset meets the new packet of its sequence number
    engine = m.Engine(m.BASE)
    engine.fresh_packet([m.make_record(8, 1)])
    engine.core_reset()
    engine.advance(m.BASE.quiet_cycles)
    seq, _, _ = engine.fresh_packet([m.make_record(8, 2)])
    engine.advance(m.LONG_REACH.round_trip_ns - m.BASE.quiet_cycles)
    assert not engine.quiet
    assert engine.ack(0, 1).completions == [m.completion_word(0, seq, False)]
    assert m.LONG_REACH.quiet_cycles > m.LONG_REACH.round_trip_ns > m.BASE.quiet_cycles


@levels
def test_record_numbers_wrap_inside_a_packet(level):
    engine = m.Engine(level)
    engine.next_rsn = 0xFFFD
    seq, _, _ = engine.fresh_packet([m.make_record(8, i + 1) for i in range(8)])
    rsns = [word & 0xFFFF for word in engine.ack(seq, 0xFF).completions]
    assert rsns == [0xFFFD, 0xFFFE, 0xFFFF, 0, 1, 2, 3, 4]


@levels
def test_numbers_do_not_wrap_inside_the_window(level):
    # records in flight are bounded by the slots and packets by the entries, and a sequence number
    # comes back only after 65,536 packets of at least one cycle each
    assert level.slots < m.RSN_MOD
    assert m.SEQ_MOD - level.entries > level.quiet_cycles
    window = m.Window(level.entries, first_seq=0xFFFF - level.entries // 2)
    for _ in range(level.entries):
        window.open()
    assert not window.can_open()
    assert not window.in_window((window.tail_seq - 1) % m.SEQ_MOD)
    assert not window.in_window(window.head_seq)


def test_long_reach_window_limit():
    level = m.LONG_REACH
    assert m.window_limit(level, 1200) == pytest.approx(3.875)
    assert m.window_rate_gbps(level, 3, 1200) == pytest.approx(158.56, abs=0.01)
    assert m.window_rate_gbps(level, 3, 1200, block_ns=0) == pytest.approx(163.84)
    assert m.window_rate_gbps(level, 4, 1200) == pytest.approx(m.PORT_GBPS)
    assert m.window_rate_gbps(level, 2, 1200) == pytest.approx(105.70, abs=0.01)
    assert m.idle_close_floor(level, 1200) == 3
    assert m.IDLE_CLOSE_RESET >= 3


def test_base_window_limit():
    assert m.window_limit(m.BASE, 600) == pytest.approx(3.2)
    assert m.idle_close_floor(m.BASE, 600) == 2


def test_timeout_covers_the_long_reach_round_trip():
    earliest, latest = m.timeout_bounds(m.TIMEOUT_RESET, m.TICK_DIV_RESET, m.LONG_REACH.entries)
    assert (earliest, latest) == (1985, 2307)
    assert earliest > 1200 + 16
    assert m.timeout_bounds(20, 64, 256)[0] == 1217
    assert m.timeout_bounds(4, 1, 256)[0] == 25


@levels
def test_scan_sees_every_entry_before_the_age_wraps(level):
    ticks = m.scan_ticks(level.entries)
    assert ticks <= 32
    assert 63 + ticks + 1 < m.AGE_MOD
