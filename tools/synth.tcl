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

# The configuration's SRAM masters, which make passes; the 1 KB macro alone by default
set srams sky130_sram_1kbyte_1rw1r_32x256_8
if {[info exists env(SRAM_MASTERS)] && $env(SRAM_MASTERS) ne ""} {
    set srams $env(SRAM_MASTERS)
}

set_thread_count 6

# Libraries, macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}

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

# A speed grade's clock periods come first (SDC_GRADE), then the mode's constraints. Each file
# that read_sdc is given is read in an interpreter of its own, so the two are read through one
# file that sources both, in the folders that it may read.
set sdc constraints/func_a.sdc
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists env(SDC_GRADE)] && $env(SDC_GRADE) ne ""} {
    set sdc $out/func_a.grade.sdc
    set channel [open $sdc w]
    puts $channel "# Written by tools/synth.tcl: the grade's periods, then the mode's constraints"
    puts $channel "source [file normalize $env(SDC_GRADE)]"
    puts $channel "source [file normalize constraints/func_a.sdc]"
    close $channel
    lappend sdc_dirs -read_dir [file normalize [file dirname $env(SDC_GRADE)]] -read_dir [file normalize constraints]
}
read_sdc {*}$sdc_dirs $sdc

# A grade may ask for more search (SYNTH_EFFORT); the released configurations keep the default.
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
write_register_record $out/registers.txt
