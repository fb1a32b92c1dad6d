# Trial clock tree on the floorplan, to measure insertion delay before the rest of the flow
source flow/load.tcl
read_db $BUILD_DIR/floorplan/$DESIGN_NAME.odb
read_sdc $SDC_FILE
source flow/rc.tcl
file mkdir $BUILD_DIR/trial_cts

# Quick placement, enough to put the sinks where they will be
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED
detailed_placement

source flow/clock_trunk.tcl
write_db $BUILD_DIR/trial_cts/trunk.odb
write_def $BUILD_DIR/trial_cts/trunk.def

# The register clock gets its own small tree near the north edge.
set register_clock [[[ord::get_db_block] findInst [lindex $REGISTER_CLOCK_ROOT 0]] findITerm [lindex $REGISTER_CLOCK_ROOT 1]]
lappend CLOCK_TREE_NETS [[$register_clock getNet] getName]

clock_tree_synthesis -clk_nets $CLOCK_TREE_NETS -root_buf $CTS_TREE_BUF -tree_buf $CTS_TREE_BUF \
    -sink_clustering_size $CTS_SINK_CLUSTERING_SIZE -sink_clustering_max_diameter $CTS_SINK_CLUSTERING_MAX_DIAMETER \
    -distance_between_buffers $CTS_BUF_DISTANCE -max_skew $CTS_MAX_SKEW

# The builder starts each tap's tree with a root buffer right beside the tap, which only
# adds a stage: its loads go onto the tap net and the buffer is removed.
set block [ord::get_db_block]
set merged 0
foreach name $CLOCK_TAP_NETS {
    set tap_net [$block findNet $name]
    set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match $TRUNK_BUF [[$root getMaster] getName]] || [string match clock_* [$root getName]]} {
        continue
    }
    set root_net [[$root findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr merged
}
puts "clock tree: $merged root buffers merged into their taps"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3
write_db $BUILD_DIR/trial_cts/$DESIGN_NAME.odb
write_def $BUILD_DIR/trial_cts/$DESIGN_NAME.def
