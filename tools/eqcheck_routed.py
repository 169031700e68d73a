#!/usr/bin/env python3
"""Proves a level's last routed netlist equal to its RTL with eqcheck.

Usage: tools/eqcheck_routed.py LEVEL NETLIST [DESIGN FOLDER [HINTS]]

DESIGN and FOLDER name another design file, such as an ECO's patched copy of
the RTL, and the folder under build/ that the check then runs in. HINTS names
the stages that gatesyn wrote when it synthesized that RTL (its --stages
folder), which eqcheck takes as hints; without them it could not relate the
registers of release 2.0's routed tile to the RTL within its budget.

The reference is the RTL as gatesyn reads it, without the scan outputs, which
the RTL ties low and the layout drives from the chains. The netlist is copied
with its scan outputs turned into wires, and the check holds scan_en at 0.
Physical-only cells (taps, fill, decap) are ignored. eqcheck refuses paths
through a symbolic link and inputs in its working folder, so it runs in the
real folder above the inputs. Exit status is eqcheck's: only 0 passes.
"""

import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DESIGNS = {"parse_stage": "designs/parse_stage.json", "parser": "design.json"}


def libraries():
    found = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            paths = glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
            if len(paths) != 1:
                sys.exit(f"expected one {group} {flavour} SS library, found {paths}")
            found.append(paths[0])
    return found


def strip_scan_outputs(text, top):
    """Turns the top module's scan_out output into a wire."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if start is None:
        sys.exit(f"no module {top} in the netlist")
    header_end = text.index(");", start.end())
    header = text[start.start():header_end]
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\(\s*scan_out\s*,", "(", header)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda match: f"wire {match[1] or ''}scan_out;", body)
    if count != 1:
        sys.exit("the netlist's scan_out declaration was not found")
    return text[:start.start()] + header + body + text[body_end:]


def main():
    if len(sys.argv) not in (3, 5, 6) or sys.argv[1] not in DESIGNS:
        sys.exit(__doc__)
    level, netlist = sys.argv[1], os.path.abspath(sys.argv[2])
    design_file, folder = DESIGNS[level], os.path.join("build", level, "routed_eq")
    hints = None
    if len(sys.argv) >= 5:
        design_file, folder = sys.argv[3], os.path.join("build", sys.argv[4])
    if len(sys.argv) == 6:
        hints = os.path.abspath(sys.argv[5])
        if not os.path.isdir(hints):
            sys.exit(f"{hints} is missing")
    for path in (netlist, os.path.join(ROOT, design_file)):
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
    design = json.load(open(os.path.join(ROOT, design_file)))
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    folder = os.path.realpath(os.path.join(ROOT, folder))
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs, exist_ok=True)
    libs = libraries()

    # Reference without the scan outputs
    command = ["gatesyn", "ref", "--top", level, "--remove-port", "scan_out", "-o", f"{inputs}/reference.v",
               "--findings", f"{inputs}/reference.findings"]
    for lib in libs:
        command += ["--lib", lib]
    if level == "parser":
        command += ["--blackbox", "parse_stage"]
    subprocess.run(command + sources, check=True)

    # Hints, copied below the working folder, since eqcheck reads no path
    # through a symbolic link
    if hints:
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(hints, os.path.join(inputs, "stages"))

    # Netlist copy
    text = open(netlist).read()
    open(f"{inputs}/netlist.v", "w").write(strip_scan_outputs(text, level))

    job = os.path.join(inputs, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write("  - ['inputs/reference.v', 'inputs/reference.v.boxes']\n")
        out.write("  - ['inputs/netlist.v', 'inputs/reference.v.boxes']\n")
        out.write(f"verilog_design1_top: '{level}'\n")
        out.write(f"verilog_design2_top: '{level}'\n")
        out.write("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]\n")
        out.write("mode: replace\n")
        out.write("golden_x: free\n")
        out.write("coarse_cells: true\n")
        out.write("clock: [clk, ring_clk]\n")
        out.write("control_rule: off\n")
        out.write("constants: {scan_en: 0}\n")
        out.write("ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']\n")
        if hints:
            out.write("hints: ['inputs/stages']\n")
        out.write("threads: 4\n")
        out.write("budget_wall_s: 1800\n")
        out.write("report_json: 'inputs/eqcheck.json'\n")
        out.write("log_file: 'inputs/eqcheck.log'\n")
    result = subprocess.run(["eqcheck", "--config", "inputs/job.yaml"], cwd=folder)
    sys.exit(result.returncode)


main()
