"""Worst hold slack of each port group, by mode and corner, from the hand-off's port slack tables."""

import argparse
import math
import sys
from pathlib import Path

GROUPS = [
    ("ADC in", "input", ["adc_data", "adc_ovr"]),
    ("result stream in", "input", ["res_ready"]),
    ("result stream out", "output", ["res_data", "res_valid", "res_last"]),
    ("register port in", "input", ["reg_req", "reg_we", "reg_addr", "reg_wdata"]),
    ("register port out", "output", ["reg_ack", "reg_rdata"]),
    ("scan in", "input", ["scan_in"]),
    ("scan out", "output", ["scan_out"]),
]


def group_of(port, direction):
    base = port.split("[", 1)[0]
    for name, side, bases in GROUPS:
        if side == direction and base in bases:
            return name
    return None


def read_table(path):
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"port_hold: {path}:{number}: cannot read '{line}'")
        port, direction, _, hold = fields
        group = group_of(port, direction)
        if group is None or hold in ("INF", "-INF"):
            continue
        slack = float(hold)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, port)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of MODE.CORNER tables")
    parser.add_argument("--suffix", default=".project.tsv")
    parser.add_argument("--report", required=True)
    parser.add_argument("cases", nargs="+", help="MODE.CORNER")
    args = parser.parse_args()

    rows = []
    worst_all = math.inf
    for case in args.cases:
        path = Path(args.tables) / f"{case}{args.suffix}"
        if not path.is_file():
            raise SystemExit(f"port_hold: {path} is missing")
        mode, corner = case.split(".", 1)
        for group, (slack, port) in sorted(read_table(path).items()):
            rows.append(f"{mode:8s} {corner:14s} {group:18s} {slack:+9.3f}  {port}")
            worst_all = min(worst_all, slack)
    if not rows:
        raise SystemExit("port_hold: no timed port in the tables")
    text = "\n".join([f"{'mode':8s} {'corner':14s} {'ports':18s} {'hold (ns)':>9s}  worst port"] + rows)
    text += f"\nworst port hold slack {worst_all:+.3f} ns\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if worst_all < 0 else 0


if __name__ == "__main__":
    sys.exit(main())
