# The ECO's final database, DEF and netlist, from the base DEF with the changed nets spliced in
source flow/load.tcl
read_def $::env(ECO_DIR)/spliced.def
file mkdir $BUILD_DIR/finish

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
if {$violations > 0 || $antennas > 0} {
    error "finish: $violations router check violations and $antennas antenna violations, listed in $BUILD_DIR/finish"
}
