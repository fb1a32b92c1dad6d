#!/usr/bin/env python3
"""Modes of the sign-off configuration, the hand-off's match to the last sign-off run, and its manifest."""
import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path


def read_modes(config: Path) -> dict:
    """Mode name to its SDC files, in the order of the [[mode]] tables."""
    modes = {}
    for table in tomllib.loads(config.read_text()).get("mode", []):
        modes[table["name"]] = list(table["sdc"])
    if not modes:
        raise ValueError(f"{config} has no [[mode]] table")
    return modes


def sha256(path: Path) -> str:
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run: Path) -> dict:
    report = run / "report.json"
    if not report.is_file():
        raise ValueError(f"{report} is missing: no sign-off run to hand off from")
    return json.loads(report.read_text())


def provenance(args) -> int:
    """The named files, and with --modes the SDC of every mode, must be the ones that the sign-off run read."""
    inputs = read_run(args.run).get("inputs", {})
    files = [str(path) for path in args.files]
    if args.modes:
        for files_of_mode in read_modes(args.config).values():
            files += files_of_mode
    if not files:
        raise ValueError("no file to check")
    faults = []
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif name not in inputs:
            faults.append(f"the sign-off run did not read {name}")
        elif sha256(path) != inputs[name]:
            faults.append(f"{name} has changed since the sign-off run read it")
        else:
            lines.append(f"{name} {inputs[name]}")
    for fault in faults:
        print(f"handoff: {fault}", file=sys.stderr)
    if faults:
        return 1
    text = "\n".join(lines) + "\n"
    if not args.stamp.is_file() or args.stamp.read_text() != text:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(text)
    print(f"handoff: {', '.join(files)} as read by the sign-off run in {args.run}")
    return 0


def describe(name: str, design: str) -> str:
    patterns = [
        (rf"{design}\.odb", "routed database of the finish stage"),
        (rf"{design}\.def", "routed layout as DEF"),
        (rf"{design}\.gds", "GDS, as checked by the sign-off run"),
        (rf"{design}\.lef", "abstract LEF"),
        (rf"{design}\.v", "netlist of the routed layout"),
        (rf"{design}\.(\w+)\.spef", "parasitics of the sign-off run at {0}"),
        (rf"lib/{design}\.(\w+)\.(\w+)\.lib", "timing model of mode {0} at {1}"),
        (r"sdc/(\w+)\.(\w+)\.sdc", "constraints of mode {0} at {1}"),
        (r"timing/(\w+)/(\w+)/(setup|hold)\.rpt", "sign-off {2} paths of mode {0} at {1}"),
        (r"switch/(\w+)\.log", "clock switch simulation of the routed netlist at {0}"),
        (r"port_slacks\.rpt", "port slacks of the hand-off SDCs against the project's constraints"),
        (r"port_hold\.rpt", "worst hold slack of each port group by mode and corner"),
        (r"model_arcs\.rpt", "arcs of each timing model by clock"),
        (r"masks\.rst", "masks that the revision changes against the base layout"),
    ]
    for pattern, text in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    raise ValueError(f"no description for {name}")


def cell_names(path: Path) -> set:
    """Names of the cells that a hand-off view defines."""
    text = path.read_text()
    if path.suffix == ".lef":
        return set(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    if path.suffix == ".lib":
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    if path.suffix == ".v":
        return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return set()


def git(*words: str) -> str:
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True, check=True)
    return result.stdout.rstrip("\n")


