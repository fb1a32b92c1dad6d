#!/bin/sh
# Equivalence of the synthesized netlist and the RTL
#   tools/equiv.sh NETLIST WORK_DIR NUM_CHANNELS
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder of WORK_DIR with its inputs copied into WORK_DIR/in.
set -eu
netlist=$1
channels=$3
stages=$(dirname "$netlist")/stages
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

if [ ! -f "$netlist" ] || [ ! -d "$stages" ]; then
    echo "equiv: $netlist or its stages folder $stages is missing" >&2
    exit 1
fi

rm -rf "$2/in"
mkdir -p "$2/in"
work=$(realpath "$2")

# Reference from the RTL, at the channel count of the netlist
gatesyn ref --top ratnagiri_csr -G NUM_CHANNELS="$channels" --lib "$cell_lib" --lib "$sram_lib" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" rtl/*.sv
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Every clock is listed, so control_rule must be off: glitches and crossings are left to
# the timing and crossing checks. scan_en is held low, as in functional mode. The
# reference has an x (findings.txt), which golden_x: dont_care lets match either value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ratnagiri_csr'
verilog_design2_top: 'ratnagiri_csr'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_a, clk_b, reg_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 6
budget_wall_s: 600
report_json: report.json
JOB

cd "$work"
exec eqcheck --config job.yaml
