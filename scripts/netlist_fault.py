"""Copy of a netlist in which the gate in front of one register computes another function."""

import argparse
import re
import sys

# Cells with the same pins and another function
DUALS = {
    "nand2": "nor2", "nor2": "nand2", "nand3": "nor3", "nor3": "nand3",
    "and2": "or2", "or2": "and2", "and3": "or3", "or3": "and3",
    "a21oi": "o21ai", "o21ai": "a21oi", "a21o": "o21a", "o21a": "a21o",
    "a22oi": "o22ai", "o22ai": "a22oi", "a22o": "o22a", "o22a": "a22o",
}
SWAPS = {"mux2": ("A0", "A1"), "mux2i": ("A0", "A1")}
PASS_THROUGH = {"buf", "clkbuf", "inv", "clkinv"}

INSTANCE = re.compile(r"^ *(sky130_fd_sc_hd__([a-z0-9]+)_(\d+)) +(\\\S+|\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^)]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as u_track.y[29]")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(4).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(5))}
        instances[name] = (match, pins)
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    registers = [name for name in instances
                 if (name == args.register or name.startswith(args.register + "$")) and "D" in instances[name][1]]
    if len(registers) != 1:
        sys.exit(f"netlist_fault: {len(registers)} registers named {args.register} in {args.netlist}")

    # From the register's D pin back through buffers and inverters to the first logic gate
    net = instances[registers[0]][1]["D"]
    for _ in range(8):
        gate = drivers.get(net)
        if gate is None:
            sys.exit(f"netlist_fault: no gate drives {net}")
        match, pins = instances[gate]
        kind = match.group(2)
        if kind not in PASS_THROUGH:
            break
        net = pins["A"]
    else:
        sys.exit(f"netlist_fault: only buffers in front of {registers[0]}")

    body = match.group(0)
    if kind in DUALS:
        changed = body.replace(match.group(1), f"sky130_fd_sc_hd__{DUALS[kind]}_1", 1)
        what = f"is now sky130_fd_sc_hd__{DUALS[kind]}_1"
    elif kind in SWAPS:
        first, second = SWAPS[kind]
        if pins[first] == pins[second]:
            sys.exit(f"netlist_fault: {gate} has one net on {first} and {second}")
        swapped = {first: second, second: first}
        changed = re.sub(rf"\.({first}|{second})\(", lambda pin: f".{swapped[pin.group(1)]}(", body)
        what = f"has {first} and {second} swapped"
    else:
        sys.exit(f"netlist_fault: {gate} ({match.group(1)}) in front of {registers[0]} has no fault to plant")

    with open(args.output, "w") as file:
        file.write(text[:match.start()] + changed + text[match.end():])
    print(f"fault: {gate} ({match.group(1)}) in front of {registers[0]} {what}")


if __name__ == "__main__":
    main()
