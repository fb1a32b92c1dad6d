# Cell delays of the synthesized netlist at one corner, for the clock-switch simulation
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set sdf $::env(SDF)
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "ratnagiri_csr"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $::env(SRAM_MASTERS) {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_verilog $netlist
link_design $design
if {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) ne ""} {
    read_sdc $::env(SDC_GRADE)
}
read_sdc constraints/func_a.sdc

# Both sides of the core clock mux run in this simulation, so the case analysis of
# func_a is taken off again, and every arc gets its delay.
unset_case_analysis [get_pins {u_clk_ctrl.u_gate_b.u_cell/GCLK u_clk_ctrl.u_gate_s.u_cell/GCLK u_clk_ctrl.u_gate_scan_reg.u_cell/GCLK}]
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# The timer leaves the reset-to-output arcs of the flops out unless told, and their delay
# matters here: a core reset clears the mux enables.
set sta_preset_clear_arcs_enabled 1

# A routed netlist comes with its parasitics, and its clock tree and reset buffers are real.
# The synthesized netlist has neither, so the mux's NAND drives every core_clk sink (about
# 3,800 pins) and one gate drives the whole core reset. There, every net of more than 100
# loads is timed at the load of the first clkbuf_16 that the tree or the repair will put
# there, and its loads see the edge as its driver makes it.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set tree_load [get_property [get_lib_pins */sky130_fd_sc_hd__clkbuf_16/A] capacitance]
    foreach net [get_nets *] {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > 100} {
            puts "ideal net [get_full_name $net]: $loads loads, driven by [get_full_name [get_pins -quiet -of_objects $net -filter {direction == output}]]"
            set_load -subtract_pin_load $tree_load $net
        }
    }
}

write_sdf -divider . -digits 4 $sdf
