#!/usr/bin/env python3
"""Lost-reset mutants: each clock gate without the term that opens it in reset."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import shlex
import shutil
import signal
import subprocess
import sys

# The table's result gates have no reset behind them, the core reset never
# opens an entry's gates or a snapshot's, and the ring reset clears no
# counter, so one gate kind and one reset each give these three.
MUTANTS = {
    "match_gate_ring_reset": ("tile/transition_table.sv",
                              ".enable     (commit_here || ring_rst_core),",
                              ".enable     (commit_here),"),
    "count_gate_core_reset": ("top/exception_counters.sv",
                              "|| low_write || high_write || core_rst),",
                              "|| low_write || high_write),"),
    "snapshot_gate_ring_reset": ("top/exception_counters.sv",
                                 ".enable     (snapshot_load || ring_rst_core),",
                                 ".enable     (snapshot_load),"),
}

BENCHES = {
    "tile_entries": ("designs/parse_stage.json", "+test=entries"),
    "tile_resets": ("designs/parse_stage.json", "+test=resets"),
    "top_counters": ("design.json", "+test=counters +seed=3"),
    "top_counter_split": ("design.json", ""),
}
TOP_BENCHES = ("top_counters", "top_counter_split")

# The counter split check's own bench, which reads a high word after each reset
OWN_BENCHES = {"top_counter_split": {"top": "counter_split_tb", "files": ["tb/counter_split_tb.sv"]}}

RUN_SECONDS = 300


def make_mutant(rtl, folder, name):
    source, pattern, replacement = MUTANTS[name]
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder / "rtl")
    path = folder / "rtl" / source
    text = path.read_text()
    found = text.count(pattern)
    if found != 1:
        sys.exit(f"FAIL  {name}: '{pattern}' found {found} times in {rtl / source}, wanted exactly once")
    path.write_text(text.replace(pattern, replacement))
    return folder / "rtl"


def run_bench(make, rtl, bench, folder, top_design):
    design, arguments = BENCHES[bench]
    if bench in TOP_BENCHES:
        design = top_design
    folder.mkdir(parents=True, exist_ok=True)
    if bench in OWN_BENCHES:
        own = json.loads(pathlib.Path(design).read_text())
        own["bench"] = dict(own["bench"], **OWN_BENCHES[bench])
        design = folder / "design.json"
        design.write_text(json.dumps(own, indent=2))
    command = make + ["-s", "--no-print-directory", "sim-bench", f"BENCH_DESIGN={design}", f"BENCH_RTL={rtl}",
                      f"BENCH_ARGS={arguments}", f"BENCH_OUT={folder}"]

    # The simulator runs below make, so a run that times out is ended as a group.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "error", f"no verdict after {RUN_SECONDS} s"
    (folder / "make.log").write_text(output)

    log = folder / "sim.log"
    lines = log.read_text().splitlines() if log.exists() else []
    if process.returncode == 0 and "BENCH PASS" in lines:
        return "pass", ""
    if "BENCH FAIL" in lines:
        errors = [line for line in lines if line.startswith("ERROR")]
        return "fail", errors[0] if errors else "BENCH FAIL"
    last = output.strip().splitlines()
    return "error", last[-1] if last else f"exit {process.returncode}, no bench verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/reset_mutants"))
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS), help="default every mutant")
    parser.add_argument("--bench", action="append", choices=sorted(BENCHES), help="default every bench")
    parser.add_argument("--top-design", default="design.json",
                        help="the top's design file, whose bench runs on the mutants")
    arguments = parser.parse_args()

    rtl = arguments.rtl.absolute()
    out = arguments.out.absolute()
    make = shlex.split(arguments.make)
    mutants = arguments.mutant or list(MUTANTS)
    benches = arguments.bench or list(BENCHES)
    if not rtl.is_dir():
        sys.exit(f"FAIL  no RTL folder at {rtl}")
    if out == rtl or out in rtl.parents:
        sys.exit(f"FAIL  the mutants' folder {out} would replace the RTL at {rtl}")

    # Mutant copies
    folders = {name: make_mutant(rtl, out / name, name) for name in mutants}

    # Unmutated RTL. The first run also makes the cell models, so it runs alone
    # to avoid several runs writing them at once.
    baseline = {benches[0]: run_bench(make, rtl, benches[0], out / "unmutated" / benches[0], arguments.top_design)}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {bench: pool.submit(run_bench, make, rtl, bench, out / "unmutated" / bench, arguments.top_design) for bench in benches[1:]}
        baseline.update((bench, job.result()) for bench, job in jobs.items())
    for bench in benches:
        verdict, detail = baseline[bench]
        print(f"{'pass' if verdict == 'pass' else 'FAIL'}  {bench} on the unmutated RTL {detail}".rstrip())
    if any(verdict != "pass" for verdict, _ in baseline.values()):
        sys.exit("FAIL  the benches must pass on the unmutated RTL before mutants mean anything")

    # Mutants
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {(name, bench): pool.submit(run_bench, make, folders[name], bench, out / name / bench,
                                              arguments.top_design)
                for name in mutants for bench in benches}
        results = {key: job.result() for key, job in jobs.items()}

    survived = 0
    not_run = 0
    for name in mutants:
        caught = [bench for bench in benches if results[name, bench][0] == "fail"]
        errors = [f"{bench} ({results[name, bench][1]})" for bench in benches if results[name, bench][0] == "error"]
        if errors:
            not_run += 1
            print(f"ERROR     {name}  run not made: {', '.join(errors)}")
        elif caught:
            print(f"caught    {name}  by {', '.join(caught)}")
        else:
            survived += 1
            print(f"SURVIVED  {name}")
    print(f"{len(mutants)} mutants, {len(mutants) - survived - not_run} caught, {survived} survived, {not_run} not run")
    sys.exit(1 if survived or not_run else 0)


if __name__ == "__main__":
    main()
