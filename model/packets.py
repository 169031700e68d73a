"""Packet builders for the benches and the model tests.

Each header builder returns its bytes. ``frame(headers, length)`` joins them,
pads the packet to ``length`` bytes and returns a ``Packet`` with the
splitter's 128-byte window and metadata.
"""

import random
from dataclasses import dataclass

import program
from parser_model import WINDOW_BYTES

MINIMUM_FRAME = 64


@dataclass(frozen=True)
class Packet:
    window: bytes
    meta: int
    length: int
    description: str = ""


def frame(headers, length=None, meta_high=0, description="", fill=0):
    data = b"".join(headers)
    if length is None:
        length = max(len(data), MINIMUM_FRAME)
    if len(data) < length:
        data += bytes([fill]) * (length - len(data))
    window = data[:WINDOW_BYTES].ljust(WINDOW_BYTES, b"\0")
    meta = (meta_high << 16 | (length & 0xFFFF)) & (1 << 64) - 1
    return Packet(window, meta, length, description)


def ethernet(ethertype, destination=b"\x02\0\0\0\0\x01", source=b"\x02\0\0\0\0\x02"):
    return destination + source + ethertype.to_bytes(2, "big")


def vlan(ethertype, vid=100, priority=0):
    return ((priority & 7) << 13 | (vid & 0xFFF)).to_bytes(2, "big") + ethertype.to_bytes(2, "big")


def ipv4(protocol, options=b"", ihl=None, fragment_offset=0, more_fragments=False,
         source=b"\x0a\0\0\x01", destination=b"\x0a\0\0\x02", total_length=None):
    options = options + b"\0" * (-len(options) % 4)
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 20 + len(options)
    flags = (0x2000 if more_fragments else 0) | (fragment_offset & 0x1FFF)
    return (bytes([0x40 | (ihl & 0xF), 0]) + total_length.to_bytes(2, "big")
            + b"\x12\x34" + flags.to_bytes(2, "big") + bytes([64, protocol & 0xFF])
            + b"\0\0" + source + destination + options)


def ipv6(next_header, payload_length=0, source=None, destination=None):
    source = source or bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [1])
    destination = destination or bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [2])
    return (b"\x60\0\0\0" + payload_length.to_bytes(2, "big")
            + bytes([next_header & 0xFF, 64]) + source + destination)


def ipv6_options(next_header, length_units=0, fill=0):
    """Hop-by-hop, routing or destination options: 8 * (1 + length_units) bytes."""
    body = bytes([fill & 0xFF]) * (6 + 8 * length_units)
    return bytes([next_header & 0xFF, length_units & 0xFF]) + body


def ipv6_fragment(next_header, fragment_offset=0, more_fragments=False, identification=1):
    word = (fragment_offset & 0x1FFF) << 3 | int(more_fragments)
    return (bytes([next_header & 0xFF, 0]) + word.to_bytes(2, "big")
            + identification.to_bytes(4, "big"))


def ah(next_header, payload_length=4):
    """Authentication header of (payload_length + 2) * 4 bytes."""
    total = (payload_length + 2) * 4
    return (bytes([next_header & 0xFF, payload_length & 0xFF, 0, 0])
            + b"\0\0\x01\0" + b"\0\0\0\x01" + b"\xaa" * (total - 12))


def udp(destination_port, source_port=49152, length=8):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + length.to_bytes(2, "big") + b"\0\0")


def tcp(data_offset=5, destination_port=80, source_port=49152):
    options = b"\x01" * (4 * max(data_offset - 5, 0))
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + b"\0\0\0\x01" + b"\0\0\0\0"
            + bytes([(data_offset & 0xF) << 4, 0x10]) + b"\xff\xff" + b"\0\0\0\0"
            + options)


def vxlan(vni=1, flags=0x08):
    return bytes([flags, 0, 0, 0]) + (vni << 8).to_bytes(4, "big")


def gre(protocol, checksum=False, key=False, sequence=False, version=0):
    flags = (0x80 if checksum else 0) | (0x20 if key else 0) | (0x10 if sequence else 0)
    words = b""
    if checksum:
        words += b"\0\0\0\0"
    if key:
        words += b"\0\0\x12\x34"
    if sequence:
        words += b"\0\0\0\x07"
    return bytes([flags, version & 7]) + protocol.to_bytes(2, "big") + words


def geneve(protocol, option_words=0, vni=1, version=0):
    options = b"\x01\x02\x03\x04" * option_words
    return (bytes([(version & 3) << 6 | (option_words & 0x3F), 0])
            + protocol.to_bytes(2, "big") + (vni << 8).to_bytes(4, "big") + options)


def inner_tcp_ipv4():
    return [ethernet(program.ETHERTYPE_IPV4), ipv4(program.PROTO_TCP), tcp()]


def power_virus(rng, length=MINIMUM_FRAME):
    """Minimum frame for the stress chain (START_STATE set to
    program.STRESS_STATE): every stage takes its last entry and strips 63
    bytes. The bytes are random, so the window toggles from packet to packet."""
    data = bytes(rng.getrandbits(8) for _ in range(length))
    return frame([data], length, meta_high=rng.getrandbits(48), description="power virus")


