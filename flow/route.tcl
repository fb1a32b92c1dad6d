# Routing stage
source flow/settings.tcl
set STAGE_DB $BUILD_DIR/cts/$DESIGN_NAME.odb
set ::clock_tree_built 1
source flow/scenes.tcl
file mkdir $BUILD_DIR/route
foreach mode $TIMING_MODES {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global route, signals on met1 to met4; met5 is the grid's
global_route -congestion_report_file $BUILD_DIR/route/congestion.rpt -verbose
write_db $BUILD_DIR/route/global.odb
write_def $BUILD_DIR/route/global.def

estimate_parasitics -global_routing
report_scenes global

# Repair on the global routes, within an incremental session so that touched nets are routed again
set hold_margin 0.1
global_route -start_incremental
repair_design
repair_test_nets
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_scenes repaired

# Antennas: diodes and jumpers on the global routes, with a margin below the ratios
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
write_db $BUILD_DIR/route/global_repaired.odb
write_def $BUILD_DIR/route/global_repaired.def

detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $BUILD_DIR/route/drc.rpt
write_db $BUILD_DIR/route/$DESIGN_NAME.odb
write_def $BUILD_DIR/route/$DESIGN_NAME.def

set report [open $BUILD_DIR/route/drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $BUILD_DIR/route/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# Timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_scenes routed
