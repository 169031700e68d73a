"""Reference model against cases worked by hand from the interface specification."""

import random

import pytest

import packets
import program
from parser_model import (ADDR_COMMIT, COUNTER_BEYOND_PACKET, COUNTER_BEYOND_WINDOW,
                          COUNTER_CLAMP, COUNTER_MISS, COUNTER_PACKETS,
                          COUNTER_UNFINISHED, Counters, CTL_DATA, CTL_HEADER,
                          Entry, INVALID_ENTRY, MODE_FIELD,
                          MODE_FLAG_COUNT, OP_WRITE, STATUS_BAD,
                          STATUS_DONE, STATUS_RESTART, Stage, TileRegisters,
                          split_header, table_ring_words)

STATE = 0x21


def window_of(prefix):
    return bytes(prefix).ljust(128, b"\0")


def length_entry(**fields):
    values = dict(value=0, mask=0, state_value=STATE, state_mask=0xFF,
                  next_state=0x22, next_offset=0, header_type=3)
    values.update(fields)
    return Entry(**values)


def run(entries, window, state=STATE, offset=0, pos=0, meta=1500, valid=True, done=False):
    return Stage(entries).process(valid, window, meta, state, offset, pos, done)


def stripped(entries, window, **options):
    return run(entries, window, **options).pos - options.get("pos", 0)


# Field form of the header length

IPV4 = length_entry(length_mode=MODE_FIELD, field_pos=0, shift=0, field_mask=0x0F, scale=2)


@pytest.mark.parametrize("first_byte, length", [(0x45, 20), (0x46, 24), (0x4F, 60), (0x40, 0)])
def test_ipv4_header_length(first_byte, length):
    assert stripped([IPV4], window_of([first_byte])) == length


IPV6_OPTIONS = length_entry(length_mode=MODE_FIELD, base=8, field_pos=1, field_mask=0xFF, scale=3)


@pytest.mark.parametrize("units, length", [(0, 8), (1, 16), (6, 56)])
def test_ipv6_extension_length(units, length):
    output = run([IPV6_OPTIONS], window_of([6, units]))
    assert output.pos == length
    assert output.result & 0x7 == 0


def test_ipv6_extension_length_255_clamps():
    # 8 + (255 << 3) = 2048, so 63 bytes go and the clamp flag is set
    output = run([IPV6_OPTIONS], window_of([6, 255]))
    assert output.pos == 63
    assert output.result & 0x1 == 1


GENEVE = length_entry(length_mode=MODE_FIELD, base=8, field_pos=0, field_mask=0x3F, scale=2)


@pytest.mark.parametrize("option_words, length", [(0, 8), (1, 12), (13, 60), (14, 63)])
def test_geneve_option_length(option_words, length):
    # OptLen 0 is 8 bytes: the shift applies to the masked field, not to the sum
    assert stripped([GENEVE], window_of([option_words, 0, 0x65, 0x58])) == length


TCP = length_entry(length_mode=MODE_FIELD, field_pos=12, shift=4, field_mask=0x0F, scale=2)


@pytest.mark.parametrize("offset_byte, length", [(0x50, 20), (0x80, 32), (0xF0, 60), (0x5F, 20)])
def test_tcp_data_offset(offset_byte, length):
    window = bytearray(128)
    window[12] = offset_byte
    assert stripped([TCP], bytes(window)) == length


def test_ah_length():
    ah = length_entry(length_mode=MODE_FIELD, base=8, field_pos=1, field_mask=0xFF, scale=2)
    assert stripped([ah], window_of([6, 4])) == 24


# Flag-count form: GRE

GRE_ENTRIES = [
    length_entry(value=protocol, mask=0x0007FFFF, length_mode=MODE_FLAG_COUNT,
                 base=4, field_pos=0, field_mask=0xB0, scale=2, next_state=next_state,
                 header_type=11)
    for protocol, next_state in ((0x0800, 0x30), (0x86DD, 0x31), (0x6558, 0x32))
]