def random_stack(rng):
    """A random header stack from the protocols that the program parses."""
    headers = []
    words = []

    def l4(tunnels_allowed):
        choice = rng.choice(["tcp", "udp", "udp", "gre"] if tunnels_allowed else ["tcp", "udp"])
        if choice == "tcp":
            offset = rng.choice([5, 5, 6, 8, 15])
            words.append(f"tcp{offset}")
            return program.PROTO_TCP, [tcp(offset)]
        if choice == "udp":
            if tunnels_allowed and rng.random() < 0.6:
                if rng.random() < 0.5:
                    words.append("udp-vxlan")
                    return program.PROTO_UDP, [udp(program.PORT_VXLAN), vxlan()] + inner(False)
                option_words = rng.choice([0, 1, 2, 5])
                words.append(f"udp-geneve{option_words}")
                protocol = rng.choice([program.ETHERTYPE_BRIDGING, program.ETHERTYPE_IPV4,
                                       program.ETHERTYPE_IPV6])
                return program.PROTO_UDP, [udp(program.PORT_GENEVE),
                                           geneve(protocol, option_words)] + inner_by_type(protocol)
            words.append("udp")
            return program.PROTO_UDP, [udp(rng.choice([53, 4000, 2152]))]
        pattern = rng.randrange(8)
        protocol = rng.choice([program.ETHERTYPE_BRIDGING, program.ETHERTYPE_IPV4,
                               program.ETHERTYPE_IPV6])
        words.append(f"gre{pattern}")
        return program.PROTO_GRE, [gre(protocol, bool(pattern & 4), bool(pattern & 2),
                                       bool(pattern & 1))] + inner_by_type(protocol)

    def inner_by_type(protocol):
        if protocol == program.ETHERTYPE_BRIDGING:
            return inner(False)
        return inner_ip(protocol == program.ETHERTYPE_IPV6)

    def inner(_):
        ip_version = rng.choice([4, 6])
        return [ethernet(program.ETHERTYPE_IPV4 if ip_version == 4 else program.ETHERTYPE_IPV6)] \
            + inner_ip(ip_version == 6)

    def inner_ip(version6):
        protocol = rng.choice([program.PROTO_TCP, program.PROTO_UDP])
        body = [tcp()] if protocol == program.PROTO_TCP else [udp(1234)]
        words.append("inner-ipv6" if version6 else "inner-ipv4")
        return [ipv6(protocol) if version6 else ipv4(protocol)] + body

    tags = rng.choice([0, 0, 1, 2])
    version6 = rng.random() < 0.5
    ethertype = program.ETHERTYPE_IPV6 if version6 else program.ETHERTYPE_IPV4
    if tags:
        headers.append(ethernet(program.ETHERTYPE_QINQ if tags == 2 else program.ETHERTYPE_VLAN))
        if tags == 2:
            headers.append(vlan(program.ETHERTYPE_VLAN, vid=rng.randrange(4096)))
        headers.append(vlan(ethertype, vid=rng.randrange(4096)))
        words.append(f"vlan{tags}")
    else:
        headers.append(ethernet(ethertype))

    if version6:
        extensions = rng.choice([[], [], [program.PROTO_HOP_BY_HOP],
                                 [program.PROTO_HOP_BY_HOP, program.PROTO_DEST_OPTIONS],
                                 [program.PROTO_ROUTING], [program.PROTO_FRAGMENT],
                                 [program.PROTO_AH]])
        protocol, rest = l4(not extensions)
        chain = []
        for index in range(len(extensions) - 1, -1, -1):
            kind = extensions[index]
            if kind == program.PROTO_FRAGMENT:
                chain.insert(0, ipv6_fragment(protocol, fragment_offset=rng.choice([0, 0, 185])))
            elif kind == program.PROTO_AH:
                chain.insert(0, ah(protocol, rng.choice([1, 4, 6])))
            else:
                chain.insert(0, ipv6_options(protocol, rng.choice([0, 0, 1, 3])))
            protocol = kind
        headers += [ipv6(protocol)] + chain + rest
        words.insert(0, "ipv6" + "".join(f"+{kind}" for kind in extensions))
    else:
        options = b"\x01" * 4 * rng.choice([0, 0, 0, 1, 3, 10])
        if rng.random() < 0.2:
            protocol, rest = program.PROTO_AH, [ah(program.PROTO_TCP, 4), tcp()]
            words.append("ah")
        else:
            protocol, rest = l4(True)
        fragment = rng.choice([0] * 9 + [100])
        headers += [ipv4(protocol, options, fragment_offset=fragment)] + rest
        words.insert(0, f"ipv4-opt{len(options)}" + ("-frag" if fragment else ""))

    length = max(len(b"".join(headers)) + rng.choice([0, 0, 6, 64, 400]), MINIMUM_FRAME)
    if rng.random() < 0.1:
        length = rng.randrange(20, len(b"".join(headers)) + 1)
    return frame(headers, length, meta_high=rng.getrandbits(48), description=" ".join(words))


def random_packets(seed, count):
    rng = random.Random(seed)
    return [random_stack(rng) for _ in range(count)]
