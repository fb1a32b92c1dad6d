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

set_placement_padding -masters $PADDED_MASTERS -left 1 -right 1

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
if {[worst_slack -max] < $SETUP_REPAIR_BELOW} {
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
}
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

# An SRAM pin on met4 that the router reaches only by a via from met3 is charged by the
# sign-off antenna check with all the met4 of its net, and credited neither the driver's
# diffusion nor the net's other gates, so a diode beside it would not count either. Where
# that met4 breaks the side-area ratio (with the 30% margin of the repair above), the pin
# gets a buffer of its own beside it, and both nets are routed again. Where a configuration
# sets SRAM_ANTENNA_PADS, the landing pad of a via from met3 on the pin counts as no met4
# wire, so such a pin is buffered too.
proc met4_wire {net} {
    set wire [$net getWire]
    set length 0
    set boxes {}
    if {$wire eq "NULL"} {
        return [list 0 {}]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met4"} {
            set length [expr {$length + max([$shape getDX], [$shape getDY])}]
            lappend boxes [$shape getBox]
        }
    }
    list $length $boxes
}

proc met4_pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "met4"} {
                set box [$geometry getBox]
                set placed [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $placed
                lappend boxes $placed
            }
        }
    }
    return $boxes
}

proc via_only_sram_pins {limit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set pin_boxes [met4_pin_boxes $iterm]
            lassign [met4_wire [$iterm getNet]] length wire_boxes
            if {![llength $pin_boxes] || $length <= $limit} {
                continue
            }
            set touched 0
            foreach pin_box $pin_boxes {
                foreach wire_box $wire_boxes {
                    if {![info exists ::SRAM_ANTENNA_PADS] || max([$wire_box dx], [$wire_box dy]) > $::dbu} {
                        incr touched [$pin_box intersects $wire_box]
                    }
                }
            }
            if {!$touched} {
                lappend found $iterm
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4_thickness [lindex [[[ord::get_db_tech] findLayer met4] getThickness] end]
set met4_side_ratio 400.0
set sram_gate_area 0.06
set met4_limit [expr {$met4_side_ratio * 0.7 * $sram_gate_area * $dbu / (2.0 * $met4_thickness) * $dbu}]
set antenna_pins [via_only_sram_pins $met4_limit]

if {[llength $antenna_pins]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set index 0
    foreach iterm $antenna_pins {
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set macro_box [$inst getBBox]
        set pin_box [lindex [met4_pin_boxes $iterm] 0]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] / double($dbu) - 3.0}]
        } else {
            set y [expr {[$macro_box yMax] / double($dbu) + 3.0}]
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        puts "route: antenna buffer at $pin, [format %.1f [expr {[lindex [met4_wire $net] 0] / double($dbu)}]] um of met4 on [$net getName]"
        # Two pins of one net: the first buffer has taken its wires already.
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__buf_2 \
            -location [list $x $y] -buffer_name sram_antenna_buf_$index -net_name sram_antenna_net_$index
        incr index
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $BUILD_DIR/route/drc.rpt
}
puts "route: [llength $antenna_pins] SRAM pins buffered against antennas, [llength [via_only_sram_pins $met4_limit]] left"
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
