# Helpers shared by the floorplan steps

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# The scan flop of the same kind and size as a plain flop, or NULL
proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__df([a-z]+_[0-9]+)$} [$master getName] -> kind]} {
        return NULL
    }
    [ord::get_db] findMaster sky130_fd_sc_hd__sdf$kind
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# Top edges of SRAMs on the routing-friendly grid
proc sram_top_up {top} {
    expr {[snap_up $top $::SRAM_ROW_GRID $::SRAM_ROW_OFFSET]}
}

proc sram_top_down {top} {
    expr {[snap_down $top $::SRAM_ROW_GRID $::SRAM_ROW_OFFSET]}
}

proc def_orient {orient} {
    dict get {N R0 S R180 FN MY FS MX} $orient
}

# {edge {low high}}: the stretch of each macro edge that holds signal pins, or {}
proc macro_pin_spans {inst dbu} {
    set box [$inst getBBox]
    set spans [dict create south {} north {} west {} east {}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] <= [$box yMin] + 2 * $dbu} {
            set edge south
            set low [$pin xMin]
            set high [$pin xMax]
        } elseif {[$pin yMax] >= [$box yMax] - 2 * $dbu} {
            set edge north
            set low [$pin xMin]
            set high [$pin xMax]
        } elseif {[$pin xMin] <= [$box xMin] + 2 * $dbu} {
            set edge west
            set low [$pin yMin]
            set high [$pin yMax]
        } else {
            set edge east
            set low [$pin yMin]
            set high [$pin yMax]
        }
        set span [dict get $spans $edge]
        if {$span ne ""} {
            set low [expr {min($low, [lindex $span 0] * $dbu)}]
            set high [expr {max($high, [lindex $span 1] * $dbu)}]
        }
        dict set spans $edge [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
    return $spans
}

# The parts of a halo band that lie away from the edge's pins
proc band_pieces {band edge span margin} {
    lassign $band x1 y1 x2 y2
    if {$span eq ""} {
        return [list $band]
    }
    lassign $span low high
    set low [expr {$low - $margin}]
    set high [expr {$high + $margin}]
    set pieces {}
    if {$edge in {south north}} {
        if {$low > $x1} { lappend pieces [list $x1 $y1 $low $y2] }
        if {$high < $x2} { lappend pieces [list $high $y1 $x2 $y2] }
    } else {
        if {$low > $y1} { lappend pieces [list $x1 $y1 $x2 $low] }
        if {$high < $y2} { lappend pieces [list $x1 $high $x2 $y2] }
    }
    return $pieces
}

proc clip_box {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit lx1 ly1 lx2 ly2
    set x1 [expr {max($x1, $lx1)}]
    set y1 [expr {max($y1, $ly1)}]
    set x2 [expr {min($x2, $lx2)}]
    set y2 [expr {min($y2, $ly2)}]
    if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
        return ""
    }
    list $x1 $y1 $x2 $y2
}
