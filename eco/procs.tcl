# Procedures of the metal-only ECOs: finding the base's logic by connectivity, rewiring
# spare cells and checking what a patch may tap

proc plain {name} {
    string map {\\ ""} $name
}

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is unconnected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

# The net and every copy of it through buffers
proc copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $found} {
                    lappend found $output
                }
            }
        }
    }
    return $found
}

# Combinational cells in the fan-in of a net, to a depth, buffers passed through
proc cone {net depth} {
    set cells {}
    set inst [driver $net]
    if {$inst eq "NULL" || $depth == 0 || [string match "*df*" [[$inst getMaster] getName]]} {
        return $cells
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cells {*}[cone [$iterm getNet] [expr {[is_buffer $inst] ? $depth : $depth - 1}]]
        }
    }
    lsort -unique $cells
}

proc reads {inst nets} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $nets} {
            return $iterm
        }
    }
    return NULL
}

proc sinks {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Connections, with the spare's dont_touch lifted while it is rewired
set changed {}
set lost {}
set created {}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch 0
            lappend ::changed $touched
        }
    }
    if {[string match "${::SPARE_PREFIX}_*" [$inst getName]] && [$iterm isInputSignal]
        && $net ni $::created && ![string match "${::SPARE_PREFIX}_*" [$net getName]]} {
        check_tap $net $inst
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::lost $old
    }
    $iterm connect $net
    puts "eco: [plain [$inst getName]]/$pin from [expr {$old eq "NULL" ? "none" : [plain [$old getName]]}] to [plain [$net getName]]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::changed $net
    lappend ::created $net
    return $net
}

# The nearest spare of a kind that no change has taken yet
set taken {}
proc take_spare {kind x y function} {
    set best NULL
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${::SPARE_PREFIX}_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] || $inst in $::taken} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no spare $kind left"
    }
    lappend ::taken $best
    lappend ::assignments [list [$best getName] [[$best getMaster] getName] $function [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return $best
}

# The nets from this one back to its source through buffers and inverters, each with the
# number of inversions from the first
proc chain {net} {
    set nets [list [list $net 0]]
    set inversions 0
    while 1 {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return $nets
        }
        if {[is_buffer $inst]} {
            set net [pin_net $inst A]
        } elseif {[regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            incr inversions
            set net [pin_net $inst A]
        } else {
            return $nets
        }
        lappend nets [list $net $inversions]
    }
}

# A net is local if its wires and vias stay on the layers that the ECO may route, so that
# a branch to it leaves the masks above them alone.
proc is_local {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    set allowed [lrange {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} 0 [lsearch {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} $::env(ECO_TOP_LAYER)]]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set top [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$shape getVia] getTopLayer] getName]}]
        } else {
            set top [[$shape getTechLayer] getName]
        }
        if {$top ni $allowed} {
            return 0
        }
    }
    return 1
}

# The copy of a signal for a spare to tap: of the nets reached from the source through
# buffers and inverters with the given number of inversions, a local one whose driver can
# carry the leg to the spare, the nearest first
proc signal_tap {source inversions spare what} {
    set found [list [list $source 0]]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] net parity
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            set flip [regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
            if {[is_buffer $inst] || $flip} {
                set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
                if {$output ne "NULL" && $output ni [lmap link $found {lindex $link 0}]} {
                    lappend found [list $output [expr {($parity + $flip) % 2}]]
                }
            }
        }
    }
    lassign [centre $spare] x y
    set best NULL
    set best_distance inf
    foreach link $found {
        lassign $link net parity
        set inst [driver $net]
        if {$parity != $inversions % 2 || $inst eq "NULL" || ![is_local $net]} {
            continue
        }
        lassign [centre $inst] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        if {$distance <= [tap_reach $inst] && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no copy of $what can be tapped from [plain [$spare getName]]"
    }
    return $best
}

# A tap's leg to a spare is driven by the tapped net's own driver, which can't be resized,
# so its length is held to what that driver carries at 1.0 ns of slew at ss (specification,
# section Spare cells): none behind a size-0 gate, 90 um behind size 1, 200 um behind size
# 2, 300 um behind a register output and 400 um behind size 4 or more.
proc tap_reach {inst} {
    set master [[$inst getMaster] getName]
    if {[string match "*df*" $master]} {
        return 300
    }
    if {![regexp {_([0-9]+)$} $master -> size]} {
        return 0
    }
    expr {$size >= 4 ? 400 : ($size >= 2 ? 200 : ($size == 1 ? 90 : 0))}
}

proc check_tap {net spare} {
    set source [driver $net]
    if {$source eq "NULL"} {
        return
    }
    lassign [centre $source] x y
    lassign [centre $spare] spare_x spare_y
    set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set reach [tap_reach $source]
    if {$distance > $reach} {
        error [format "eco: tap on %s refused: its driver %s (%s) is %.0f um from %s, over its %d um" \
            [plain [$net getName]] [plain [$source getName]] [[$source getMaster] getName] $distance [plain [$spare getName]] $reach]
    }
}
