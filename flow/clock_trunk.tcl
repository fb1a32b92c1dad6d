# Core clock trunk: a feed from the mux to a spine across the sinks, and three levels of
# drivers from the spine to taps that each drive about TAP_SINKS sinks
source flow/trunk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

    # An end that lies within an obstacle's clearance cannot keep clear of it, so that
    # obstacle is left out. The mux's NAND can stand 2 um above the keep-out.
    set kept {}
    foreach box $boxes {
        if {![inside $x1 $y1 [list $box]] && ![inside $x2 $y2 [list $box]]} {
            lappend kept $box
        }
    }
    set boxes $kept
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

proc spread {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Parts of nearly equal count: {centre members} for each, by halving the points along x or
# y, whichever leaves the two halves the smaller spread, until there are as many parts as
# asked. Around a macro the cut then tends to fall in the macro, not across the rows.
proc partition {points parts} {
    if {$parts <= 1 || [llength $points] <= 1} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set count [llength $points]
        return [list [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [lmap point $points {lindex $point 2}]]]
    }
    set low_parts [expr {$parts / 2}]
    set cut [expr {round([llength $points] * double($low_parts) / $parts)}]
    set best Inf
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $points]
        set low [lrange $sorted 0 $cut-1]
        set high [lrange $sorted $cut end]
        set cost [expr {[spread $low] + [spread $high]}]
        if {$cost < $best} {
            set best $cost
            set halves [list $low $high]
        }
    }
    concat [partition [lindex $halves 0] $low_parts] [partition [lindex $halves 1] [expr {$parts - $low_parts}]]
}

proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A clock cell at {x y} on input_net, and the new net that it drives
proc add_cell {name master x y input_net} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "clock trunk: cannot make $name of $master"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    $input connect $input_net
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $output connect $net
    lappend ::trunk_insts $inst
    return $net
}

proc inverting {master} {
    string match *inv* $master
}

proc tap_list {indices} {
    lmap index $indices {list {*}[lindex $::tap_points $index] $index}
}

