#!/usr/bin/env python3
"""Scan chain lengths of a level, from the chain tables that the layout writes."""

import argparse
import csv
import pathlib
import sys

TILE_CHAINS = 9
TILES = 8
TOP_CHAINS = range(72, 77)


def read_table(path):
    """Flop count of each chain, with each chain's positions checked to run 0 to N-1."""
    positions = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            positions.setdefault(int(row["chain"]), []).append(int(row["position"]))
    lengths = {}
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        lengths[chain] = len(found)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["parse_stage", "parser"])
    parser.add_argument("tile_table", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top-table", type=pathlib.Path)
    arguments = parser.parse_args()

    tile = read_table(arguments.tile_table)
    if sorted(tile) != list(range(TILE_CHAINS)):
        sys.exit(f"{arguments.tile_table}: chains {sorted(tile)}, wanted 0 to {TILE_CHAINS - 1}")

    if arguments.level == "parse_stage":
        lengths = [tile[chain] for chain in range(TILE_CHAINS)]
    else:
        if arguments.top_table is None:
            sys.exit("the top needs its own chain table as well")
        top = read_table(arguments.top_table)
        if sorted(top) != list(TOP_CHAINS):
            sys.exit(f"{arguments.top_table}: chains {sorted(top)}, wanted {TOP_CHAINS[0]} to {TOP_CHAINS[-1]}")
        lengths = [tile[chain] for _ in range(TILES) for chain in range(TILE_CHAINS)]
        lengths += [top[chain] for chain in TOP_CHAINS]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(f"{length}\n" for length in lengths))
    print(f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


if __name__ == "__main__":
    main()
