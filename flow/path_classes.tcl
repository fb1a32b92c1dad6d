# The worst setup paths of a routed layout in one mode at the slow corner, one row for each
# endpoint, for scripts/path_classes.py: STAGE_DB, SPEF (sign-off's extraction at ss), MODE,
# TABLE and PATHS_COUNT (the number of endpoints, 2000 unless set) from the environment.
#
# The table starts with a line "# key value ...", then one row for each endpoint, worst first,
# with tab-separated fields:
#   slack check group start end depth data wire cell1 master1 delay1 cell2 ... delay3 makeup
# in ns. The start and end are pins (ports at the boundary). The data path runs from the
# launching clock pin, or from the input port, to the end point; its delay counts the
# launching cell's clock-to-output arc. Depth counts the cells after the launching one,
# buffers and inverters included. cell1 to cell3 are the three cells that take the most of
# the data path's delay, the launching cell included ('-' where the path has fewer), and
# makeup counts the path's cells by master, as master:count, most first.
source flow/settings.tcl
# Pinned, so that a run takes the same share of the machine wherever it runs
set_thread_count 4

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

set mode $::env(MODE)
set ::clock_tree_built 1
foreach sdc [mode_sdc_files $mode] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set count [expr {[info exists ::env(PATHS_COUNT)] && $::env(PATHS_COUNT) ne "" ? $::env(PATHS_COUNT) : 2000}]
if {![string is integer -strict $count] || $count < 1} {
    error "path classes: PATHS_COUNT is a positive whole number, not $count"
}

proc all {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# The arrival of the clock edge that launches from the cell output START, or "" where no
# clock-to-output arc of the cell ends there (an input port)
proc launch_arrival {start} {
    if {[$start is_top_level_port]} {
        return ""
    }
    foreach edge [all [[lindex [$start vertices] 0] in_edge_iterator]] {
        if {[$edge role] ni {{Reg Clk to Q} {Latch En to Q}}} {
            continue
        }
        set clock_vertex [lindex [[$edge from_pin] vertices] 0]
        set edges [lsort -unique [lmap arc [$edge timing_arcs] { $arc from_edge_name }]]
        if {[llength $edges] != 1} {
            error "path classes: [get_full_name $start] is launched on both clock edges"
        }
        return [[sta::vertex_worst_arrival_path_rf $clock_vertex [lindex $edges 0] max] arrival]
    }
    return ""
}

proc cell_of {pin} {
    set instance [$pin instance]
    list [get_full_name $instance] [string map {sky130_fd_sc_hd__ {}} [get_property $instance ref_name]]
}

# Each group gives its worst endpoints; the same endpoint may stand in more than one group,
# and keeps its worst path.
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
set seen [dict create]
foreach pair [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] {
    set end [lindex $pair 1]
    set end_pin [get_full_name [$end pin]]
    if {[dict exists $seen $end_pin]} {
        continue
    }
    if {[dict size $seen] == $count} {
        break
    }
    dict set seen $end_pin 1
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]

    # Cells on the data path, in order, with their delays: the launching cell's
    # clock-to-output arc first, then each arc from a cell's input to its output
    set cells {}
    set launch [launch_arrival $start]
    set origin [[lindex $points 0] arrival]
    if {$launch ne ""} {
        lappend cells [concat [cell_of $start] [expr {$origin - $launch}]]
        set origin $launch
    }
    set depth 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set from [get_property $previous pin]
        set to [get_property $point pin]
        if {![$from is_top_level_port] && ![$to is_top_level_port] && [$from instance] eq [$to instance]} {
            lappend cells [concat [cell_of $to] [expr {[$point arrival] - [$previous arrival]}]]
            incr depth
        }
        set previous $point
    }
    set data [expr {[[lindex $points end] arrival] - $origin}]
    set in_cells 0.0
    set makeup [dict create]
    foreach cell $cells {
        set in_cells [expr {$in_cells + [lindex $cell 2]}]
        dict incr makeup [lindex $cell 1]
    }
    set largest {}
    foreach cell [lrange [lsort -real -decreasing -index 2 $cells] 0 2] {
        lassign $cell name master delay
        lappend largest $name $master [ns $delay]
    }
    while {[llength $largest] < 9} {
        lappend largest - - -
    }
    set counts [lsort -integer -decreasing -stride 2 -index 1 $makeup]
    set makeup_text [join [lmap {master number} $counts { string cat $master : $number }] ,]

    lappend rows [join [concat [list [ns [$end slack]] \
        [string map {{ } _} [$end check_role]] [string map {{ } _} [$end path_group_name]] \
        [get_full_name $start] $end_pin $depth [ns $data] [ns [expr {$data - $in_cells}]]] \
        $largest [list $makeup_text]] \t]
}

if {![llength $rows]} {
    error "path classes: no constrained setup path in $mode"
}
set table [open $::env(TABLE) w]
puts $table "# mode $mode corner ss_100C_1v60 endpoints [llength $rows] requested $count database $::env(STAGE_DB) spef $::env(SPEF)"
foreach row $rows {
    puts $table $row
}
close $table
puts "path classes: $mode, [llength $rows] endpoints, worst slack [lindex [split [lindex $rows 0] \t] 0] ns, written to $::env(TABLE)"
