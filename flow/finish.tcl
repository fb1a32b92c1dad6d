# Finish stage: fill, supplies, and the final database, DEF and netlist
source flow/load.tcl
read_db $BUILD_DIR/$::env(FINISH_FROM)/$DESIGN_NAME.odb
file mkdir $BUILD_DIR/finish

# Fill cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement

# Supplies of every cell, fill and diodes included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

write_db $BUILD_DIR/finish/$DESIGN_NAME.odb
write_def $BUILD_DIR/finish/$DESIGN_NAME.def
write_verilog $BUILD_DIR/finish/$DESIGN_NAME.v

drt::check_drc -output_file $BUILD_DIR/finish/drc.rpt
set report [open $BUILD_DIR/finish/drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $BUILD_DIR/finish/antenna.rpt]
puts "finish: $violations router check violations, $antennas antenna violations"
report_design_area
# The router's check must find nothing: the stage fails on any violation, and make then
# deletes the finished database, DEF and netlist, keeping the report.
if {$violations > 0} {
    error "finish: $violations router check violations, listed in $BUILD_DIR/finish/drc.rpt"
}
