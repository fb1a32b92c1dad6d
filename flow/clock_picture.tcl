# Picture of the core clock tree on the floorplan: STAGE_DEF and PICTURE from the environment
source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
}
read_def $::env(STAGE_DEF)
foreach sdc [mode_sdc_files [file rootname [file tail $SDC_FILE]]] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc draw_clock_tree {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::show_widget "Clock Tree Viewer"
    gui::select_clockviewer_clock clk_a
    save_image -resolution 2.5 $::env(PICTURE)
}
gui::show draw_clock_tree false