def manifest(args) -> int:
    run = read_run(args.run)
    if run.get("verdict") not in ("PASS", "OPEN"):
        print(f"handoff: the sign-off run in {args.run} has the verdict {run.get('verdict')}", file=sys.stderr)
        return 1
    modes = read_modes(args.config)
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] + (" (new)" if line.startswith("??") else "") for line in git("status", "--porcelain").splitlines()]
    written = datetime.datetime.fromtimestamp((args.run / "report.json").stat().st_mtime, datetime.timezone.utc)
    origin = (f"Built from commit {commit}"
              + (f", with local changes to {', '.join(changed)}. " if changed else ", with no local changes. ")
              + f"The timing reports, parasitics and GDS come from the sign-off run in {args.run} (report of "
              + f"{written:%Y-%m-%d %H:%M} UTC, verdict {run.get('verdict')}), which read the DEF and GDS listed "
              + f"here and the SDC of every mode ({', '.join(modes)}).")

    # Files carry the configuration's name, the cell inside them the top's: every abstract,
    # timing model and netlist must define that one cell.
    for path in args.files:
        if path.suffix in (".lef", ".lib", ".v"):
            names = cell_names(path)
            if names != {args.cell}:
                print(f"handoff: {path} defines {sorted(names) or 'no cell'}, not the one cell {args.cell}", file=sys.stderr)
                return 1

    lines = [f"{args.design} hand-off", "=" * (len(args.design) + 9), ""]
    lines += textwrap.wrap(origin, 90) + [""]
    lines += textwrap.wrap(f"The chip top instantiates the cell {args.cell}. Its abstract, timing models and netlist "
                           f"define that cell alone; the file names carry the configuration's name, {args.design}.", 90) + [""]
    if run.get("verdict") != "PASS":
        # Not signed off: the open items stand on the pending list, and the hand-off says so.
        open_items = [f"{check}: {item['name']}: {item.get('text', '')}"
                      for check, result in run.get("checks", {}).items()
                      for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if not open_items:
            print(f"handoff: verdict {run.get('verdict')} without an item that is not passed", file=sys.stderr)
            return 1
        lines += textwrap.wrap(f"NOT SIGNED OFF. Sign-off's verdict is {run.get('verdict')}: every item that did not "
                               "pass stands on the project's pending list (tb/pending) with its reason. "
                               "These items are open:", 90) + [""]
        lines += [f"  {line}" for line in open_items] + [""]
    lines += ["Worst slack at sign-off, in ns:", ""]
    figures = run.get("figures", {})
    table = [("mode", "corner", "setup", "hold")]
    for mode in modes:
        for corner in args.corners:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                print(f"handoff: the sign-off run has no slack of mode {mode} at {corner}", file=sys.stderr)
                return 1
            table.append((mode, corner, f"{setup:.3f}", f"{hold:.3f}"))
    lines += simple_table(table) + [""]

    switch = []
    for path in [path for path in args.files if path.parent.name == "switch"]:
        result = [line for line in path.read_text().splitlines() if line.startswith("SWITCH ")]
        if len(result) != 1:
            print(f"handoff: {path} has no single SWITCH line", file=sys.stderr)
            return 1
        switch.append(result[0])
    lines += ["Clock switch simulation:", ""] + [f"  {line}" for line in switch] + [""]

    rows = [("file", "bytes", "sha256", "content")]
    for path in args.files:
        name = str(path.relative_to(args.dir))
        rows.append((name, str(path.stat().st_size), sha256(path), describe(name, args.design)))
    lines += ["Files:", ""] + simple_table(rows)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff: manifest of {len(args.files)} files written to {args.out}")
    return 0


def simple_table(rows) -> list:
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    modes = commands.add_parser("modes", help="names of the modes")
    modes.add_argument("config", type=Path)
    sdc = commands.add_parser("sdc", help="SDC files of one mode")
    sdc.add_argument("config", type=Path)
    sdc.add_argument("mode")
    check = commands.add_parser("provenance", help="check the layout and SDCs against the sign-off run")
    check.add_argument("--config", type=Path, required=True)
    check.add_argument("--run", type=Path, required=True)
    check.add_argument("--stamp", type=Path, required=True)
    check.add_argument("--modes", action="store_true", help="also the SDC files of every mode")
    check.add_argument("files", type=Path, nargs="*")
    write = commands.add_parser("manifest", help="write the manifest")
    write.add_argument("--config", type=Path, required=True)
    write.add_argument("--run", type=Path, required=True)
    write.add_argument("--design", required=True)
    write.add_argument("--cell", required=True, help="the top's cell name, which every view defines")
    write.add_argument("--corners", nargs="+", required=True)
    write.add_argument("--dir", type=Path, required=True)
    write.add_argument("--out", type=Path, required=True)
    write.add_argument("files", type=Path, nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "modes":
            print(" ".join(read_modes(args.config)))
        elif args.command == "sdc":
            print(" ".join(read_modes(args.config)[args.mode]))
        elif args.command == "provenance":
            return provenance(args)
        else:
            return manifest(args)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
