"""Copy of a netlist with one scan connection cut, for the shift simulation's own test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by the stitcher (scan_chains.tsv)")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()

    with open(args.order) as file:
        rows = [line.rstrip("\n").split("\t") for line in file][1:]
    flops = [row[2] for row in rows if int(row[0]) == args.chain and row[3] != "lockup"]
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops in {args.order}")
    victim = flops[len(flops) // 2].replace("\\", "")

    with open(args.netlist) as file:
        text = file.read()

    # The flop's scan input is tied low, so the rest of the chain shifts only zeros.
    name = re.escape(victim)
    pattern = re.compile(r"(\s\\?" + name + r"\s*\((?:[^;]*?))\.SCD\((\\\S+ |[^)\s]+)\)", re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"no scan input of {victim} in {args.netlist}")

    with open(args.output, "w") as file:
        file.write(text)
    print(f"cut: chain {args.chain}, scan input of {victim} (flop {len(flops) // 2} of {len(flops)}) tied low")


if __name__ == "__main__":
    main()
