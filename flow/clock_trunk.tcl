# Core clock trunk: repeaters from the mux to a hub at the centre of the core, branches
# from the hub, and taps along the branches for the tree builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $TRUNK_BUF]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}

# Macros and the keep-out, grown by a margin, as {x1 y1 x2 y2} in microns
proc obstacles {margin} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
    lassign $::KEEPOUT x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    return $boxes
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    expr {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2}
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# The nearest point to {x y}, on a 5 um grid, that lies in the core and outside every obstacle
proc free_point {x y boxes} {
    set core [$::block getCoreArea]
    set x1 [microns [$core xMin]]
    set y1 [microns [$core yMin]]
    set x2 [microns [$core xMax]]
    set y2 [microns [$core yMax]]
    set step 5.0
    for {set ring 0} {$ring < 200} {incr ring} {
        set found {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            set j [expr {$ring - abs($i)}]
            foreach sign {1 -1} {
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $sign * $j * $step}]
                if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2 && ![inside $px $py $boxes]} {
                    lappend found [list $px $py]
                }
            }
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "clock trunk: no free place near $x $y"
}

# An L-shaped wire from one point to another that keeps clear of the obstacles: the
# corner point, or an error when both bends cross a macro
proc clear_corner {from to boxes} {
    lassign $from x1 y1
    lassign $to x2 y2
    foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
        lassign $corner cx cy
        set legs [list [list [expr {min($x1, $cx)}] [expr {min($y1, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]] \
            [list [expr {min($x2, $cx)}] [expr {min($y2, $cy)}] [expr {max($x2, $cx)}] [expr {max($y2, $cy)}]]]
        set clear 1
        foreach leg $legs {
            foreach box $boxes {
                if {[overlaps $leg $box]} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return $corner
        }
    }
    error "clock trunk: every wire from $from to $to crosses a macro"
}

proc move_sink {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Groups of nearby points: {centre members} for each of count groups, by k-means on
# Manhattan distance, starting from points spread along the sorted list
proc clusters {points count} {
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $points [expr {(2 * $index + 1) * [llength $points] / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            set best 0
            set best_distance Inf
            set candidate 0
            foreach centre $centres {
                set distance [manhattan $point $centre]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
                incr candidate
            }
            lset members $best end+1 $index
            incr index
        }
        set moved {}
        foreach group $members centre $centres {
            if {![llength $group]} {
                lappend moved $centre
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach index $group {
                set sum_x [expr {$sum_x + [lindex $points $index 0]}]
                set sum_y [expr {$sum_y + [lindex $points $index 1]}]
            }
            lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set result {}
    foreach group $members centre $centres {
        if {[llength $group]} {
            lappend result [list $centre [lmap index $group {lindex $points $index 2}]]
        }
    }
    return $result
}

proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc add_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    if {$inst eq "NULL"} {
        error "clock trunk: cannot make $name"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_insts $inst
    return $net
}

set trunk_insts {}
set wire_boxes [obstacles $TRUNK_WIRE_CLEARANCE]
set cell_boxes [obstacles $TRUNK_CELL_CLEARANCE]

# Root: the NAND that joins the gated sample clocks
set root_inst [$block findInst [lindex $CLOCK_ROOT 0]]
if {$root_inst eq "NULL"} {
    error "clock trunk: no instance [lindex $CLOCK_ROOT 0]"
}
set root_iterm [$root_inst findITerm [lindex $CLOCK_ROOT 1]]
set core_net [$root_iterm getNet]
set root_xy [iterm_xy $root_iterm]

# Sinks of the core clock, and the clock gates with the sinks behind each
set sinks {}
set gates {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match $CLOCK_GATE_PATTERN [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend gates [list $iterm [$output getNet]]
        }
    }
}

# Hub at the centre of the core, out of the macros
set core [$block getCoreArea]
set hub [free_point [microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
    [microns [expr {([$core yMin] + [$core yMax]) / 2}]] $cell_boxes]
lassign $hub hub_x hub_y

# Repeaters from the root to the hub, evenly spaced about TRUNK_STEP apart
set corner [clear_corner $root_xy $hub $wire_boxes]
set path_length [expr {[manhattan $root_xy $corner] + [manhattan $corner $hub]}]
set segments [expr {max(1, round($path_length / $TRUNK_STEP))}]
set first_leg [manhattan $root_xy $corner]
set net $core_net
for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$index * $path_length / $segments}]
    if {$along <= $first_leg} {
        set share [expr {$first_leg > 0 ? $along / $first_leg : 0}]
        set x [expr {[lindex $root_xy 0] + $share * ([lindex $corner 0] - [lindex $root_xy 0])}]
        set y [expr {[lindex $root_xy 1] + $share * ([lindex $corner 1] - [lindex $root_xy 1])}]
    } else {
        set share [expr {($along - $first_leg) / ($path_length - $first_leg)}]
        set x [expr {[lindex $corner 0] + $share * ($hub_x - [lindex $corner 0])}]
        set y [expr {[lindex $corner 1] + $share * ($hub_y - [lindex $corner 1])}]
    }
    lassign [free_point $x $y $cell_boxes] x y
    set net [add_buffer clock_trunk_$index $x $y $net]
    puts [format "clock trunk: repeater %d at %.1f %.1f" $index $x $y]
}
set hub_net $net
set trunk_nets [list $core_net]
for {set index 0} {$index < $segments} {incr index} {
    lappend trunk_nets [$block findNet clock_trunk_${index}_net]
}
puts [format "clock trunk: hub at %.1f %.1f, %.0f um of trunk from the root" $hub_x $hub_y $path_length]

# The clock gates stand at the hub, so that a gated sink passes the gate where an
# ungated one passes a branch driver of its own.
set groups [list core $hub_net $sinks $TAP_SINKS]
foreach gate $gates {
    lassign $gate clock_pin gated_net
    set inst [$clock_pin getInst]
    $inst setLocation [expr {round($hub_x * $dbu)}] [expr {round($hub_y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
    move_sink $clock_pin $hub_net
    set gated {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated $iterm
        }
    }
    lappend groups [$inst getName] $gated_net $gated $GATED_TAP_SINKS
    lappend trunk_nets $gated_net
}

# Taps: the sinks of each group clustered by location, each sink on its nearest tap,
# and the taps clustered again into branches, each with a driver at the hub
set CLOCK_TAP_NETS {}
set branch_nets {}
set tap_count 0
foreach {group source_net members size} $groups {
    set points [lmap iterm $members {list {*}[iterm_xy $iterm] $iterm}]
    set taps [clusters $points [expr {max(1, round([llength $members] / double($size)))}]]
    set tap_points {}
    set tap_members {}
    foreach tap $taps {
        lassign $tap centre members_of_tap
        lappend tap_points [list {*}[free_point {*}$centre $cell_boxes] [llength $tap_members]]
        lappend tap_members $members_of_tap
    }
    set branch_count [expr {max(1, round([llength $tap_points] / double($TAPS_PER_BRANCH)))}]
    set branch_index 0
    foreach branch [clusters $tap_points $branch_count] {
        set branch_net [add_buffer clock_branch_[llength $branch_nets] $hub_x $hub_y $source_net]
        lappend branch_nets $branch_net
        foreach index [lindex $branch 1] {
            lassign [lindex $tap_points $index] x y
            set tap_net [add_buffer clock_tap_$tap_count $x $y $branch_net]
            foreach iterm [lindex $tap_members $index] {
                move_sink $iterm $tap_net
            }
            lappend CLOCK_TAP_NETS [$tap_net getName]
            incr tap_count
        }
        incr branch_index
    }
    puts [format "clock trunk: %s, %d sinks on %d taps in %d branches" $group [llength $members] [llength $tap_points] $branch_index]
}

# The mux's own synchronizers run on the sample clocks ahead of the mux. Each side gets one
# buffer of its own, so that no port drives registers bare and the builder never pads them
# to the core tree.
foreach port $SAMPLE_CLOCK_PORTS {
    set port_net [[$block findBTerm $port] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match $MUX_GATE_PATTERN [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
            lassign [iterm_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {![llength $loads]} {
        error "clock trunk: $port drives no synchronizer"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $SYNC_CLOCK_BUF] ${port}_sync_buf]
    $inst setLocation [expr {round($sum_x / [llength $loads] * $dbu)}] [expr {round($sum_y / [llength $loads] * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $port_net
    set net [odb::dbNet_create $block ${port}_sync]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        move_sink $iterm $net
    }
    set group [$block findGroup clock_mux]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lappend trunk_insts $inst
    puts "clock trunk: $port synchronizers, [llength $loads] registers on ${port}_sync_buf"
}

# Legal sites for the new cells, then held there
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# Trunk and branch nets at double width and spacing
create_ndr -name clock_trunk -width [list $TRUNK_NDR_LAYERS *2] -spacing [list $TRUNK_NDR_LAYERS *2]
foreach net [concat $trunk_nets $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set CLOCK_TREE_NETS $CLOCK_TAP_NETS
puts "clock trunk: [llength $trunk_insts] cells, [llength $CLOCK_TAP_NETS] taps"