@pytest.mark.parametrize("pattern", range(8))
@pytest.mark.parametrize("protocol, next_state", [(0x0800, 0x30), (0x86DD, 0x31), (0x6558, 0x32)])
def test_gre_flag_patterns(pattern, protocol, next_state):
    checksum, key, sequence = bool(pattern & 4), bool(pattern & 2), bool(pattern & 1)
    header = packets.gre(protocol, checksum, key, sequence)
    output = run(GRE_ENTRIES, window_of(header))
    assert output.pos == 4 * (1 + checksum + key + sequence) == len(header)
    assert output.state == next_state
    assert output.result >> 12 == 11


def test_gre_routing_flag_does_not_count():
    header = bytes([0x40, 0, 0x08, 0])
    assert stripped(GRE_ENTRIES, window_of(header)) == 4


def test_reserved_length_mode_is_fixed():
    entry = length_entry(length_mode=3, base=12, field_pos=0, field_mask=0xFF, scale=3)
    assert stripped([entry], window_of([0xFF])) == 12


# Stage result and flags

def test_result_fields():
    entry = length_entry(base=40, header_type=4)
    output = run([entry], window_of([]), pos=14)
    assert output.result == 4 << 12 | 14 << 3
    assert output.valid


def test_beyond_window():
    entry = length_entry(base=40)
    assert run([entry], window_of([]), pos=88, meta=2000).result & 0x7 == 0
    assert run([entry], window_of([]), pos=89, meta=2000).result & 0x7 == 0x4


def test_beyond_packet():
    entry = length_entry(base=40)
    assert run([entry], window_of([]), pos=14, meta=0xABCD_0000_0036).result & 0x7 == 0
    assert run([entry], window_of([]), pos=14, meta=0xABCD_0000_0035).result & 0x7 == 0x2


def test_flags_use_clamped_length_without_wrap():
    # 500 + 63 is above 512, and the position wraps but the flags do not
    output = run([IPV6_OPTIONS], window_of([6, 200]), pos=500, meta=550)
    assert output.pos == (500 + 63) % 512
    assert output.result & 0x7 == 0x7
    assert output.result >> 3 & 0x1FF == 500


def test_type_zero_gives_empty_result_but_strips():
    entry = length_entry(base=63, header_type=0)
    output = run([entry], window_of([]), pos=100, meta=10)
    assert output.result == 0
    assert output.pos == 163
    assert not output.result_miss


def test_miss():
    entry = length_entry(value=0x0800 << 16, mask=0xFFFF0000, base=14)
    window = window_of([0x86, 0xDD, 1, 2])
    output = run([entry], window, state=STATE, offset=0, pos=30)
    assert output.result_miss and output.done
    assert output.result == 0
    assert output.window == window
    assert (output.state, output.offset, output.pos) == (STATE, 0, 30)


def test_state_mask_miss():
    entry = length_entry(state_value=0x10, state_mask=0xF0, base=4)
    assert not run([entry], window_of([]), state=0x1F).result_miss
    assert run([entry], window_of([]), state=0x2F).result_miss


def test_invalid_entry_never_hits():
    entry = length_entry(valid=False)
    assert run([entry], window_of([])).result_miss


def test_end_state():
    entry = length_entry(base=20, next_state=0xFF)
    output = run([entry], window_of([]))
    assert output.done and not output.result_miss
    assert output.state == 0xFF
    assert run([length_entry(next_state=0xFE)], window_of([])).done is False


def test_first_hit_priority():
    entries = [INVALID_ENTRY,
               length_entry(value=0x12000000, mask=0xFF000000, base=8, header_type=5),
               length_entry(value=0, mask=0, base=16, header_type=6)]
    output = run(entries, window_of([0x12]))
    assert output.hit_index == 1 and output.pos == 8 and output.result >> 12 == 5
    output = run(entries, window_of([0x13]))
    assert output.hit_index == 2 and output.pos == 16


