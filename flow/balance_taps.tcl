# Tap balancing of the core clock tree, after the tree is built and again on the routed layout.
# Wire lengths above the taps leave some taps early. Each tap whose sinks see the clock more
# than TAP_WINDOW before the latest tap gets a clock buffer in front of its input, which moves
# all its sinks later together. The latest taps, behind the clock gates, set the insertion
# delay and are left as they are.

# Latest rising arrival, in ns, of the mode's clock at a sink of each tap: {tap arrival}
proc tap_arrivals {scene clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::TAP_NAME_PATTERN [$inst getName]]} {
            continue
        }
        set latest ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
                if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
                    error "balance taps: no rising $clock at $pin"
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                }
            }
        }
        if {$latest eq ""} {
            error "balance taps: [$inst getName] drives no sink"
        }
        lappend found [list $inst $latest]
    }
    if {![llength $found]} {
        error "balance taps: no tap matches $::TAP_NAME_PATTERN"
    }
    return $found
}

# Buffers the early taps once and returns the new instances. A tap that already has a buffer
# in front of it gets a second one only if it is still early.
proc balance_taps {scene clock stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [tap_arrivals $scene $clock]
    set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 1}]]
    set bound [expr {$latest - $::TAP_WINDOW}]
    puts [format "balance taps: %s, %d taps from %.3f to %.3f ns, bound %.3f ns" \
        $stage [llength $arrivals] $earliest $latest $bound]
    set added {}
    foreach pair [lsort -real -index 1 $arrivals] {
        lassign $pair tap arrival
        if {$arrival >= $bound} {
            break
        }
        set input [$tap findITerm A]
        set name ${stage}_tap_delay_[llength $added]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::TAP_DELAY_CELL] $name]
        set box [$tap getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
        lappend added $buffer
        puts [format "balance taps: %s at %.3f ns gets %s" [$tap getName] $arrival $name]
    }
    return $added
}
