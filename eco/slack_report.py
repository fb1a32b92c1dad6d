#!/usr/bin/env python3
"""Slack at the ECO's endpoints before and after, from the base's and the revision's tables."""

import argparse
import sys
from pathlib import Path


def read(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: expected 4 fields in: {line}")
        mode, corner, endpoint, slack = fields
        rows[(mode, corner, endpoint)] = float(slack)
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+", help="MODE.CORNER, one base.CASE.tsv and eco.CASE.tsv each")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Slack at the endpoints of the changed paths, ns (setup at ss, hold at ff)", "",
             "=========  ======  ==================================================  ========  ========",
             "mode       check   endpoint                                            base      ECO",
             "=========  ======  ==================================================  ========  ========"]
    failures = []
    try:
        for case in args.cases:
            base = read(Path(args.dir) / f"base.{case}.tsv")
            eco = read(Path(args.dir) / f"eco.{case}.tsv")
            if base.keys() != eco.keys():
                failures.append(f"{case}: the two layouts have different endpoints")
            for key in sorted(eco):
                mode, corner, endpoint = key
                check = "setup" if corner == "slow" else "hold"
                before = f"{base[key]:+.3f}" if key in base else "-"
                lines.append(f"{mode:<9}  {check:<6}  {endpoint:<50}  {before:>8}  {eco[key]:+8.3f}")
                if eco[key] < 0:
                    failures.append(f"{mode} {check} at {endpoint}: {eco[key]:+.3f} ns")
    except (OSError, ValueError) as error:
        print(f"eco slack: {error}", file=sys.stderr)
        return 2
    lines.append(lines[2])
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"eco slack: FAIL {failure}")
    print(f"eco slack: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
