"""Cells of each layout stage, from the DEFs that the stages write.

Counts the components of each DEF, leaving out tap, fill and decap cells and the SRAMs, and
prints each stage's count with what it added to the one before. A missing DEF fails.

    python3 scripts/stage_cells.py FLOW_DIR DESIGN
"""
import re
import sys
from pathlib import Path

# Stages in flow order: (DEF under the flow folder, what the step did)
STAGES = [
    ("floorplan/{d}.def", "floorplan: synthesized netlist, scan twins, tie cells"),
    ("place/global.def", "port buffers and global placement"),
    ("place/repaired.def", "scan stitching, then design repair at placement (slew, capacitance)"),
    ("place/{d}.def", "setup repair at placement"),
    ("cts/tree.def", "clock trees"),
    ("cts/{d}.def", "design and hold repair after the trees"),
    ("route/global_repaired.def", "repair on global routes (design, setup, hold), antennas"),
    ("route/{d}.def", "detailed routing, SRAM antenna buffers"),
    ("eco1/{d}.def", "first ECO round (tap delays, hold, slew)"),
    ("eco2/{d}.def", "second ECO round"),
    ("finish/{d}.def", "fill and final database (fill cells left out)"),
]
LEFT_OUT = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_|sky130_sram_")


def count(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"stage_cells: no COMPONENTS in {path}")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)
    return sum(1 for master in masters if not LEFT_OUT.match(master))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    flow, design = Path(sys.argv[1]), sys.argv[2]
    before = None
    for pattern, step in STAGES:
        path = flow / pattern.format(d=design)
        if not path.exists():
            raise SystemExit(f"stage_cells: {path} is missing")
        cells = count(path)
        change = "" if before is None else f"{cells - before:+,}"
        print(f"{cells:>8,} {change:>8}  {step} ({pattern.format(d=design)})")
        before = cells
    return 0


if __name__ == "__main__":
    sys.exit(main())
