#!/usr/bin/env python3
"""Compare the port slacks of the project's constraints with those of the hand-off SDCs."""
import argparse
import math
import sys
from pathlib import Path


def read_table(path: Path) -> dict:
    """Port name to (direction, setup slack, hold slack) in ns; INF where no path is timed."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected port, direction, setup and hold slack")
        name, direction, setup, hold = fields
        try:
            ports[name] = (direction, float(setup), float(hold))
        except ValueError:
            raise ValueError(f"{path}:{number}: slack is not a number") from None
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


def worst(values) -> str:
    finite = [value for value in values if math.isfinite(value)]
    return f"{min(finite):.3f}" if finite else "-"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=Path, required=True, help="folder of NAME.project.tsv and NAME.handoff.tsv")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("names", nargs="+", help="MODE.CORNER of each pair of tables")
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000.0

    rows = []
    faults = []
    compared = 0
    for name in args.names:
        mode, _, corner = name.partition(".")
        try:
            project = read_table(args.tables / f"{name}.project.tsv")
            handoff = read_table(args.tables / f"{name}.handoff.tsv")
        except ValueError as error:
            faults.append(f"{name}: {error}")
            continue
        if project.keys() != handoff.keys():
            faults.append(f"{name}: the ports differ: {sorted(project.keys() ^ handoff.keys())}")
            continue
        largest = 0.0
        for port in sorted(project):
            for side, column in (("setup", 1), ("hold", 2)):
                before, after = project[port][column], handoff[port][column]
                compared += 1
                if math.isinf(before) or math.isinf(after):
                    if before != after:
                        faults.append(f"{name}: {port} {side} slack {before} with the project's constraints, {after} with the hand-off SDC")
                    continue
                difference = abs(after - before)
                largest = max(largest, difference)
                if difference > tolerance:
                    faults.append(f"{name}: {port} {side} slack {before:.6f} with the project's constraints, {after:.6f} with the hand-off SDC")
        rows.append((mode, corner, len(project),
                     worst(value[1] for value in project.values()), worst(value[1] for value in handoff.values()),
                     worst(value[2] for value in project.values()), worst(value[2] for value in handoff.values()),
                     f"{largest * 1000:.3f}"))

    header = ("mode", "corner", "ports", "setup, project", "setup, hand-off", "hold, project", "hold, hand-off", "largest difference (ps)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Port slacks, project constraints against the hand-off SDCs",
        "",
        "Worst setup and hold slack at every port in ns, on the final layout with the sign-off",
        f"run's parasitics, one session for each mode, corner and set of constraints. Tolerance {args.tolerance_ps:g} ps.",
        "",
        rule,
        "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"{verdict}: {compared} slacks compared, {len(faults)} differ by more than {args.tolerance_ps:g} ps or could not be compared")
    lines += faults
    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
