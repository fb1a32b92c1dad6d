# Placement stage
source flow/load.tcl
source scripts/layout_guards.tcl
read_db $BUILD_DIR/floorplan/$DESIGN_NAME.odb
guard_stop "placement macro" [macro_faults $KEEPOUT]

# SDC_DIR lets the guard tests give the stage a broken copy of the constraints.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : [file dirname $SDC_FILE]}]
foreach sdc [mode_sdc_files [file rootname [file tail $SDC_FILE]] $sdc_dir] {
    read_sdc $sdc
}
source flow/rc.tcl
file mkdir $BUILD_DIR/place

# Port buffers
buffer_ports -inputs -outputs

set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1

# Timing-driven placement weights nets by slack but keeps none of its trial buffering: left
# to itself it kept 10,000 buffers and inverters that no limit needed (run r08).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $PLACE_DENSITY -random_seed $PLACE_SEED
write_db $BUILD_DIR/place/global.odb
write_def $BUILD_DIR/place/global.def
source flow/scan_stitch.tcl

# scan_en and test_mode sit under case analysis, which repair would leave unbuffered, so
# they are freed for it and tied again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
source flow/spares.tcl
write_db $BUILD_DIR/place/repaired.odb
write_def $BUILD_DIR/place/repaired.def

estimate_parasitics -placement
if {[worst_slack -max] < $SETUP_REPAIR_BELOW} {
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
}
detailed_placement
check_placement

estimate_parasitics -placement
report_wns
report_tns
report_design_area

# Guards, in every mode
set faults [supply_faults VPWR VGND]
lappend faults {*}[constraint_faults $sdc_dir {func_a func_b shift capture} $SLOW_LIB_FILES]
guard_stop placement $faults

write_db $BUILD_DIR/place/$DESIGN_NAME.odb
write_def $BUILD_DIR/place/$DESIGN_NAME.def
