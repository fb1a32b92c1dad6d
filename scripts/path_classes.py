#!/usr/bin/env python3
"""Sort the worst setup paths that flow/path_classes.tcl writes into classes of path, by
start and end register with bit and generate indices left out, and write an .rst report."""

import argparse
import re
import sys
from pathlib import Path

# Fields of a row (flow/path_classes.tcl): slack, check, group, start, end, depth, data and
# wire delay, three cells as name, master and delay, and the path's cells by master.
FIELDS = 18

# A register's cell type, which the synthesized names carry after the RTL name
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"\[\d+\]")


class Failed(Exception):
    pass


def pattern(pin):
    """The class of a start or end pin: the register, SRAM pin bus or port, every index as
    [*] and the trailing ones (bits) left out. A register's own pin (CLK, D, Q) is dropped,
    an SRAM's (dout1, addr0) kept."""
    pin = pin.replace("\\", "")
    if "/" in pin:
        instance, port = pin.rsplit("/", 1)
        instance = CELL_SUFFIX.sub("", instance)
        name = instance if re.fullmatch(r"[A-Z][A-Z0-9_]*", port) else f"{instance}/{port}"
    else:
        name = pin
    name = INDEX.sub("[*]", name)
    while name.endswith("[*]"):
        name = name[:-3]
    return name


def number(text, path, line, what):
    try:
        return float(text)
    except ValueError:
        raise Failed(f"{path}:{line}: {what} is not a number: {text!r}") from None


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"{path}: no such table")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise Failed(f"{path}: no header line")
    words = lines[0][2:].split()
    header = dict(zip(words[0::2], words[1::2]))
    for key in ("mode", "corner", "endpoints"):
        if key not in header:
            raise Failed(f"{path}: the header lacks {key}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != FIELDS:
            raise Failed(f"{path}:{line_number}: expected {FIELDS} fields, found {len(fields)}")
        slack, check, group, start, end, depth, data, wire = fields[:8]
        if not start or not end:
            raise Failed(f"{path}:{line_number}: no start or end point")
        if not depth.isdigit():
            raise Failed(f"{path}:{line_number}: depth is not a count: {depth!r}")
        cells = []
        for name, master, delay in zip(fields[8:15:3], fields[9:16:3], fields[10:17:3]):
            if name == "-":
                continue
            cells.append((name, master, number(delay, path, line_number, "a cell's delay")))
        if not cells:
            raise Failed(f"{path}:{line_number}: no cell on the path")
        rows.append({"slack": number(slack, path, line_number, "slack"), "check": check, "group": group,
                     "start": start, "end": end, "depth": int(depth),
                     "data": number(data, path, line_number, "the data path's delay"),
                     "wire": number(wire, path, line_number, "the wire delay"),
                     "cells": cells, "makeup": fields[17]})
    if not rows:
        raise Failed(f"{path}: no endpoint in the table")
    if str(len(rows)) != header["endpoints"]:
        raise Failed(f"{path}: {len(rows)} endpoints read, {header['endpoints']} announced")
    return header, rows


def classes(rows):
    """Classes of path, worst first, each with its rows worst first."""
    found = {}
    for row in rows:
        found.setdefault((pattern(row["start"]), pattern(row["end"])), []).append(row)
    for members in found.values():
        members.sort(key=lambda row: row["slack"])
    return sorted(found.items(), key=lambda item: item[1][0]["slack"])


def literal(text):
    return f"``{text}``"


def cell_list(cells, names=False):
    return ", ".join(f"{literal(name) + ' ' if names else ''}{master} {delay:.3f}" for name, master, delay in cells)


def table(header_row, rows):
    widths = [max(len(str(row[i])) for row in [header_row] + rows) for i in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(header, rows, found, limit, detail):
    failing = sum(row["slack"] < 0 for row in rows)
    lines = [f"Setup paths of {header['mode']} at {header['corner']}: the worst {len(rows)} endpoints "
             f"(worst slack {min(row['slack'] for row in rows):+.3f} ns, {failing} failing) in {len(found)} classes of path, "
             "by start and end with bit and generate indices left out. Slacks and delays in ns; depth "
             "counts the cells of the class's worst path after the launching one, and its largest "
             "cells are given by master and delay, the launching cell included."]
    for key in ("database", "spef"):
        if key in header:
            lines.append(f"The {'layout' if key == 'database' else 'parasitics'}: {literal(header[key])}.")
    lines.append("")
    shown = found if limit == 0 else found[:limit]
    body = []
    for number_, ((start, end), members) in enumerate(shown, start=1):
        worst = members[0]
        body.append([str(number_), f"{worst['slack']:+.3f}", str(len(members)),
                     str(sum(row["slack"] < 0 for row in members)), literal(start), literal(end),
                     str(worst["depth"]), cell_list(worst["cells"])])
    lines += table(["class", "slack", "endpoints", "failing", "start", "end", "depth", "largest cells"], body)
    if len(shown) < len(found):
        rest = found[len(shown):]
        lines += ["", f"{len(rest)} more classes, worst slack from {rest[0][1][0]['slack']:+.3f} "
                      f"to {rest[-1][1][0]['slack']:+.3f} ns."]
    lines += ["", f"The {min(detail, len(found))} worst classes:", ""]
    for number_, ((start, end), members) in enumerate(found[:detail], start=1):
        worst = members[0]
        makeup = ", ".join(entry.replace(":", " x") for entry in worst["makeup"].split(",") if entry)
        lines += [f"{number_}. {literal(start)} to {literal(end)}: {len(members)} endpoints, "
                  f"{sum(row['slack'] < 0 for row in members)} failing. Worst {worst['slack']:+.3f} ns "
                  f"({worst['check']}, {worst['group']}), from {literal(worst['start'])} to "
                  f"{literal(worst['end'])}; data path {worst['data']:.3f} ns through {worst['depth']} cells "
                  f"after the launching one, {worst['wire']:.3f} ns of it in wires. Largest cells: "
                  f"{cell_list(worst['cells'], names=True)}. Cells by master: {makeup}.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="a table of flow/path_classes.tcl")
    parser.add_argument("--report", help="the .rst report to write; standard output only if left out")
    parser.add_argument("--classes", type=int, default=0, help="classes in the table, 0 for all (the default)")
    parser.add_argument("--detail", type=int, default=3, help="worst classes described in full, 3 by default")
    args = parser.parse_args()
    try:
        header, rows = read_table(args.table)
    except (OSError, UnicodeDecodeError, Failed) as error:
        print(f"path classes: {error}", file=sys.stderr)
        return 2
    found = classes(rows)
    lines = report(header, rows, found, args.classes, args.detail)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for (start, end), members in found[:args.detail]:
        print(f"path classes: {header['mode']} {members[0]['slack']:+.3f} ns, {len(members)} endpoints: {start} -> {end}")
    print(f"path classes: {header['mode']}, {len(rows)} endpoints in {len(found)} class{'' if len(found) == 1 else 'es'}, "
          f"worst {min(row['slack'] for row in rows):+.3f} ns" + (f", report {args.report}" if args.report else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
