# Hand-off views of the final layout, one session each: the abstract (VIEW=abstract), the check
# of a corner's parasitics (spef), a mode's timing model at a corner (model) or its arcs (arcs)
source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)

# Arcs of a written model by clock, read back alone. Every clock named in MODEL_CLOCKS must
# check the inputs it captures, or the chip top can't time the mode.
if {$view eq "arcs"} {
    if {[llength $::env(MODEL_CLOCKS)] == 0} {
        error "handoff: no clock is named to check in $::env(MODEL)"
    }
    read_liberty $::env(MODEL)
    set cells [get_lib_cells */$DESIGN_NAME]
    if {[llength $cells] != 1} {
        error "handoff: $::env(MODEL) holds [llength $cells] cells named $DESIGN_NAME"
    }
    set counts {}
    foreach arc_set [[lindex $cells 0] timing_arc_sets] {
        set role [$arc_set role]
        if {$role in {width period "min clock tree path" "max clock tree path"}} continue
        set clock [[$arc_set from] name]
        set count [expr {[dict exists $counts $clock $role] ? [dict get $counts $clock $role] : 0}]
        dict set counts $clock $role [incr count]
    }
    set table [open $::env(ARCS) w]
    puts $table "[file tail $::env(MODEL)]:"
    foreach clock [lsort [dict keys $counts]] {
        set roles [dict get $counts $clock]
        puts $table [format "  %-10s %s" $clock [join [lmap role [lsort [dict keys $roles]] {
            string cat "$role [dict get $roles $role]"
        }] ", "]]
    }
    close $table
    foreach clock $::env(MODEL_CLOCKS) {
        foreach role {setup hold} {
            if {![dict exists $counts $clock $role]} {
                error "handoff: $::env(MODEL) has no $role arcs on $clock"
            }
        }
    }
    puts "handoff: arcs of [file tail $::env(MODEL)] by clock written to $::env(ARCS)"
    exit
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}

# Abstract of the block, written to ABSTRACT. Files carry the configuration's name and the cell
# inside them the top's, so that a revision drops into the block's place. Pins and antenna figures are taken from write_abstract_lef, but the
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

    # Cells and signal routing: met1 to met4 (li1 too) over the whole die but the keep-out
    # and its halo, which hold no shape of the block and are left open for the PLL. This
    # takes the keep-out to be at the south-west corner.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    lassign $KEEPOUT keepout_x0 keepout_y0 keepout_x1 keepout_y1
    if {$keepout_x0 != 0 || $keepout_y0 != 0} {
        error "handoff: the keep-out $KEEPOUT is not at the south-west corner"
    }
    set open_x [expr {$keepout_x1 + $KEEPOUT_HALO}]
    set open_y [expr {$keepout_y1 + $KEEPOUT_HALO}]
    set core_rects [list "$open_x 0 $width $open_y" "0 $open_y $width $height"]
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

    set channel [open $::env(ABSTRACT) w]
    puts -nonewline $channel "[string range $text 0 $pins_end]$obstructions"
    close $channel
    puts "handoff: abstract of cell $DESIGN_NAME in [file tail $::env(ABSTRACT)] with [llength [$block getBTerms]] pins, $straps met5 strap shapes"
    exit
}

# One corner per session. With several corners loaded, the fast model takes the slow corner's
# clock-to-output delays and hides hold misses at the chip top.
set corner $::env(CORNER)
read_liberty $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $SRAM_MASTERS {
    read_liberty $BUILD_DIR/views/$master.lib
}
read_db $BUILD_DIR/finish/$DESIGN_NAME.odb

# Parasitics of the sign-off run. Every net that the file names must be one of the layout's,
# and only drivers whose net reaches no load may lack parasitics.
with_output_to_variable text { read_spef $::env(SPEF) }
puts -nonewline $text
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    error "handoff: $::env(SPEF) does not fit the layout: $line"
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set inst [$block findInst [string map {\\ {}} [string range $name 0 $slash-1]]]
        if {$inst eq "NULL"} {
            error "handoff: unannotated driver $name is not in the layout"
        }
        set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "handoff: $::env(SPEF) has no parasitics for net [$net getName], driven by $name"
    }
    incr unloaded
}
puts "handoff: $::env(SPEF) annotates every loaded net; $unloaded drivers without a load have none"
if {$view eq "spef"} {
    exit
}

# The mode's hand-off SDC at this corner without set_driving_cell, because the model would
# otherwise count the port drivers into every arc
set mode $::env(MODE)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${DESIGN_NAME}_${mode}_$corner -cell_name $DESIGN_NAME $::env(MODEL)
