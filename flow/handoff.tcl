# Hand-off views of the final layout, one session each: the abstract (VIEW=abstract) or a corner's timing
source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}

# Abstract of the block. Pins and antenna figures are taken from write_abstract_lef, but the
# obstructions are written here, because its own either trace every shape (420,000 rectangles)
# or close whole layers, the PLL keep-out included.
if {$view eq "abstract"} {
    read_db $BUILD_DIR/finish/$DESIGN_NAME.odb
    set raw $out_dir/abstract/$DESIGN_NAME.closed.lef
    file mkdir [file dirname $raw]
    write_abstract_lef -bloat_occupied_layers $raw
    set channel [open $raw]
    set text [read $channel]
    close $channel
    set pins_end [string first "\n  OBS\n" $text]
    if {$pins_end < 0} {
        error "handoff: no OBS section in $raw"
    }

    # Cells and signal routing: met1 to met4 (li1 too) over the whole die but the keep-out,
    # which is left open for the PLL. This takes the keep-out to be at the south-west corner.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    lassign $KEEPOUT keepout_x0 keepout_y0 keepout_x1 keepout_y1
    if {$keepout_x0 != 0 || $keepout_y0 != 0} {
        error "handoff: the keep-out $KEEPOUT is not at the south-west corner"
    }
    set core_rects [list "$keepout_x1 0 $width $keepout_y1" "0 $keepout_y1 $width $height"]
    set obstructions "  OBS\n"
    foreach layer {li1 met1 met2 met3 met4} {
        append obstructions "    LAYER $layer ;\n"
        foreach rect $core_rects {
            append obstructions "     RECT  $rect ;\n"
        }
    }

    # met5 holds only the grid: its straps are obstructions, their ends on the die edge the pins.
    append obstructions "    LAYER met5 ;\n"
    set straps 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                set rect [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {$corner / double($dbu)}
                }]
                append obstructions "     RECT  $rect ;\n"
                incr straps
            }
        }
    }
    append obstructions "  END\nEND $DESIGN_NAME\nEND LIBRARY\n"

    set channel [open $out_dir/$DESIGN_NAME.lef w]
    puts -nonewline $channel "[string range $text 0 $pins_end]$obstructions"
    close $channel
    puts "handoff: abstract with [llength [$block getBTerms]] pins, $straps met5 strap shapes"
    exit
}

# One corner per session. With several corners loaded, the fast model takes the slow corner's
# clock-to-output delays.
set rc_rules [dict get {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
} $view]
read_liberty $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $BUILD_DIR/views/$SRAM_MASTER.lib
read_db $BUILD_DIR/finish/$DESIGN_NAME.odb
source flow/rc.tcl

# Parasitics with the kit's rules of the corner: max RC at ss, nominal at tt, min at ff
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $out_dir/$DESIGN_NAME.$view.spef
read_spef $out_dir/$DESIGN_NAME.$view.spef

# Port budgets count from the built tree, as in sign-off. The constraints are a run-time copy
# without set_driving_cell, because the model would otherwise count the driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${DESIGN_NAME}_$view -cell_name $DESIGN_NAME $out_dir/${DESIGN_NAME}__$view.lib
