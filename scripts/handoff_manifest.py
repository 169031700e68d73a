#!/usr/bin/env python3
"""Manifest of the hand-off views: size, checksum, commit and the run behind each file."""

import argparse
import datetime
import hashlib
import json
import pathlib
import sys

from checkout_state import checkout_state, read_state


def layout_views(level):
    return [f"{level}.gds", f"{level}.odb", f"{level}.lef", f"{level}_slow.lib", f"{level}_typ.lib",
            f"{level}_fast.lib", f"{level}.v", f"{level}.spef"]


def constraint_views(level, modes, corners):
    committed = [f"{level}_{mode}.sdc" for mode in modes]
    return committed + [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in corners]


def scan_views(level):
    return [f"scan/{level}_scan_chains.tsv", f"scan/{level}_scan_cells.tsv", f"scan/{level}_scan.def"]


def signoff_views(nets):
    return ["signoff/report.json"] + [f"signoff/ir/{net}.voltage.csv" for net in nets]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def describe_changes(changes):
    if not changes:
        return "no file differs from it"
    if len(changes) == 1:
        return "1 file differs from it"
    return f"{len(changes)} files differ from it"


def layout_run(level, stamp):
    """The layout's checkout, which the Makefile writes into its stamp when the run starts, and its changed files."""
    if not stamp.is_file():
        sys.exit(f"{stamp} is missing, so the layout of {level} is not finished")
    text = stamp.read_text().strip()
    state = read_state(text)
    if state:
        commit, changes = state
        return f"layout {level} at {commit}", changes

    # Stamps written before the checkout state was recorded hold git describe alone.
    if text:
        return f"layout {level} at {text.splitlines()[0]}, files that differ not recorded", None
    return f"layout {level} finished {utc(stamp.stat().st_mtime)}, commit not recorded", None


def signoff_run(level, report_path, gds_digest):
    try:
        report = json.loads(report_path.read_text())
        verdict, inputs, checks = report["verdict"], report["inputs"], report["checks"]
    except (ValueError, KeyError) as error:
        sys.exit(f"{report_path}: not a sign-off report ({error!r})")
    if "ir" not in checks:
        sys.exit(f"{report_path}: the sign-off run of {level} did not judge IR drop")

    # The IR reports belong to the layout handed over only if the run read
    # this very GDS. A layout rebuilt since then needs a new sign-off run.
    if gds_digest not in inputs.values():
        sys.exit(f"{report_path}: the sign-off run of {level} judged another GDS than {level}.gds; run make signoff")

    # The report has no run identifier or date of its own, so its file date
    # (kept by cp -p) stands in.
    return (f"sign-off {report.get('name', level)} {verdict}, IR {checks['ir'].get('status', 'unknown')}, "
            f"signoff {report.get('version', 'unknown')}, report of {utc(report_path.stat().st_mtime)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=pathlib.Path, help="the hand-off folder, one subfolder a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets with a voltage file each")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"),
                        help="the build folder, which holds LEVEL/layout.done")
    parser.add_argument("--stamp", action="append", default=[], metavar="LEVEL=PATH",
                        help="the layout stamp of a level, where it is not LEVEL/layout.done in the build folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"],
                        help="the corners of the plain constraints, as their file names end")
    parser.add_argument("--bumps", nargs="*", default=[], help="levels that hand off a bump map")
    args = parser.parse_args()
    stamps = {level: args.build / level / "layout.done" for level in args.levels}
    for entry in args.stamp:
        level, _, path = entry.partition("=")
        if level not in stamps or not path:
            sys.exit(f"--stamp {entry}: not LEVEL=PATH for one of {', '.join(args.levels)}")
        stamps[level] = pathlib.Path(path)

    manifest = args.handoff / "MANIFEST.tsv"
    manifest.unlink(missing_ok=True)

    # Every view present and not empty
    expected = {level: layout_views(level) + constraint_views(level, args.modes, args.corners) + scan_views(level)
                + ([f"{level}_bumps.csv"] if level in args.bumps else []) + signoff_views(args.nets)
                for level in args.levels}
    faults = []
    for level, names in expected.items():
        for name in names:
            path = args.handoff / level / name
            if not path.is_file():
                faults.append(f"missing  {level}/{name}")
            elif path.stat().st_size == 0:
                faults.append(f"empty    {level}/{name}")
    listed = {args.handoff / level / name for level, names in expected.items() for name in names}
    for level in args.levels:
        for path in sorted((args.handoff / level).rglob("*")):
            if path.is_file() and path not in listed:
                faults.append(f"not a view  {path.relative_to(args.handoff)}")
    if faults:
        print("\n".join(faults))
        sys.exit(f"hand-off incomplete: {len(faults)} of its files missing, empty or not views")

    commit, changes = checkout_state()
    notes = [f"# checkout {commit}, {describe_changes(changes)}"] + [f"#   {line}" for line in changes]

    rows = []
    for level, names in expected.items():
        digests = {name: sha256(args.handoff / level / name) for name in names}
        layout, layout_changes = layout_run(level, stamps[level])
        if layout_changes is None:
            notes.append(f"# {layout}")
        else:
            notes.append(f"# {layout}, {describe_changes(layout_changes)}")
            notes += [f"#   {line}" for line in layout_changes]
        signoff = signoff_run(level, args.handoff / level / "signoff/report.json", digests[f"{level}.gds"])
        for name in names:
            if name.startswith("signoff/"):
                run = signoff
            elif name in (f"{level}_{mode}.sdc" for mode in args.modes):
                run = f"constraints/{name} of the checkout"
            elif name.endswith(".sdc"):
                mode = name[len(level) + 1:].split("_")[0]
                run = f"constraints/{level}_{mode}.sdc on the {layout}"
            else:
                run = layout
            size = (args.handoff / level / name).stat().st_size
            rows.append(f"{level}/{name}\t{size}\t{digests[name]}\t{commit}\t{run}")

    lines = [f"# Generated by scripts/handoff_manifest.py from {args.handoff}; do not edit.",
             "# Size and SHA-256 of every view, the checkout that wrote the manifest and the run behind each view.",
             *notes, "file\tbytes\tsha256\tcommit\trun"] + rows
    partial = manifest.with_suffix(".tsv.new")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(manifest)
    print(f"{manifest}: {len(rows)} files of {', '.join(args.levels)} at {commit}, {describe_changes(changes)}")
    for line in changes:
        print(f"changed  {line}")


if __name__ == "__main__":
    main()
