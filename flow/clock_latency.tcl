# Core clock latency at every sink, rising and falling, for one mode and corner: STAGE_DB,
# MODE, CORNER and TABLE from the environment. The table is judged by scripts/clock_latency.py.
source flow/settings.tcl
set_thread_count $NUM_CORES

# One corner only, so that each table holds exactly that corner's delays
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
set corner $::env(CORNER)
if {$corner eq "slow"} {
    set libs $SLOW_LIB_FILES
} elseif {$corner eq "fast"} {
    set libs $FAST_LIB_FILES
} elseif {$corner eq "typical"} {
    # Sign-off reads the clock pins' slew at the typical corner
    set libs [list $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
    foreach master $SRAM_MASTERS {
        lappend libs $BUILD_DIR/views/$master.lib
    }
} else {
    error "clock latency: CORNER is slow, typical or fast, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set mode $::env(MODE)
foreach sdc [mode_sdc_files $mode] {
    read_sdc $sdc
}
source flow/rc.tcl
set_propagated_clock [all_clocks]

# Extracted wires on a routed layout, placement estimates before it
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {master} {
    regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf|bufinv)[a-z0-9]*_[0-9]+$} [$master getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Sinks of the core clock: walk from the mux's NAND through buffers and clock gates
set root_inst [$block findInst [lindex $CLOCK_ROOT 0]]
if {$root_inst eq "NULL"} {
    error "clock latency: no instance [lindex $CLOCK_ROOT 0]"
}
set sinks {}
set stages {}
foreach iterm [$root_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stages $iterm
    }
}
set nets [list [[$root_inst findITerm [lindex $CLOCK_ROOT 1]] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sinks [list sram $iterm]
        } elseif {[string match $CLOCK_GATE_PATTERN [$master getName]]} {
            lappend sinks [list gate $iterm]
            lappend nets [output_net $inst]
        } elseif {[is_repeater $master]} {
            lappend stages $iterm
            if {[output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
        } else {
            lappend sinks [list register $iterm]
        }
    }
}

# Registers at the ports: the first register behind each ADC input and res_ready, and the
# last one ahead of each result stream output, through buffers only
proc registers_from {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "forward" && [$iterm isInputSignal] || $direction eq "back" && [$iterm isOutputSignal]} {
                if {[is_repeater [$inst getMaster]]} {
                    foreach other [$inst getITerms] {
                        if {$direction eq "forward" && [$other isOutputSignal] || $direction eq "back" && [$other isInputSignal]} {
                            if {[$other getNet] ne "NULL"} {
                                lappend nets [$other getNet]
                            }
                        }
                    }
                } else {
                    lappend found [$inst getName]
                }
            }
        }
    }
    return $found
}

set port_group {}
foreach {group direction patterns} {
    adc forward {adc_data* adc_ovr}
    stream back {res_data* res_valid res_last}
    stream forward {res_ready}
} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach inst [registers_from [$bterm getNet] $direction] {
                    dict set port_group $inst $group
                }
            }
        }
    }
}
if {![llength [lsearch -all [dict values $port_group] adc]] || ![llength [lsearch -all [dict values $port_group] stream]]} {
    error "clock latency: no ADC or result stream register found"
}

# Every SRAM clock pin in the design, to check that the walk reached them all
set sram_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
                incr sram_pins
            }
        }
    }
}

# Rising and falling edge of the mode's core clock at each sink, early and late, as latency
# from the same edge at the clock pin
set clock [expr {$mode eq "func_b" ? "clk_b" : "clk_a"}]
with_output_to_variable text {report_arrival -digits 4 [get_ports $clock]}
if {![regexp "\\($clock v\\) r \[-:\]+ f (\[-0-9.\]+):" $text -> fall_edge]} {
    error "clock latency: no falling edge of $clock at its pin"
}
# The larger of the rising and falling transition at a pin, in ns
proc pin_slew {pin} {
    set slew [get_property [get_pins $pin] slew_max]
    if {![string is double -strict $slew]} {
        error "clock latency: no slew at $pin"
    }
    format %.4f $slew
}

set table [open $::env(TABLE) w]
puts $table "# mode $mode corner $corner clock $clock sinks [llength $sinks] sram_pins $sram_pins stages [llength $stages]"
foreach sink [concat $sinks [lmap iterm $stages {list stage $iterm}]] {
    lassign $sink kind iterm
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set early -
        set late -
    }
    if {[regexp "\\($clock v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> fall_early fall_late]} {
        set fall_early [format %.4f [expr {$fall_early - $fall_edge}]]
        set fall_late [format %.4f [expr {$fall_late - $fall_edge}]]
    } else {
        set fall_early -
        set fall_late -
    }
    lassign [$iterm getAvgXY] found x y
    set group [expr {[dict exists $port_group [$inst getName]] ? [dict get $port_group [$inst getName]] : "-"}]
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%s\t%s\t%s" $kind $group [string map {\\ {}} $pin] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $early $late $fall_early $fall_late [pin_slew $pin]]
}

# The forwarded clock at its own pin, against which the result stream's budgets count. The
# pin carries the generated clock res_clk, whose edges are those of the mode's clock.
with_output_to_variable text {report_arrival -digits 4 [get_ports res_clk]}
if {![regexp "\\(res_clk \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
    || ![regexp "\\(res_clk v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> fall_early fall_late]} {
    error "clock latency: no edge of res_clk at its pin"
}
set box [[lindex [[$block findBTerm res_clk] getBPins] 0] getBBox]
puts $table [format "forwarded\t-\tres_clk\t%.1f\t%.1f\t%s\t%s\t%.4f\t%.4f\t%s" \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $early $late [expr {$fall_early - $fall_edge}] [expr {$fall_late - $fall_edge}] \
    [format %.4f [get_property [get_ports res_clk] slew_max]]]
close $table
puts "clock latency: $mode $corner, [llength $sinks] sinks and [llength $stages] stage inputs written to $::env(TABLE)"
