# Synthesis of one configuration; run from the repository root as
#   gatesyn tools/synth.tcl OUT_DIR [NUM_CHANNELS]    ratnagiri_csr, as released
#   gatesyn tools/synth.tcl OUT_DIR TOP DEFINE...     a configuration chosen by define
set out [lindex $argv 0]

# The block keeps the call that it was released with, the channel count given as the
# parameter at its default of 3. A configuration chosen by define is read as sign-off reads
# it, by its top and its defines, with no parameter.
set words [lrange $argv 1 end]
set top ratnagiri_csr
set rtl_options {}
if {[llength $words] <= 1 && [string is integer $words]} {
    set channels [expr {[llength $words] ? $words : 3}]
    lappend rtl_options -parameter NUM_CHANNELS=$channels
} else {
    set top [lindex $words 0]
    foreach define [lrange $words 1 end] {
        lappend rtl_options -define $define
    }
}

set kit $env(PDK_ROOT)/sky130A/libs.ref
# A revision made by ECO reads its patched copy of the RTL (RTL_DIR).
set rtl_dir [expr {[info exists env(RTL_DIR)] ? $env(RTL_DIR) : "rtl"}]
set platform $env(FLOW_HOME)/platforms/sky130hd
file mkdir $out

set_thread_count 6

# Libraries, macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Scan flops come in by a swap after the floorplan, so synthesis maps only to plain flops
# that have a scan twin of the same size. Clock gates and latches are instantiated only.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Registers stay as written: the equivalence and rtl checks pair them by name, and the
# branch output copies for the rotators are equal by design.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_options {*}[lsort [glob $rtl_dir/*.sv]]
link_design

# Kit cells placed by hand in the clock muxes, gates and buffers, some of them held open
# by a constant in one mode
set_dont_touch [get_cells -filter {ref_name =~ sky130_fd_sc_hd__*} *]

read_sdc -read_dir /opt/signoff constraints/func_a.sdc

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
write_register_record $out/registers.txt
