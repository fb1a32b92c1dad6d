#!/bin/sh
# Equivalence of a netlist and the RTL
#   tools/equiv.sh NETLIST WORK_DIR NUM_CHANNELS                   synthesized netlist of ratnagiri_csr
#   tools/equiv.sh NETLIST WORK_DIR TOP DEFINE...                  of a configuration chosen by define
#   tools/equiv.sh --placed STAGES NETLIST WORK_DIR ...            placed netlist, scan stitched
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder of WORK_DIR with its inputs copied into WORK_DIR/in.
set -eu
placed=0
stages=
if [ "${1:-}" = --placed ]; then
    placed=1
    stages=${2:-}
    shift 2
fi
usage="usage: tools/equiv.sh [--placed STAGES] NETLIST WORK_DIR NUM_CHANNELS | TOP DEFINE..."
if [ $# -lt 3 ]; then
    echo "$usage" >&2
    exit 1
fi
netlist=$1
work_dir=$2
shift 2
stages=${stages:-$(dirname "$netlist")/stages}

# The reference is read as synthesis read the netlist: the block at its channel count, a
# configuration chosen by define by its top and defines.
top=ratnagiri_csr
case $1 in
    *[!0-9]*)
        top=$1
        shift
        design_options=
        for define in "$@"; do
            design_options="$design_options -D $define"
        done
        ;;
    *)
        if [ $# -ne 1 ]; then
            echo "$usage" >&2
            exit 1
        fi
        design_options="-G NUM_CHANNELS=$1"
        ;;
esac

kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The configuration's SRAM masters, which make passes; the 1 KB macro alone by default
sram_libs=
for sram in ${SRAM_MASTERS:-sky130_sram_1kbyte_1rw1r_32x256_8}; do
    sram_libs="$sram_libs $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib"
done

if [ ! -f "$netlist" ] || [ ! -d "$stages" ]; then
    echo "equiv: $netlist or the stages folder $stages is missing" >&2
    exit 1
fi

rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"
work=$(realpath "$work_dir")

# Scan in the placed netlist
# The stitched chains drive scan_out, which the RTL ties low, so the port leaves both sides.
# test_mode is held low with scan_en, as in functional mode.
constants="scan_en: 0"
remove_port=
if [ $placed = 1 ]; then
    constants="scan_en: 0, test_mode: 0"
    remove_port="--remove-port scan_out"
fi

# Reference from the RTL
lib_options="--lib $cell_lib"
liberty_files="'$cell_lib'"
for lib in $sram_libs; do
    lib_options="$lib_options --lib $lib"
    liberty_files="$liberty_files, '$lib'"
done

# shellcheck disable=SC2086
gatesyn ref --top "$top" $design_options $lib_options \
    $remove_port --findings "$work/in/findings.txt" -o "$work/in/ref.v" rtl/*.sv

if [ $placed = 1 ]; then
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
with open(source) as file:
    text = file.read()
end = text.index(";") + 1
header, count = re.subn(r",\s*scan_out\b", "", text[:end], count=1)
body, declared = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text[end:], count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit(f"equiv: no output port scan_out[7:0] in {source}")
with open(target, "w") as file:
    file.write(header + body)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi

# The synthesis stages guide the search, also through the placer's repairs. Without them the
# placed netlist ended with no answer after nine minutes.
cp -r "$stages" "$work/in/stages"

# Every clock is listed, so control_rule must be off: glitches and crossings are left to
# the timing and crossing checks. The reference has an x (findings.txt), which
# golden_x: dont_care lets match either value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_files]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_a, clk_b, reg_clk, scan_clk]
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: report.json
JOB

cd "$work"
exec eqcheck --config job.yaml
