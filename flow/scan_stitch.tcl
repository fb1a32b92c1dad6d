# Scan stitching by location, run once on the first global placement
set block [ord::get_db_block]
set db [ord::get_db]

# Clock tree of a register: core or register, found by walking its clock net back through
# buffers, inverters and clock gates to the root of one of the two trees
proc scan_clock_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set name [$driver getName]
        if {$name eq [lindex $::CLOCK_ROOT 0]} {
            return core
        }
        if {$name eq [lindex $::REGISTER_CLOCK_ROOT 0]} {
            return register
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Units in bands of the given height, the bands taken from north to south (or the
# reverse) and each band swept in the opposite direction to the last
proc scan_serpentine {units band southward} {
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int([lindex $unit 2] / $band)}] $unit
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [expr {$southward ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
        set sweep [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set sweep [lreverse $sweep]
        }
        lappend order {*}$sweep
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc scan_unit_ends {units} {
    list [lrange [lindex $units 0] 1 2] [lrange [lindex $units end] 1 2]
}

# Scan flops, each with its clock tree. The swap left every scan input on a tie.
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || ![string match scan_tie_* [[$scan_input getNet] getName]]} {
        error "scan stitch: [$inst getName] has no tied scan input"
    }
    set tree [scan_clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} {
        error "scan stitch: [$inst getName] is on neither the core nor the register clock tree"
    }
    dict set flops [$inst getName] [list $inst $tree]
}
set flop_count [dict size $flops]

# Units: a synchronizer's two stages stay together and in order, so that a first stage
# feeds only its own second stage and never ends a chain. Others go alone.
# unit: {names x y tree}
set units {}
set paired {}
foreach name [lsort [dict keys $flops]] {
    if {$name in $paired} {
        continue
    }
    set names [list $name]
    if {[string match *.stage1* $name]} {
        set second [string map {.stage1 .stage2} $name]
        if {[dict exists $flops $second]} {
            lappend names $second
            lappend paired $second
        }
    }
    set x 0
    set y 0
    foreach member $names {
        lassign [scan_centre [lindex [dict get $flops $member] 0]] member_x member_y
        incr x $member_x
        incr y $member_y
    }
    set count [llength $names]
    lappend units [list $names [expr {$x / $count}] [expr {$y / $count}] [lindex [dict get $flops $name] 1]]
}

# Stripes: chain c takes the c-th stripe of the die from the west, with an equal share of
# the flops. Where a synchronizer pair would overfill a stripe by one, the next single flop
# to the east is taken instead.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
    error "scan stitch: scan_in and scan_out ports do not pair up"
}
set pending [lsort -integer -index 1 $units]
set stripes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set stripe {}
    set filled 0
    while {$filled < $target && [llength $pending]} {
        set unit [lindex $pending 0]
        set size [llength [lindex $unit 0]]
        if {$filled + $size > $target} {
            set index -1
            for {set look 0} {$look < [llength $pending]} {incr look} {
                if {[llength [lindex $pending $look 0]] == 1} {
                    set index $look
                    break
                }
            }
            if {$index < 0} {
                error "scan stitch: no single flop left to fill chain $chain"
            }
            set unit [lindex $pending $index]
            set size 1
        } else {
            set index 0
        }
        lappend stripe $unit
        set pending [lreplace $pending $index $index]
        incr filled $size
    }
    lappend stripes $stripe
}