def test_lookahead_offset_and_clamp_to_28():
    window = bytes(range(128))
    entry = length_entry(value=0x1C1D1E1F, mask=0xFFFFFFFF, base=4)
    for offset in (28, 29, 30, 31):
        assert not run([entry], window, offset=offset).result_miss
    assert run([entry], window, offset=27).result_miss


def test_rotation_wraps():
    window = bytes(range(128))
    output = run([length_entry(base=63)], window)
    assert output.window == bytes((index + 63) % 128 for index in range(128))
    assert output.window[65] == 0


def test_inactive_stage_passes_through():
    window = bytes(range(128))
    for valid, done in ((False, False), (True, True), (False, True)):
        output = run([length_entry(base=8)], window, valid=valid, done=done, pos=7)
        assert output.window == window and output.pos == 7 and output.state == STATE
        assert output.result == 0 and not output.result_miss
        assert output.done == done and output.valid == valid


# Whole parser

def test_parser_ethernet_ipv4_tcp():
    parser = program.build_parser(40)
    packet = packets.frame([packets.ethernet(0x0800), packets.ipv4(6, options=b"\x01" * 8),
                            packets.tcp(8)], 100)
    vector, flags = parser.process(packet.window, packet.meta)
    results = [vector >> (16 * stage) & 0xFFFF for stage in range(8)]
    assert results[:3] == [program.TYPE_ETHERNET << 12,
                           program.TYPE_IPV4 << 12 | 14 << 3,
                           program.TYPE_TCP << 12 | 42 << 3]
    assert results[3:] == [0] * 5
    assert flags == (True, False, False, False, False, False)


def test_parser_vxlan_tunnel_fills_seven_slots():
    parser = program.build_parser(40)
    packet = packets.frame([packets.ethernet(0x8100), packets.vlan(0x0800), packets.ipv4(17),
                            packets.udp(4789), packets.vxlan(), packets.ethernet(0x0800),
                            packets.ipv4(6), packets.tcp()], 200)
    vector, flags = parser.process(packet.window, packet.meta)
    types = [vector >> (16 * stage + 12) & 0xF for stage in range(8)]
    assert types == [1, 2, 3, 8, 10, 1, 3, 9]
    assert not any(flags[1:])


def test_parser_miss_flag():
    parser = program.build_parser(40)
    packet = packets.frame([packets.ethernet(0x0800), packets.ipv4(17), packets.udp(4789),
                            packets.vxlan(flags=0)], 100)
    vector, flags = parser.process(packet.window, packet.meta)
    assert flags == (True, True, False, False, False, False)
    assert vector >> 48 == 0


def test_parser_unfinished_flag():
    parser = program.build_parser(40)
    packet = packets.frame([packets.ethernet(0x8100), packets.vlan(0x86DD), packets.ipv6(0),
                            packets.ipv6_options(60), packets.ipv6_options(17),
                            packets.udp(4789), packets.vxlan()] + packets.inner_tcp_ipv4(), 300)
    vector, flags = parser.process(packet.window, packet.meta)
    assert flags == (True, False, False, False, False, True)
    assert vector >> 112 == program.TYPE_ETHERNET << 12 | 90 << 3


def test_power_virus_hits_last_entry_and_strips_63():
    entries = 40
    parser = program.build_parser(entries, program.STRESS_STATE, program.STRESS_OFFSET)
    packet = packets.power_virus(random.Random(1))
    outputs = parser.trace(packet.window, packet.meta)
    for stage, output in enumerate(outputs):
        assert output.hit_index == entries - 1
        assert output.pos == 63 * (stage + 1) % 512
    _, flags = parser.process(packet.window, packet.meta)
    assert flags[COUNTER_BEYOND_WINDOW] and flags[COUNTER_BEYOND_PACKET]
    assert flags[COUNTER_UNFINISHED]


