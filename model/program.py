"""Protocol program of the header parser.

``build_tables(entries)`` returns ``(tables, start_state, start_offset)``:
eight lists of ``entries`` Entry objects, one per stage. Each stage holds the
entries of the states that a packet can be in at that stage's depth, and its
last entry is the stress entry (see ``STRESS_STATE``). A stage that needs
more entries than it has raises ``ProgramError``.
"""

from dataclasses import dataclass

from parser_model import (END_STATE, Entry, INVALID_ENTRY, MODE_FIELD,
                          MODE_FIXED, MODE_FLAG_COUNT, Parser)

STAGES = 8


class ProgramError(Exception):
    pass


# Header types reported in the stage result
TYPE_ETHERNET = 1
TYPE_VLAN = 2
TYPE_IPV4 = 3
TYPE_IPV6 = 4
TYPE_IPV6_OPTIONS = 5
TYPE_IPV6_FRAGMENT = 6
TYPE_AH = 7
TYPE_UDP = 8
TYPE_TCP = 9
TYPE_VXLAN = 10
TYPE_GRE = 11
TYPE_GENEVE = 12
TYPE_STRESS = 15

# Parse states
ETH = 0x01
VLAN = 0x02
DOUBLE_VLAN = 0x0E
IPV4 = 0x03
IPV6 = 0x04
IPV6_OPTIONS = 0x05
IPV6_OPTIONS_LAST = 0x06
IPV6_FRAGMENT = 0x07
AH = 0x08
UDP = 0x09
TCP = 0x0A
VXLAN = 0x0B
GRE = 0x0C
GENEVE = 0x0D
INNER_ETH = 0x11
INNER_IPV4 = 0x13
INNER_IPV6 = 0x14
INNER_UDP = 0x19

# The host sets START_STATE to this state to make every stage take its last
# entry with a 63-byte strip (the power-virus workload). No header leads to it.
STRESS_STATE = 0xF0
STRESS_OFFSET = 0

START_STATE = ETH
START_OFFSET = 12

# EtherTypes and IP protocol numbers
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_QINQ = 0x88A8
ETHERTYPE_BRIDGING = 0x6558
PROTO_HOP_BY_HOP = 0
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_ROUTING = 43
PROTO_FRAGMENT = 44
PROTO_GRE = 47
PROTO_AH = 51
PROTO_DEST_OPTIONS = 60
PORT_VXLAN = 4789
PORT_GENEVE = 6081


@dataclass(frozen=True)
class Header:
    """How a state's header is sized and where its next-protocol field is."""
    header_type: int
    lookahead_offset: int
    length_mode: int = MODE_FIXED
    base: int = 0
    field_pos: int = 0
    shift: int = 0
    field_mask: int = 0
    scale: int = 0


HEADERS = {
    ETH: Header(TYPE_ETHERNET, 12, base=14),
    VLAN: Header(TYPE_VLAN, 2, base=4),
    DOUBLE_VLAN: Header(TYPE_VLAN, 4, base=8),
    IPV4: Header(TYPE_IPV4, 6, MODE_FIELD, base=0, field_pos=0, shift=0, field_mask=0x0F, scale=2),
    IPV6: Header(TYPE_IPV6, 6, base=40),
    IPV6_OPTIONS: Header(TYPE_IPV6_OPTIONS, 0, MODE_FIELD, base=8, field_pos=1, field_mask=0xFF, scale=3),
    IPV6_OPTIONS_LAST: Header(TYPE_IPV6_OPTIONS, 0, MODE_FIELD, base=8, field_pos=1, field_mask=0xFF, scale=3),
    IPV6_FRAGMENT: Header(TYPE_IPV6_FRAGMENT, 0, base=8),
    AH: Header(TYPE_AH, 0, MODE_FIELD, base=8, field_pos=1, field_mask=0xFF, scale=2),
    UDP: Header(TYPE_UDP, 2, base=8),
    TCP: Header(TYPE_TCP, 12, MODE_FIELD, base=0, field_pos=12, shift=4, field_mask=0x0F, scale=2),
    VXLAN: Header(TYPE_VXLAN, 0, base=8),
    GRE: Header(TYPE_GRE, 0, MODE_FLAG_COUNT, base=4, field_pos=0, field_mask=0xB0, scale=2),
    GENEVE: Header(TYPE_GENEVE, 0, MODE_FIELD, base=8, field_pos=0, field_mask=0x3F, scale=2),
    INNER_ETH: Header(TYPE_ETHERNET, 12, base=14),
    INNER_IPV4: Header(TYPE_IPV4, 6, MODE_FIELD, base=0, field_pos=0, field_mask=0x0F, scale=2),
    INNER_IPV6: Header(TYPE_IPV6, 6, base=40),
    INNER_UDP: Header(TYPE_UDP, 0, base=8),
    STRESS_STATE: Header(TYPE_STRESS, STRESS_OFFSET, MODE_FIELD, base=63, field_pos=0, field_mask=0xFF, scale=3),
}


