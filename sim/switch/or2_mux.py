"""Copy of a netlist whose core clock NAND3 is an or2 fed straight from the clock gates."""
import re
import sys


def gate_output(netlist, gate):
    match = re.search(r"\\u_clk_ctrl\.%s\.u_cell\s*\((.*?)\);" % gate, netlist, re.S)
    if not match:
        sys.exit("or2_mux: no clock gate u_clk_ctrl.%s in the netlist" % gate)
    pin = re.search(r"\.GCLK\(([^)]*)\)", match.group(1))
    if not pin:
        sys.exit("or2_mux: clock gate u_clk_ctrl.%s has no GCLK net" % gate)
    return pin.group(1).strip()


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        netlist = handle.read()

    gclk_a = gate_output(netlist, "u_gate_a")
    gclk_b = gate_output(netlist, "u_gate_b")
    nand = re.compile(r"sky130_fd_sc_hd__nand3_4 (\\u_clk_ctrl\.u_core_nand\.u_cell\s*)\((.*?)\);", re.S)
    match = nand.search(netlist)
    if not match:
        sys.exit("or2_mux: no core clock NAND u_clk_ctrl.u_core_nand in the netlist")
    output = re.search(r"\.Y\(([^)]*)\)", match.group(2)).group(1).strip()

    or2 = "sky130_fd_sc_hd__or2_4 %s(\n    .A(%s),\n    .B(%s),\n    .X(%s)\n  );" % (
        match.group(1), gclk_a, gclk_b, output)
    netlist = netlist[:match.start()] + or2 + netlist[match.end():]
    with open(target, "w") as handle:
        handle.write(netlist)
    print("or2_mux: core_clk %s = or2(%s, %s)" % (output, gclk_a, gclk_b))


if __name__ == "__main__":
    main()
