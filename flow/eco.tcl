# ECO round on the routed database: slew, taps that routing left early, and hold, judged on
# the extraction that sign-off makes of the layout (make runs flow/extract.tcl first). ECO_FROM
# and ECO_TO name the stage read and the round written.
source flow/settings.tcl
set from $::env(ECO_FROM)
set round $::env(ECO_TO)
set STAGE_DB $BUILD_DIR/$from/$DESIGN_NAME.odb
set ::clock_tree_built 1
set SCENE_SPEF [list slow $BUILD_DIR/$from/ss_100C_1v60.spef fast $BUILD_DIR/$from/ff_n40C_1v95.spef]
source flow/scenes.tcl
source flow/balance_taps.tcl
file mkdir $BUILD_DIR/$round
foreach mode $TIMING_MODES {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1
report_scenes routed

# Only new cells may move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before [llength [$block getInsts]]

global_route -start_incremental
repair_design
set added [balance_taps func_a_slow clk_a $round]
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net on a new cell are routed again
set touched 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $held $inst] >= 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
global_route -end_incremental
set new_cells [expr {[llength [$block getInsts]] - $before}]
puts "$round: [llength $added] tap delays, $new_cells new cells, $touched wires removed for rerouting"

detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $BUILD_DIR/$round/drc.rpt
write_db $BUILD_DIR/$round/$DESIGN_NAME.odb
write_def $BUILD_DIR/$round/$DESIGN_NAME.def

set report [open $BUILD_DIR/$round/drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $BUILD_DIR/$round/antenna.rpt]
puts "$round: $violations router violations, $antennas antenna violations"