# A copy of a clock gate at {x y}, on the same clock, enable and test inputs, and the new net
# that it drives
proc clone_gate {gate x y} {
    set name clock_gate_clone_[incr ::clone_count]
    set inst [odb::dbInst_create $::block [$gate getMaster] $name]
    if {$inst eq "NULL"} {
        error "clock trunk: cannot make $name"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set copy [$inst findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set output $copy
        } elseif {[$iterm getNet] ne "NULL"} {
            $copy connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $output connect $net
    lappend ::trunk_insts $inst
    puts [format "clock trunk: %s copies %s at %.1f %.1f" $name [$gate getName] $x $y]
    return $net
}

# From point, one region driver for each group of about taps_per_driver taps, driving the
# wire to the group's centre, where a group driver drives the taps. A group whose taps spread
# further than GROUP_SPREAD is split in two, as taps are. Behind a clock gate with
# GATE_CLONES set, each region driver after the first gets a copy of the gate of its own, so
# that the gate drives one region driver and no gate's load grows with the taps.
proc branch {net point taps taps_per_driver {gate ""}} {
    lassign $::TRUNK_LEVEL_CELLS - region_master group_master tap_master
    lassign $point x y
    set queue [partition $taps [expr {max(1, round([llength $taps] / double($taps_per_driver)))}]]
    set groups {}
    while {[llength $queue]} {
        set group [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set points [tap_list [lindex $group 1]]
        if {$::GROUP_SPREAD ne "" && [llength $points] >= 2 && [spread $points] > $::GROUP_SPREAD} {
            lappend queue {*}[partition $points 2]
        } else {
            lappend groups $group
        }
    }
    set input $net
    set count 0
    foreach group $groups {
        lassign $group centre members
        if {$gate ne "" && $::GATE_CLONES && [incr count] > 1} {
            set input [clone_gate $gate $x $y]
            lappend ::trunk_nets $input
        }
        set region_net [add_cell clock_branch_[incr ::branch_count] $region_master $x $y $input]
        lassign [free_point {*}$centre $::cell_boxes] group_x group_y
        set group_net [add_cell clock_branch_[incr ::branch_count] $group_master $group_x $group_y $region_net]
        lappend ::group_insts [lindex $::trunk_insts end]
        lappend ::trunk_nets $region_net $group_net
        foreach index $members {
            lassign [lindex $::tap_points $index] tap_x tap_y
            set tap_net [add_cell clock_tap_$index $tap_master $tap_x $tap_y $group_net]
            lappend ::tap_insts [lindex $::trunk_insts end]
            foreach iterm [lindex $::tap_members $index] {
                move_sink $iterm $tap_net
            }
            incr ::tap_count
        }
    }
}

# Defaults of the optional settings, which leave the tree as it was before they came in
foreach {name value} {GATE_CLONES 0 TRUNK_FEED_AT {} SPINE_MIDDLE_SHARE {} TAP_SIZES {} GROUP_SIZES {} REGION_POINT_SHARE 0.0 TRUNK_NDR_WIDTH 2} {
    if {![info exists $name]} {
        set $name $value
    }
}
set clone_count 0
set tap_insts {}
set group_insts {}

set trunk_insts {}
set wire_boxes [obstacles $TRUNK_WIRE_CLEARANCE]
set cell_boxes [obstacles $TRUNK_CELL_CLEARANCE]

# Every sink must see an even number of inversions. The clock gates take the place of
# spine drivers, so those must not invert.
set inversions 0
foreach master [concat $TRUNK_FEED $TRUNK_LEVEL_CELLS] {
    incr inversions [inverting $master]
}
if {$inversions % 2 || [inverting [lindex $TRUNK_LEVEL_CELLS 0]]} {
    error "clock trunk: the feed and levels invert the clock $inversions times, or the spine drivers invert"
}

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

# Taps: the sinks of each group clustered by location, each sink on its nearest tap
set groups [list core $sinks $TAP_SINKS]
foreach gate $gates {
    lassign $gate clock_pin gated_net
    set gated {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated $iterm
        }
    }
    lappend groups [[$clock_pin getInst] getName] $gated $GATED_TAP_SINKS
}
set tap_points {}
set tap_members {}
set group_taps {}
foreach {group members size} $groups {
    set points [lmap iterm $members {list {*}[iterm_xy $iterm] $iterm}]
    set queue [partition $points [expr {max(1, round([llength $members] / double($size)))}]]
    set parts {}
    while {[llength $queue]} {
        set part [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set part_points [lmap iterm [lindex $part 1] {list {*}[iterm_xy $iterm] $iterm}]
        if {[llength $part_points] >= 2 && [spread $part_points] > $TAP_SPREAD} {
            lappend queue {*}[partition $part_points 2]
        } else {
            lappend parts $part
        }
    }
    set taps {}
    foreach tap $parts {
        lassign $tap centre members_of_tap
        lappend taps [list {*}[free_point {*}$centre $cell_boxes] [llength $tap_points]]
        lappend tap_points [lrange [lindex $taps end] 0 1]
        lappend tap_members $members_of_tap
    }
    dict set group_taps $group $taps
    puts [format "clock trunk: %s, %d sinks on %d taps" $group [llength $members] [llength $taps]]
}

# Regions of the ungated taps, and the centre of each gate's taps
set centres {}
set regions [partition [dict get $group_taps core] $TRUNK_REGIONS]
foreach region $regions {
    lappend centres [lindex $region 0]
}
foreach gate $gates {
    lassign $gate clock_pin gated_net
    set gated [partition [dict get $group_taps [[$clock_pin getInst] getName]] 1]
    lappend centres [lindex $gated 0 0]
}

# Spine: an east-west wire at the taps' median height, from the westmost to the eastmost
# centre, in two halves driven from its middle. A region's driver stands on the spine at the
# point nearest the region's centre, so that the region wire is only as long as the region
# lies off the spine, and each half is one net with no buffer along it.
set heights [lsort -real [lmap point $tap_points {lindex $point 1}]]
set spine_y [lindex $heights [expr {[llength $heights] / 2}]]
set spine_x1 [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 0}]]
set spine_x2 [tcl::mathfunc::max {*}[lmap centre $centres {lindex $centre 0}]]
set spine_start [free_point $spine_x1 $spine_y $cell_boxes]
if {$SPINE_MIDDLE_SHARE eq ""} {
    set spine_middle [free_point [expr {($spine_x1 + $spine_x2) / 2.0}] $spine_y $cell_boxes]
} else {
    set spine_middle [free_point [expr {$spine_x1 + $SPINE_MIDDLE_SHARE * ($spine_x2 - $spine_x1)}] $spine_y $cell_boxes]
}

# Feed from the root to the west end of the spine and along it to the middle, its cells
# evenly spaced over the way
set corner [clear_corner $root_xy $spine_start $wire_boxes]
set feed_points [list $root_xy $corner $spine_start $spine_middle]
set path_length 0.0
foreach from [lrange $feed_points 0 end-1] to [lrange $feed_points 1 end] {
    set path_length [expr {$path_length + [manhattan $from $to]}]
}
set net $core_net
set trunk_nets [list $core_net]
set index 0
foreach master $TRUNK_FEED {
    if {[llength $TRUNK_FEED_AT]} {
        set along [expr {[lindex $TRUNK_FEED_AT $index] * $path_length}]
    } else {
        set along [expr {[llength $TRUNK_FEED] > 1 ? $index * $path_length / ([llength $TRUNK_FEED] - 1) : 0}]
    }
    foreach from [lrange $feed_points 0 end-1] to [lrange $feed_points 1 end] {
        set leg [manhattan $from $to]
        if {$along <= $leg || $to eq [lindex $feed_points end]} {
            set share [expr {$leg > 0 ? min($along / $leg, 1.0) : 0}]
            set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
            set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
            break
        }
        set along [expr {$along - $leg}]
    }
    lassign [free_point $x $y $cell_boxes] x y
    set net [add_cell clock_trunk_$index $master $x $y $net]
    lappend trunk_nets $net
    puts [format "clock trunk: feed %d, %s at %.1f %.1f" $index $master $x $y]
    incr index
}
puts [format "clock trunk: spine at y %.1f from x %.1f to %.1f, %.0f um of feed from the root" \
    $spine_y $spine_x1 $spine_x2 $path_length]

# The last feed cell drives the west half, and a copy of it beside it on the same input net
# the east half.
set middle_x [lindex $spine_middle 0]
lassign [free_point $middle_x $spine_y $cell_boxes] x y
set east_net [add_cell clock_trunk_east [lindex $TRUNK_FEED end] $x $y [lindex $trunk_nets end-1]]
lappend trunk_nets $east_net
set spine_nets [list $net $east_net]

proc spine_net_at {x} {
    lindex $::spine_nets [expr {$x >= $::middle_x}]
}

# A spine driver's place: the free point on the spine nearest x, or where a macro stands
# between that point and target, the nearest free point along the spine from which a wire
# can run straight across to the height of target and along to it, 5 um at a time
proc spine_driver_point {x target} {
    lassign $target target_x target_y
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set along [expr {$x + $sign * $step * 5.0}]
            if {$step == 0 && $sign < 0 || $step && ($along < $::spine_x1 || $along > $::spine_x2)} {
                continue
            }
            set point [free_point $along $::spine_y $::cell_boxes]
            lassign $point point_x point_y
            set legs [list [list $point_x [expr {min($point_y, $target_y)}] $point_x [expr {max($point_y, $target_y)}]] \
                [list [expr {min($point_x, $target_x)}] $target_y [expr {max($point_x, $target_x)}] $target_y]]
            set clear 1
            foreach leg $legs {
                foreach box $::wire_boxes {
                    if {[overlaps $leg $box]} {
                        set clear 0
                    }
                }
            }
            if {$clear} {
                return $point
            }
        }
    }
    return [free_point $x $::spine_y $::cell_boxes]
}