def test_program_fits_and_small_tile_is_refused():
    tables, start_state, start_offset = program.build_tables(40)
    assert (start_state, start_offset) == (program.ETH, 12)
    assert all(len(table) == 40 for table in tables)
    assert all(table[-1] == program.stress_entry() for table in tables)
    with pytest.raises(program.ProgramError):
        program.build_tables(max(program.stage_requirements()) - 1)


def test_random_packets_parse_without_miss():
    parser = program.build_parser(40)
    for packet in packets.random_packets(5, 300):
        vector, flags = parser.process(packet.window, packet.meta)
        assert not flags[COUNTER_MISS], packet.description
        assert vector & 0xFFFF == program.TYPE_ETHERNET << 12 | (packet.length < 14) << 1


# Table words and ring registers

def test_entry_words_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(4)]
        words[2] &= ~0x7
        words[3] &= ~0x3
        entry = Entry.from_words(words, valid=True)
        assert entry.words() == words
        assert entry.readback_words()[2] == words[2] | 1


def test_tile_registers_commit_and_restart():
    registers = TileRegisters(40)
    entry = length_entry(base=12)
    for address, word in enumerate(entry.words()):
        assert registers.write(address, word) == STATUS_DONE
    assert registers.write(ADDR_COMMIT, 7 | 1 << 8) == STATUS_DONE
    assert registers.entries[7] == entry
    assert registers.write(ADDR_COMMIT, 40 | 1 << 8) == STATUS_BAD
    assert registers.read(0x100 + 4 * 7 + 2) == STATUS_DONE
    assert registers.fetch() == (STATUS_DONE, entry.words()[2] | 1)
    assert registers.read(0x100 + 4 * 40) == STATUS_BAD
    assert registers.read(ADDR_COMMIT) == STATUS_BAD
    registers.restart = True
    assert registers.write(1, 0) == STATUS_RESTART
    assert registers.write(ADDR_COMMIT, 7) == STATUS_RESTART
    assert registers.write(0, 0) == STATUS_DONE
    assert registers.write(1, 0) == STATUS_DONE
    registers.ring_reset()
    assert not registers.entries[7].valid


def test_table_ring_words():
    table = [length_entry(base=4), INVALID_ENTRY]
    words = table_ring_words(table, hop=3)
    headers = [data for ctl, data in words if ctl == CTL_HEADER]
    assert [split_header(word) for word in headers[:5]] == \
        [(OP_WRITE, 3, 0, address) for address in (0, 1, 2, 3, ADDR_COMMIT)]
    assert all(words[index + 1][0] == CTL_DATA for index, (ctl, _) in enumerate(words)
               if ctl == CTL_HEADER)
    header_times = [index for index, (ctl, _) in enumerate(words) if ctl == CTL_HEADER]
    commit_time, next_time = header_times[4], header_times[5]
    assert next_time - commit_time >= 8
    assert words[header_times[4] + 1][1] == 0 | 1 << 8
    assert words[header_times[9] + 1][1] == 1


def test_counter_snapshot():
    counters = Counters()
    counters.values[2] = (5 << 32) | 0xFFFFFFFE
    counters.count([True, False, True, False, False, False])
    assert counters.read_low(2) == 0xFFFFFFFF
    counters.count([True, False, True, False, False, False])
    assert counters.read_high(2) == 5
    assert counters.read_low(2) == 0
    assert counters.read_high(2) == 6
    counters.values[0] = (1 << 48) - 1
    counters.count([True] + [False] * 5)
    assert counters.read_low(0) == 0 and counters.read_high(0) == 0


def test_counter_classes():
    flags = [True, True, True, True, True, True]
    assert [COUNTER_PACKETS, COUNTER_MISS, COUNTER_CLAMP, COUNTER_BEYOND_PACKET,
            COUNTER_BEYOND_WINDOW, COUNTER_UNFINISHED] == list(range(6))
    counters = Counters()
    counters.count(flags)
    assert counters.values == [1] * 6