def ethertype(value):
    return value << 16, 0xFFFF0000


def inner_ethertype(value):
    return value, 0x0000FFFF


def ip_protocol(value):
    # Next header in lookahead byte 0
    return value << 24, 0xFF000000


def ipv4_protocol(value):
    # Lookahead at offset 6 holds flags and fragment offset, TTL and protocol.
    # A later fragment (offset not 0) falls to the end entry.
    return value, 0x1FFF00FF


def udp_port(value):
    return value << 16, 0xFFFF0000


def gre_protocol(value):
    # Version 0, any C, K and S flags
    return value, 0x0007FFFF


def geneve_protocol(value):
    return value, 0xC000FFFF


ANY = (0, 0)

# Transitions: (state, (value, mask), next state). An entry with next state
# END_STATE ends the parse with the current header reported.
TRANSITIONS = [
    (ETH, ethertype(ETHERTYPE_VLAN), VLAN),
    (ETH, ethertype(ETHERTYPE_QINQ), DOUBLE_VLAN),
    (ETH, ethertype(ETHERTYPE_IPV4), IPV4),
    (ETH, ethertype(ETHERTYPE_IPV6), IPV6),
    (ETH, ANY, END_STATE),

    # A service tag and its customer tag are taken as one 8-byte header, and
    # the lookahead at offset 4 holds the customer tag and the EtherType.
    (DOUBLE_VLAN, inner_ethertype(ETHERTYPE_IPV4), IPV4),
    (DOUBLE_VLAN, inner_ethertype(ETHERTYPE_IPV6), IPV6),
    (DOUBLE_VLAN, ANY, END_STATE),

    (VLAN, ethertype(ETHERTYPE_IPV4), IPV4),
    (VLAN, ethertype(ETHERTYPE_IPV6), IPV6),
    (VLAN, ANY, END_STATE),

    (IPV4, ipv4_protocol(PROTO_TCP), TCP),
    (IPV4, ipv4_protocol(PROTO_UDP), UDP),
    (IPV4, ipv4_protocol(PROTO_GRE), GRE),
    (IPV4, ipv4_protocol(PROTO_AH), AH),
    (IPV4, ANY, END_STATE),

    (IPV6, ip_protocol(PROTO_TCP), TCP),
    (IPV6, ip_protocol(PROTO_UDP), UDP),
    (IPV6, ip_protocol(PROTO_HOP_BY_HOP), IPV6_OPTIONS),
    (IPV6, ip_protocol(PROTO_ROUTING), IPV6_OPTIONS),
    (IPV6, ip_protocol(PROTO_DEST_OPTIONS), IPV6_OPTIONS),
    (IPV6, ip_protocol(PROTO_FRAGMENT), IPV6_FRAGMENT),
    (IPV6, ip_protocol(PROTO_AH), AH),
    (IPV6, ip_protocol(PROTO_GRE), GRE),
    (IPV6, ANY, END_STATE),

    (IPV6_OPTIONS, ip_protocol(PROTO_TCP), TCP),
    (IPV6_OPTIONS, ip_protocol(PROTO_UDP), UDP),
    (IPV6_OPTIONS, ip_protocol(PROTO_ROUTING), IPV6_OPTIONS_LAST),
    (IPV6_OPTIONS, ip_protocol(PROTO_DEST_OPTIONS), IPV6_OPTIONS_LAST),
    (IPV6_OPTIONS, ip_protocol(PROTO_FRAGMENT), IPV6_FRAGMENT),
    (IPV6_OPTIONS, ANY, END_STATE),

    (IPV6_OPTIONS_LAST, ip_protocol(PROTO_TCP), TCP),
    (IPV6_OPTIONS_LAST, ip_protocol(PROTO_UDP), UDP),
    (IPV6_OPTIONS_LAST, ANY, END_STATE),

    (IPV6_FRAGMENT, ANY, END_STATE),

    (AH, ip_protocol(PROTO_TCP), TCP),
    (AH, ip_protocol(PROTO_UDP), UDP),
    (AH, ANY, END_STATE),

    (UDP, udp_port(PORT_VXLAN), VXLAN),
    (UDP, udp_port(PORT_GENEVE), GENEVE),
    (UDP, ANY, END_STATE),

    (TCP, ANY, END_STATE),

    # VXLAN needs its I flag, else it misses
    (VXLAN, (0x08000000, 0x08000000), INNER_ETH),

    (GRE, gre_protocol(ETHERTYPE_IPV4), INNER_IPV4),
    (GRE, gre_protocol(ETHERTYPE_IPV6), INNER_IPV6),
    (GRE, gre_protocol(ETHERTYPE_BRIDGING), INNER_ETH),
    (GRE, ANY, END_STATE),

    (GENEVE, geneve_protocol(ETHERTYPE_BRIDGING), INNER_ETH),
    (GENEVE, geneve_protocol(ETHERTYPE_IPV4), INNER_IPV4),
    (GENEVE, geneve_protocol(ETHERTYPE_IPV6), INNER_IPV6),
    (GENEVE, ANY, END_STATE),

    (INNER_ETH, ethertype(ETHERTYPE_IPV4), INNER_IPV4),
    (INNER_ETH, ethertype(ETHERTYPE_IPV6), INNER_IPV6),
    (INNER_ETH, ANY, END_STATE),

    (INNER_IPV4, ipv4_protocol(PROTO_TCP), TCP),
    (INNER_IPV4, ipv4_protocol(PROTO_UDP), INNER_UDP),
    (INNER_IPV4, ANY, END_STATE),

    (INNER_IPV6, ip_protocol(PROTO_TCP), TCP),
    (INNER_IPV6, ip_protocol(PROTO_UDP), INNER_UDP),
    (INNER_IPV6, ANY, END_STATE),

    (INNER_UDP, ANY, END_STATE),
]