# Ungated regions: a spine driver each, driving the wire to the region's centre. Where a
# macro stands between the spine and the centre, the driver moves along the spine until its
# wire can pass beside the macro, since the wire would otherwise go round it.
set branch_count 0
set tap_count 0
foreach region $regions {
    lassign $region centre members
    lassign $centre centre_x centre_y
    set point [free_point $centre_x [expr {$centre_y + $REGION_POINT_SHARE * ($spine_y - $centre_y)}] $cell_boxes]
    lassign [spine_driver_point [expr {min(max([lindex $centre 0], $spine_x1), $spine_x2)}] $point] x y
    set region_net [add_cell clock_branch_[incr branch_count] [lindex $TRUNK_LEVEL_CELLS 0] $x $y [spine_net_at $x]]
    lappend trunk_nets $region_net
    branch $region_net $point [tap_list $members] $TAPS_PER_DRIVER
}

# A clock gate takes the place of a spine driver, so that gated and ungated sinks pass the
# same number of stages. It stands at the centre of its taps, on a stub of the spine, which
# costs the spine less than the gate would lose driving the region wire itself.
foreach gate $gates centre [lrange $centres [llength $regions] end] {
    lassign $gate clock_pin gated_net
    set inst [$clock_pin getInst]
    lassign [free_point {*}$centre $cell_boxes] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
    move_sink $clock_pin [spine_net_at $x]
    branch $gated_net [list $x $y] [dict get $group_taps [$inst getName]] $GATED_TAPS_PER_DRIVER $inst
}
puts "clock trunk: $branch_count branch drivers, $tap_count taps"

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

