# Spare cell clusters, placed over the logic after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Logic by bin
set bin_size [expr {$SPARE_BIN * $dbu}]
set bins [dict create]
set registers {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cell_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set key "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]"
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] weight sum_x sum_y
    } else {
        lassign {0.0 0.0 0.0} weight sum_x sum_y
    }
    dict set bins $key [list [expr {$weight + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
    if {[string match "sky130_fd_sc_hd__*df*" [$master getName]]} {
        lappend registers [list [$inst getName] $x $y]
    }
}
set points {}
dict for {key value} $bins {
    lassign $value weight sum_x sum_y
    lappend points [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}

# Cluster count from the planned share
set cluster_size 1
foreach {kind master count} $SPARE_MIX {
    incr cluster_size $count
}
set cluster_count [expr {int(ceil($SPARE_SHARE * $cell_count / $cluster_size))}]

proc manhattan {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {x y centres} {
    set best -1
    set best_distance inf
    set index 0
    foreach centre $centres {
        set distance [manhattan $x $y {*}[lrange $centre 0 1]]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# Anchored clusters at the centres of the named register blocks
set fixed {}
foreach pattern $SPARE_ANCHORS {
    set members [lsearch -all -inline -glob -index 0 $registers $pattern]
    if {![llength $members]} {
        error "spares: no register matches $pattern"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend fixed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# The others spread with the logic: weighted k-means over the bins, seeded from the heaviest
# bin and then the bin farthest from every centre so far, weighted by its logic
set points [lsort -real -decreasing -index 2 $points]
set free [list [lrange [lindex $points 0] 0 1]]
while {[llength $fixed] + [llength $free] < $cluster_count} {
    set best {}
    set best_score -1
    foreach point $points {
        lassign $point x y weight
        set score [expr {$weight * [lindex [nearest $x $y [concat $fixed $free]] 1]}]
        if {$score > $best_score} {
            set best [list $x $y]
            set best_score $score
        }
    }
    lappend free $best
}
for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat [llength $free] {0.0 0.0 0.0}]
    set count_fixed [llength $fixed]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest $x $y [concat $fixed $free]] 0]
        if {$index < $count_fixed} {
            continue
        }
        set index [expr {$index - $count_fixed}]
        lassign [lindex $sums $index] weight_sum sum_x sum_y
        lset sums $index [list [expr {$weight_sum + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
    }
    set moved 0.0
    set index 0
    foreach sum $sums {
        lassign $sum weight_sum sum_x sum_y
        if {$weight_sum > 0} {
            set centre [list [expr {$sum_x / $weight_sum}] [expr {$sum_y / $weight_sum}]]
            set moved [expr {max($moved, [manhattan {*}$centre {*}[lindex $free $index]])}]
            lset free $index $centre
        }
        incr index
    }
    if {$moved < $dbu} {
        break
    }
}
set centres [concat $fixed $free]

# Coverage: a cluster at the farthest register until every register is near one. The reach
# test plants a first pass that stops past the limit by setting SPARE_PLACE_REACH in the
# environment.
set limit [expr {$SPARE_MAX_DISTANCE * $dbu}]
set reach [expr {([info exists ::env(SPARE_PLACE_REACH)] ? $::env(SPARE_PLACE_REACH) : $SPARE_PLACE_REACH) * $dbu}]
while 1 {
    set worst {}
    set worst_distance 0
    foreach register $registers {
        lassign $register name x y
        set distance [lindex [nearest $x $y $centres] 1]
        if {$distance > $worst_distance} {
            set worst [list $x $y]
            set worst_distance $distance
        }
    }
    if {$worst_distance <= $reach} {
        break
    }
    lappend centres $worst
}

# Each centre moves onto the nearest bin's centre of logic, which lies among placed cells,
# never on a macro or in the keep-out.
set anchors {}
foreach centre $centres {
    lappend anchors [lrange [lindex $points [lindex [nearest {*}$centre $points] 0]] 0 1]
}
set anchors [lsort -real -index 0 [lsort -real -index 1 $anchors]]

# Cells of each cluster, inputs on the cluster's own tie cell, in rows of about 30 um
set row_height [[$db findMaster $SPARE_TIE] getHeight]
set row_width [expr {30 * $dbu}]
set spare_count 0
set cluster 0
proc add_cluster {x y} {
    global block db dbu SPARE_PREFIX SPARE_TIE SPARE_MIX row_height row_width spare_count cluster
    set tag [format "%s_%02d" $SPARE_PREFIX $cluster]
    set tie [odb::dbInst_create $block [$db findMaster $SPARE_TIE] ${tag}_tie]
    set low [odb::dbNet_create $block ${tag}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {kind master_name count} $SPARE_MIX {
        set master [$db findMaster $master_name]
        for {set number 1} {$number <= $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${tag}_${kind}_$number]
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
                    [$inst findITerm [$term getName]] connect $low
                }
            }
            if {![string match "*df*" $master_name]} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
            incr spare_count
        }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1

    set x0 [expr {int($x) - $row_width / 2}]
    set left $x0
    set bottom [expr {int($y)}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$left + $width > $x0 + $row_width} {
            set left $x0
            set bottom [expr {$bottom + $row_height}]
        }
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + $width}]
    }
    incr cluster
}

foreach anchor $anchors {
    add_cluster {*}$anchor
}
global_connect
detailed_placement

# Distances after legalising. Moving the clusters onto logic and legalizing them can take
# up the margin of the reach rule, so it runs again against the full limit, a cluster at a
# time.
proc farthest_register {} {
    global block cluster registers SPARE_PREFIX
    set centres {}
    for {set index 0} {$index < $cluster} {incr index} {
        set sum_x 0.0
        set sum_y 0.0
        set members 0
        foreach inst [$block getInsts] {
            if {[string match [format "%s_%02d_*" $SPARE_PREFIX $index] [$inst getName]]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr members
            }
        }
        lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    }
    set worst {0 "" 0 0}
    foreach register $registers {
        lassign $register name x y
        set distance [lindex [nearest $x $y $centres] 1]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance $name $x $y]
        }
    }
    return $worst
}

set added 0
while {[lindex [set worst [farthest_register]] 0] > $limit} {
    if {[incr added] > 10} {
        error "spares: [lindex $worst 1] still lies [expr {[lindex $worst 0] / $dbu}] um from the nearest cluster after 10 more clusters"
    }
    lassign $worst distance name x y
    set anchor [lrange [lindex $points [lindex [nearest $x $y $points] 0]] 0 1]
    puts [format "spares: added %s_%02d at (%.1f, %.1f) um for %s, %.0f um from the nearest cluster" \
        $SPARE_PREFIX $cluster {*}[lmap value $anchor {expr {$value / $dbu}}] $name [expr {$distance / $dbu}]]
    add_cluster {*}$anchor
    global_connect
    detailed_placement
}
lassign $worst worst_distance worst_name
puts [format "spares: %d clusters (%d after legalizing), %d spare cells and %d ties over %d cells (%.2f%%), farthest register %.0f um from a cluster (%s)" \
    $cluster $added $spare_count $cluster $cell_count [expr {100.0 * ($spare_count + $cluster) / $cell_count}] \
    [expr {$worst_distance / $dbu}] $worst_name]
