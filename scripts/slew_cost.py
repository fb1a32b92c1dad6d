"""What a slower edge costs, from the standard-cell library's tables.

For a few common cells of one Liberty file, prints the table indices of input transition,
the cell's delay and internal energy per transition at several input slews (at a fixed
load), and the load at which its output edge reaches each slew. The tables are read as the
timer reads them, by bilinear interpolation between their indices. The specification's
section Constraints, Slew limit, quotes this script's output for the ss corner.

    python3 scripts/slew_cost.py LIB [--cells A,B] [--slews 0.5,1.0,1.5] [--load 0.005]
"""
import argparse
import bisect
import re
import sys

DEFAULT_CELLS = "inv_1,inv_2,buf_1,buf_2,nand2_1,nor2_1,a21oi_1,o21ai_0,mux2_1,dfxtp_1"


def cell_text(text, name):
    start = text.find(f'cell ("{name}")')
    if start < 0:
        raise SystemExit(f"slew_cost: no cell {name}")
    end = text.find("\n    cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def pin_text(text, pin):
    start = text.find(f'pin ("{pin}")')
    if start < 0:
        raise SystemExit(f"slew_cost: no pin {pin}")
    end = text.find('\n        pin ("', start + 10)
    return text[start:end if end > 0 else len(text)]


def tables(text, kind):
    found = []
    pattern = kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);'
    for match in re.finditer(pattern, text):
        index_1 = [float(value) for value in match.group(1).split(",")]
        index_2 = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        found.append((index_1, index_2, rows))
    if not found:
        raise SystemExit(f"slew_cost: no {kind} table")
    return found


def lookup(table, x, y):
    index_1, index_2, rows = table

    def segment(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    a0, a1, fa = segment(index_1, x)
    b0, b1, fb = segment(index_2, y)
    low = rows[a0][b0] * (1 - fb) + rows[a0][b1] * fb
    high = rows[a1][b0] * (1 - fb) + rows[a1][b1] * fb
    return low * (1 - fa) + high * fa


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lib")
    parser.add_argument("--cells", default=DEFAULT_CELLS)
    parser.add_argument("--slews", default="0.2,0.5,0.75,1.0,1.5")
    parser.add_argument("--load", type=float, default=0.005, help="load in pF for delay and energy")
    args = parser.parse_args()
    text = open(args.lib).read()
    prefix = re.search(r'cell \("([a-z0-9_]+__)', text).group(1)
    slews = [float(value) for value in args.slews.split(",")]
    limit = re.search(r"default_max_transition : ([0-9.]+)", text)
    print(f"library {args.lib}")
    print(f"default_max_transition {float(limit.group(1)) if limit else 'none'} ns")
    first = None
    for name in args.cells.split(","):
        cell = cell_text(text, prefix + name)
        out = re.search(r'pin \("(Q|X|Y)"\)', cell).group(1)
        pin = pin_text(cell, out)
        rise, fall = tables(pin, "cell_rise")[0], tables(pin, "cell_fall")[0]
        rise_tr, fall_tr = tables(pin, "rise_transition")[0], tables(pin, "fall_transition")[0]
        power = tables(pin, "rise_power")[0], tables(pin, "fall_power")[0]
        if first is None:
            first = rise[0]
            print("input transition index (ns): " + " ".join(f"{value:g}" for value in first))
            print(f"load index (pF): " + " ".join(f"{value:g}" for value in rise[1]))
            print(f"columns: input slew (ns) -> mean rise/fall delay (ns) and internal energy (pJ) at {args.load} pF; "
                  "load (pF) at which the output edge reaches that slew, with a 0.1 ns input")
        cells = []
        for slew in slews:
            delay = mean([lookup(rise, slew, args.load), lookup(fall, slew, args.load)])
            energy = mean([lookup(power[0], slew, args.load), lookup(power[1], slew, args.load)])
            # Load at which the slower output edge reaches this slew, by bisection on the load
            low, high = rise[1][0], rise[1][-1]
            if max(lookup(rise_tr, 0.1, high), lookup(fall_tr, 0.1, high)) < slew:
                reach = f">{high:g}"
            else:
                for _ in range(40):
                    middle = (low + high) / 2
                    if max(lookup(rise_tr, 0.1, middle), lookup(fall_tr, 0.1, middle)) < slew:
                        low = middle
                    else:
                        high = middle
                reach = f"{low:.4f}"
            cells.append(f"{slew:g}: {delay:.3f} ns {energy:.4f} pJ load {reach}")
        print(f"{name:9s} " + " | ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