# Taps and group drivers sized from their loads on placement estimates: each takes the first
# master of TAP_SIZES or GROUP_SIZES ({master pF ...}) whose load limit its net's capacitance
# keeps, or the last. A tap's own size does not change its load, so one pass serves.
proc size_from_load {insts sizes} {
    set counts {}
    foreach inst $insts {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            error "clock trunk: [$inst getName] drives nothing"
        }
        set load [get_property [get_nets [$net getName]] capacitance]
        if {![string is double -strict $load]} {
            error "clock trunk: no load for [$net getName]"
        }
        set chosen [lindex $sizes end-1]
        foreach {master limit} $sizes {
            if {$load <= $limit} {
                set chosen $master
                break
            }
        }
        if {[[$inst getMaster] getName] ne $chosen} {
            $inst swapMaster [[ord::get_db] findMaster $chosen]
        }
        dict incr counts $chosen
    }
    return $counts
}
if {[llength $TAP_SIZES] || [llength $GROUP_SIZES]} {
    # Clock nets are estimated as clock wires only once the clocks are propagated: ideal,
    # a tap's net read about two thirds of its propagated load.
    set_propagated_clock [all_clocks]
}
# A driver whose load exceeds a limit in pF is split in two along its loads' longer spread:
# a copy on the same input net, at the centre of its half, takes that half. Taps are split
# before they are sized (TAP_SPLIT_LOAD), and group drivers once the taps are sized
# (GROUP_SPLIT_LOAD), since a split tap adds a load to its group.
proc split_heavy {insts limit} {
    set added {}
    foreach inst $insts {
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {[get_property [get_nets [$net getName]] capacitance] <= $limit} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [list {*}[iterm_xy $iterm] $iterm]
            }
        }
        lassign [partition $points 2] first second
        lassign [free_point {*}[lindex $second 0] $::cell_boxes] x y
        set new_net [add_cell [$inst getName]_split [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
        lappend ::trunk_nets $new_net
        foreach iterm [lindex $second 1] {
            move_sink $iterm $new_net
        }
        lappend added [lindex $::trunk_insts end]
    }
    return $added
}
if {[llength $TAP_SIZES]} {
    estimate_parasitics -placement
    if {[info exists TAP_SPLIT_LOAD]} {
        set added [split_heavy $tap_insts $TAP_SPLIT_LOAD]
        lappend tap_insts {*}$added
        puts "clock trunk: [llength $added] taps over $TAP_SPLIT_LOAD pF split"
        estimate_parasitics -placement
    }
    puts "clock trunk: taps sized from load, [size_from_load $tap_insts $TAP_SIZES]"
}
if {[info exists GROUP_SPLIT_LOAD]} {
    estimate_parasitics -placement
    set added [split_heavy $group_insts $GROUP_SPLIT_LOAD]
    lappend group_insts {*}$added
    puts "clock trunk: [llength $added] group drivers over $GROUP_SPLIT_LOAD pF split"
}
if {[llength $GROUP_SIZES]} {
    # After the taps, whose input loads the group drivers
    estimate_parasitics -placement
    puts "clock trunk: group drivers sized from load, [size_from_load $group_insts $GROUP_SIZES]"
}

# Legal sites for the new cells, then held there
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# Trunk and branch nets at double spacing
create_ndr -name clock_trunk -width [list $TRUNK_NDR_LAYERS *$TRUNK_NDR_WIDTH] -spacing [list $TRUNK_NDR_LAYERS *2]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

puts "clock trunk: [llength $trunk_insts] cells"
