# Clock tree stage
source flow/settings.tcl
set STAGE_DB $BUILD_DIR/place/$DESIGN_NAME.odb
source flow/scenes.tcl
file mkdir $BUILD_DIR/cts

set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1

# Core clock: the scripted trunk down to the taps
source flow/clock_trunk.tcl

# Register clock: the tree builder's own small tree. reg_clk and scan_clk enter on the north
# edge and run to their gates in the mux in the west, so each gets a buffer at its pin and
# its net from there is built as a tree too.
set register_clock [[$block findInst [lindex $REGISTER_CLOCK_ROOT 0]] findITerm [lindex $REGISTER_CLOCK_ROOT 1]]
set tree_nets [list [[$register_clock getNet] getName]]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
foreach port {reg_clk scan_clk} {
    set term [$block findBTerm $port]
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $CTS_TREE_BUF -net [[$term getNet] getName] -location [list $pin_x [expr {$core_top - 10.0}]] \
        -buffer_name ${port}_pin_buf -net_name ${port}_pin
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_nets [[$iterm getNet] getName]
        }
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $CTS_TREE_BUF -tree_buf $CTS_TREE_BUF -buf_list $CTS_BUF_LIST \
    -sink_clustering_size $CTS_SINK_CLUSTERING_SIZE -sink_clustering_max_diameter $CTS_SINK_CLUSTERING_MAX_DIAMETER \
    -distance_between_buffers $CTS_BUF_DISTANCE -max_skew $CTS_MAX_SKEW
detailed_placement
write_db $BUILD_DIR/cts/tree.odb
write_def $BUILD_DIR/cts/tree.def

# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
estimate_parasitics -placement
repair_test_nets
estimate_parasitics -placement
report_scenes tree

# Setup at ss, hold at ff with a margin against the routed wires
set hold_margin 0.1
if {[worst_slack -max] < $SETUP_REPAIR_BELOW} {
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes cts
foreach mode $TIMING_MODES {
    set_mode $mode
    report_clock_latency -digits 3
    report_clock_skew -digits 3
}
report_design_area

write_db $BUILD_DIR/cts/$DESIGN_NAME.odb
write_def $BUILD_DIR/cts/$DESIGN_NAME.def
