# Guards of the layout stages. Each *_faults proc returns one line for each fault found.

# Macros: FIRM or FIXED, inside the core, on the manufacturing grid, and clear of each
# other and of the keep-out
proc macro_faults {keepout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x1 keep_y1 keep_x2 keep_y2
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM FIXED}} {
            lappend faults "macro $name is $status, not FIRM or FIXED"
            if {$status in {NONE UNPLACED}} {
                continue
            }
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $edges x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        foreach edge $edges {
            if {$edge % $grid} {
                lappend faults [format "macro %s has an edge at %.4f um, off the %.3f um manufacturing grid" \
                    $name [expr {$edge / double($dbu)}] [expr {$grid / double($dbu)}]]
                break
            }
        }
        if {$x1 < $keep_x2 && $keep_x1 < $x2 && $y1 < $keep_y2 && $keep_y1 < $y2} {
            lappend faults "macro $name overlaps the keep-out"
        }
        foreach other $placed {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend faults "macro $name overlaps macro $other_name"
            }
        }
        lappend placed [list $name {*}$edges]
    }
    return $faults
}

# Supplies: every power pin on the power net, every ground pin on the ground net, and
# both grids connected
proc supply_faults {power ground} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set wanted [expr {$type eq "POWER" ? $power : $ground}]
            set net [$iterm getNet]
            set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$found ne $wanted} {
                incr count
                if {$count <= 20} {
                    lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $wanted"
                }
            }
        }
    }
    if {$count > 20} {
        lappend faults "[expr {$count - 20}] more supply pins are off their nets"
    }
    foreach net [list $power $ground] {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            lappend faults "the grid of $net is not connected ($connected)"
        }
    }
    return $faults
}

# Object queries of an SDC that find nothing. The queries are wrapped while the SDCs
# are read, and each pattern is looked up alone, so that a list with one wrong name
# among right ones is caught too.
set guard_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc guard_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [guard_real_$command -quiet {*}$options $pattern]]} {
                lappend ::guard_misses "$::guard_mode: $command $pattern matches nothing"
            }
        }
    }
    guard_real_$command {*}$args
}

# Constraints of every mode: each SDC read without error and without a query that finds
# nothing, then no unconstrained endpoint and no unclocked register in any mode. A clock's
# own port (the forwarded res_clk) is no endpoint, and spare flops have their clock tied low
# until an ECO takes them.
proc constraint_faults {sdc_dir modes libraries} {
    set faults {}
    set ::guard_misses {}
    foreach command $::guard_queries {
        rename ::$command ::guard_real_$command
        interp alias {} ::$command {} guard_query $command
    }
    foreach mode $modes {
        set ::guard_mode $mode
        foreach sdc [mode_sdc_files $mode $sdc_dir] {
            if {[catch {read_sdc -mode $mode $sdc} message]} {
                lappend faults "$mode: $sdc stops with: $message"
            }
        }
    }
    foreach command $::guard_queries {
        interp alias {} ::$command {}
        rename ::guard_real_$command ::$command
    }
    lappend faults {*}$::guard_misses

    foreach mode $modes {
        define_scene $mode -mode $mode -liberty $libraries
    }
    foreach mode $modes {
        set_mode $mode
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
        set heading ""
        set count 0
        foreach line [split $report \n] {
            if {[string match "Warning:*" $line]} {
                set heading [string trim [string range $line 8 end]]
            } elseif {[string match "  *" $line] && [string trim $line] ni $clock_ports
                      && ![string match "${::SPARE_PREFIX}_*" [string trim $line]]} {
                incr count
                if {$count <= 20} {
                    lappend faults "$mode: [string trim $line] ($heading)"
                }
            }
        }
        if {$count > 20} {
            lappend faults "$mode: [expr {$count - 20}] more unconstrained or unclocked pins"
        }
    }
    return $faults
}

# Print the faults and stop the stage if there are any
proc guard_stop {stage faults} {
    foreach fault $faults {
        puts "guard: $fault"
    }
    if {[llength $faults]} {
        error "$stage guards failed: [llength $faults] faults"
    }
    puts "guard: $stage passed"
}