# Order within a stripe: south along its west half, back north along its east half, so
# that both ends lie at the north edge with the scan ports. The register-port flops run
# on the other tree and go in as one stretch, where it adds the least wire, between two
# core flops.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]
set chains {}
foreach stripe $stripes {
    set core_units {}
    set register_units {}
    foreach unit $stripe {
        if {[lindex $unit 3] eq "core"} {
            lappend core_units $unit
        } else {
            lappend register_units $unit
        }
    }
    if {[llength $core_units] < 2} {
        error "scan stitch: a stripe holds fewer than two core flops"
    }
    set by_x [lsort -integer -index 1 $core_units]
    set half [expr {[llength $by_x] / 2}]
    set order [concat [scan_serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
        [scan_serpentine [lrange $by_x $half end] $band 0]]

    if {[llength $register_units]} {
        set stretch [scan_serpentine $register_units $band 1]
        set best ""
        foreach candidate [list $stretch [lreverse $stretch]] {
            lassign [scan_unit_ends $candidate] head tail
            for {set index 1} {$index < [llength $order]} {incr index} {
                set before [lrange [lindex $order [expr {$index - 1}]] 1 2]
                set after [lrange [lindex $order $index] 1 2]
                set cost [expr {[scan_distance $before $head] + [scan_distance $tail $after] - [scan_distance $before $after]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $candidate]
                }
            }
        }
        lassign $best cost index stretch
        set order [linsert $order $index {*}$stretch]
    }

    set names {}
    foreach unit $order {
        lappend names {*}[lindex $unit 0]
    }
    lappend chains $names
}

# Stitching. A lockup latch goes wherever the chain changes clock tree. It is clocked by
# the flop that feeds it and opens while that clock is low, so the next flop takes the
# bit half a period late and the earlier tree cannot race through.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_1]
set core [$block getCoreArea]
set report {}
set order_lines {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]

    # Input buffer beside the pin
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - 4 * [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    # Timing repair would otherwise remove it as a buffer with one load, and leave the port bare.
    $buffer setDoNotTouch 1

    set lockups {}
    set previous ""
    set position 0
    foreach name $names {
        lassign [dict get $flops $name] inst tree
        if {$previous ne "" && $tree ne [lindex [dict get $flops $previous] 1]} {
            set feeder [lindex [dict get $flops $previous] 0]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_[llength $lockups]]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$feeder findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_out_${chain}_[llength $lockups]]
            [$latch findITerm Q] connect $net
            lassign [scan_centre $feeder] feeder_x feeder_y
            lassign [scan_centre $inst] inst_x inst_y
            $latch setLocation [expr {($feeder_x + $inst_x) / 2}] [expr {($feeder_y + $inst_y) / 2}]
            $latch setPlacementStatus PLACED
            lappend lockups "[$latch getName] from the [lindex [dict get $flops $previous] 1] tree to the $tree tree, after $previous"
            lappend order_lines [join [list $chain $position [$latch getName] lockup] "\t"]
        }
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${chain}_$position]
            $output connect $net
        }
        lappend order_lines [join [list $chain $position $name $tree] "\t"]
        set previous $name
        incr position
    }

    # The RTL ties scan_out low, so its port buffer is moved from the tie to the chain end.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "NULL" || [$out_buffer findITerm A] eq "NULL"} {
        error "scan stitch: scan_out\[$chain\] has no port buffer"
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $net

    foreach end [list [lindex $names 0] [lindex $names end]] {
        if {[lindex [dict get $flops $end] 1] ne "core"} {
            error "scan stitch: chain $chain starts or ends on $end, off the core tree"
        }
    }
    if {[string match *.stage1* [lindex $names end]]} {
        error "scan stitch: chain $chain ends on a synchronizer's first stage"
    }
    incr lockup_total [llength $lockups]
    lappend report [format "chain %d flops %d lockups %d start %s end %s" $chain [llength $names] \
        [llength $lockups] [lindex $names 0] [lindex $names end]]
    foreach lockup $lockups {
        lappend report "  lockup $lockup"
    }
}

# Ties that fed only scan inputs are now idle.
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm LO] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
    }
}
global_connect

# Balance and coverage
set lengths [lmap names $chains {llength $names}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan stitch: chain lengths $lengths differ by more than one flop"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    error "scan stitch: [tcl::mathop::+ {*}$lengths] flops on chains, $flop_count scan flops"
}

file mkdir $BUILD_DIR/place
set file [open $BUILD_DIR/place/scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
set file [open $BUILD_DIR/place/scan_chains.tsv w]
puts $file [join [list "chain\tposition\tinstance\ttree" {*}$order_lines] "\n"]
close $file
puts "scan stitch: $flop_count flops on $chain_count chains of $lengths, $lockup_total lockup latches, $ties_removed ties removed"
