#!/usr/bin/env python3
"""Puts the wiring of the changed nets from the scratch route into the patched DEF.

A statement that is split where a new branch joins counts as taken away, and
its pieces as added.
"""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL  {path} has no NETS section")
    return start.end(), end.start()


def entries(text, begin, end):
    """Each net's name with the span of its entry."""
    spans = {}
    name = None
    position = begin
    for line in text[begin:end].splitlines(keepends=True):
        match = ENTRY.match(line)
        if match and name is None:
            name = match.group(1)
            first = position
        position += len(line)
        if name is not None and line.rstrip().endswith(";"):
            spans[name] = (first, position)
            name = None
    if name is not None:
        sys.exit(f"FAIL  net {name} has no end")
    return spans


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def wiring(entry):
    """The wires and vias of a net's routing, one a statement, with every point written out."""
    if "+ ROUTED" not in entry:
        return set()
    body = entry.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    statements = set()
    for statement in re.split(r"\bNEW\b", body):
        words = statement.split()
        if not words:
            continue
        # Points given as * repeat the last coordinate.
        filled = []
        last = [None, None]
        for match in re.finditer(r"\( (\S+) (\S+)(?: (\S+))? \)|(\S+)", statement):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else match.group(1)
                y = last[1] if match.group(2) == "*" else match.group(2)
                last = [x, y]
                filled.append(f"( {x} {y}{' ' + match.group(3) if match.group(3) else ''} )")
            else:
                filled.append(match.group(4))
        statements.add(" ".join(filled))
    return statements


def layer_of(statement):
    words = statement.split()
    return f"{words[0]} via" if words[-1].startswith("VIA") or words[-1].startswith("via") else words[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", type=Path, required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", type=Path, required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    patched = args.patched.read_text()
    routed = args.routed.read_text()
    names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
    patched_spans = entries(patched, *nets_section(patched, args.patched))
    routed_spans = entries(routed, *nets_section(routed, args.routed))

    failures = 0
    removed = {}
    added = {}
    pieces = []
    cursor = 0
    for name in sorted(names, key=lambda net: patched_spans.get(net, (0, 0))[0]):
        if name not in patched_spans or name not in routed_spans:
            print(f"FAIL  net {name} is missing from {'the patched' if name not in patched_spans else 'the routed'} DEF")
            failures += 1
            continue
        old = patched[slice(*patched_spans[name])]
        new = routed[slice(*routed_spans[name])]
        if pins(old) != pins(new):
            print(f"FAIL  net {name} joins other pins in the scratch route")
            failures += 1
        if "+ ROUTED" not in new and len(pins(new)) > 1:
            print(f"FAIL  net {name} is not routed")
            failures += 1
        # What the router took away and added, by layer, for the record
        before, after = wiring(old), wiring(new)
        for statement in before - after:
            removed[layer_of(statement)] = removed.get(layer_of(statement), 0) + 1
        for statement in after - before:
            added[layer_of(statement)] = added.get(layer_of(statement), 0) + 1
        start, end = patched_spans[name]
        pieces.append(patched[cursor:start])
        pieces.append(new)
        cursor = end
    pieces.append(patched[cursor:])
    if failures:
        sys.exit(f"{failures} faults, nothing written")
    args.out.write_text("".join(pieces))
    print(f"wiring of {len(names)} nets put into {args.out}")
    print("wires and vias of the changed nets, by layer (a via by its lower layer):")
    for layer in sorted(set(removed) | set(added), key=lambda name: (name.split()[0], name)):
        print(f"  {layer:<8} {removed.get(layer, 0):5d} taken away {added.get(layer, 0):5d} added")


if __name__ == "__main__":
    main()
