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
    window = m.Window(first_seq=0xFFFE, first_entry=250)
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