def make_entry(state, match, next_state, name=""):
    header = HEADERS[state]
    value, mask = match
    next_offset = 0
    if next_state != END_STATE:
        next_offset = HEADERS[next_state].lookahead_offset
    return Entry(value=value, mask=mask, state_value=state, state_mask=0xFF,
                 next_state=next_state, next_offset=next_offset,
                 header_type=header.header_type, length_mode=header.length_mode,
                 base=header.base, field_pos=header.field_pos, shift=header.shift,
                 field_mask=header.field_mask, scale=header.scale, valid=True,
                 name=name)


def state_entries(state):
    return [make_entry(state, match, next_state, f"{state:#04x}->{next_state:#04x}")
            for current, match, next_state in TRANSITIONS if current == state]


def reachable_states():
    """States a packet can be in at each stage, from START_STATE."""
    successors = {}
    for state, _, next_state in TRANSITIONS:
        if next_state != END_STATE:
            successors.setdefault(state, set()).add(next_state)
    depths = []
    current = {START_STATE}
    for _ in range(STAGES):
        depths.append(current)
        current = set().union(*(successors.get(state, set()) for state in current))
    return depths


def stress_entry():
    """Last entry of every stage: the stress state goes on to itself with a
    length of at least 63, so it always strips 63 bytes."""
    return make_entry(STRESS_STATE, ANY, STRESS_STATE, "stress")


def stage_requirements():
    """Entries each stage needs, the stress entry included."""
    return [sum(len(state_entries(state)) for state in states) + 1
            for states in reachable_states()]


def build_tables(entries):
    tables = []
    for stage, states in enumerate(reachable_states()):
        table = []
        for state in sorted(states):
            table += state_entries(state)
        if len(table) + 1 > entries:
            raise ProgramError(
                f"stage {stage} needs {len(table) + 1} entries, the tile has {entries}")
        table += [INVALID_ENTRY] * (entries - 1 - len(table))
        table.append(stress_entry())
        tables.append(table)
    return tables, START_STATE, START_OFFSET


def build_parser(entries, start_state=START_STATE, start_offset=START_OFFSET):
    tables, _, _ = build_tables(entries)
    return Parser(tables, start_state, start_offset)


if __name__ == "__main__":
    for stage, (states, needed) in enumerate(zip(reachable_states(), stage_requirements())):
        names = " ".join(f"{state:#04x}" for state in sorted(states))
        print(f"stage {stage}: {needed:2d} entries, states {names}")
