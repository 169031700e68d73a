#!/usr/bin/env python3
"""Simulation models of the kit's cells in every threshold voltage used."""

import argparse
import pathlib
import re
import sys

SUFFIXES = ("R", "L", "SL")

# The kit's own behavioural files, without the flow's stand-ins for the flops
# and the physical cells, which repeat module names of the kit's files.
SKIPPED = {"dff.v", "empty.v"}

PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_models", type=pathlib.Path, help="folder of the kit's RVT Verilog models")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--clock-to-output-ns", type=float, default=0.05)
    arguments = parser.parse_args()

    sources = sorted(path for path in arguments.kit_models.glob("*.v") if path.name not in SKIPPED)
    if not sources:
        sys.exit(f"no cell models in {arguments.kit_models}")
    text = "\n".join(path.read_text() for path in sources)

    # Flop outputs get a small delay. In a zero-delay netlist a flop behind a
    # deeper branch of the clock tree can otherwise see its neighbour's new
    # output in the same time step and shift two places at once.
    text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                            lambda match: f"{match[1]}buf #({arguments.clock_to_output_ns}) ({match[2]}, {match[3]});",
                            text, flags=re.M)
    if delayed < 16:
        sys.exit(f"only {delayed} flop outputs found in the kit's models")

    module_names = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, flags=re.M)
    if len(module_names) < 100:
        sys.exit(f"only {len(module_names)} cell modules found")

    # Every threshold voltage shares one function, so each module is copied
    # under the other suffixes. The primitives are guarded by defines and stay
    # single.
    parts = []
    for suffix in SUFFIXES:
        renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", lambda match: f"{match[1]}_ASAP7_75t_{suffix}", text)
        parts.append(renamed)
        for name in PHYSICAL:
            parts.append(f"module {name}_ASAP7_75t_{suffix};\nendmodule\n")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(parts))
    print(f"{len(module_names)} cells in {len(SUFFIXES)} threshold voltages, {delayed} flop outputs delayed, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
