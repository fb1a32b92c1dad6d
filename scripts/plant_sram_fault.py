"""Copy of a netlist with one SRAM instance taken out or renamed, for the floorplan's macro test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="SRAM instance as in the netlist, such as u_dechirp.g_buf[2].u_buf.u_macro")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--drop", action="store_true", help="take the instance out")
    change.add_argument("--rename", metavar="NAME", help="give the instance this name")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    pattern = re.compile(r"^ *sky130_sram_\w+ +\\" + re.escape(args.instance) + r" +\(.*?\);\n", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} SRAM instances named {args.instance} in {args.netlist}")
    if args.drop:
        text = pattern.sub("", text)
    else:
        text = pattern.sub(lambda match: match.group(0).replace("\\" + args.instance + " ", "\\" + args.rename + " ", 1), text)

    with open(args.output, "w") as file:
        file.write(text)
    print(f"plant: {args.instance} {'dropped' if args.drop else 'renamed ' + args.rename} in {args.output}")


if __name__ == "__main__":
    main()
