# Trial clock tree on the floorplan, to measure insertion delay before the rest of the flow
source flow/load.tcl
read_db $BUILD_DIR/floorplan/$DESIGN_NAME.odb
foreach sdc [mode_sdc_files [file rootname [file tail $SDC_FILE]]] {
    read_sdc $sdc
}
source flow/rc.tcl
file mkdir $BUILD_DIR/trial_cts

# Quick placement, enough to put the sinks where they will be
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED
detailed_placement

source flow/clock_trunk.tcl
write_db $BUILD_DIR/trial_cts/trunk.odb
write_def $BUILD_DIR/trial_cts/trunk.def

# The core clock's taps drive their sinks directly. Below a tap the tree builder added two
# or three levels (1.1 to 1.3 ns at ss), more than the whole budget left for the leaves, so
# it builds only the register clock's own small tree near the north edge.
set register_clock [[[ord::get_db_block] findInst [lindex $REGISTER_CLOCK_ROOT 0]] findITerm [lindex $REGISTER_CLOCK_ROOT 1]]
clock_tree_synthesis -clk_nets [[$register_clock getNet] getName] -root_buf $CTS_TREE_BUF -tree_buf $CTS_TREE_BUF -buf_list $CTS_BUF_LIST \
    -sink_clustering_size $CTS_SINK_CLUSTERING_SIZE -sink_clustering_max_diameter $CTS_SINK_CLUSTERING_MAX_DIAMETER \
    -distance_between_buffers $CTS_BUF_DISTANCE -max_skew $CTS_MAX_SKEW

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3
write_db $BUILD_DIR/trial_cts/$DESIGN_NAME.odb
write_def $BUILD_DIR/trial_cts/$DESIGN_NAME.def
