# Revision 2 of the block, metal-only: spare cells of the base layout take the new logic.
# The netlist is edited here; eco/route.tcl then routes the changed nets alone.
source flow/load.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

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

# The first local net of those that carry the same signal as the first of a chain
proc local_copy {links what} {
    foreach link $links {
        lassign $link net inversions
        if {$inversions % 2 == 0 && [is_local $net]} {
            return $net
        }
    }
    error "eco: no local net carries $what"
}

# Run start: an accepted CTRL write (the RUN register's load enable) with write data bit 0
# high while RUN is low. The RUN register's next-state gate already reads the inverted
# write data and the inverted enable, from buffers near it; the new gates read those, not
# the gate's own weak output.
set ctrl [find_inst {u_regs.u_core.ctrl[0]$_DFFE_PP0P_}]
set load [driver [pin_net $ctrl D]]
set ctrl_run [local_copy [lmap net [copies [pin_net $ctrl Q]] {list $net 0}] "RUN"]
set wdata [pin_net [find_inst {u_regs.u_core.cb_wdata[0]$_DFFE_PP0P_}] Q]
set inputs [lmap iterm [$load getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
set wdata_low {}
set write_low {}
foreach net $inputs {
    set links [chain $net]
    lassign [lindex $links end] source inversions
    if {$source eq $wdata && $inversions == 1} {
        lappend wdata_low [local_copy $links "the inverted write data"]
    } elseif {$source in $inputs && $inversions == 1} {
        lappend write_low [local_copy $links "the inverted CTRL write enable"]
    }
}
if {[llength $wdata_low] != 1 || [llength $write_low] != 1} {
    error "eco: RUN's next-state gate has [llength $wdata_low] inverted write data and [llength $write_low] inverted enable inputs, expected one each"
}
lassign [centre $load] x y

set nor [take_spare nor2 $x $y "run start: write data bit 0 high and RUN low"]
set data_set [new_net eco2_run_data_set]
rewire $nor A [lindex $wdata_low 0]
rewire $nor B $ctrl_run
rewire $nor Y $data_set
set inverter [take_spare inv $x $y "run start: the same, inverted"]
set data_clear [new_net eco2_run_data_clear]
rewire $inverter A $data_set
rewire $inverter Y $data_clear
set nor [take_spare nor2 $x $y "run start: and the CTRL write accepted"]
set start [new_net eco2_run_start_local]
rewire $nor A $data_clear
rewire $nor B [lindex $write_low 0]
rewire $nor Y $start
set buffer [take_spare buf $x $y "run start: drives the four FLAGS muxes"]
set run_start [new_net eco2_run_start]
rewire $buffer A $start
rewire $buffer X $run_start

# FLAGS: each bit's next state is its set event or its held value, and the held value's term
# reads the flag's own output. On a run start that input is forced low by a spare mux, so
# the bit takes its set event alone.
set flags [lmap bit {0 1 2 3} {find_inst "u_regs.u_core.flags\[$bit\]\$_DFF_PP0_"}]
foreach bit {0 1 2 3} {
    set flag [lindex $flags $bit]
    set own [pin_net $flag Q]
    set found {}
    foreach inst [cone [pin_net $flag D] 2] {
        set iterm [reads $inst [list $own]]
        if {$iterm ne "NULL"} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: FLAGS\[$bit\] has [llength $found] hold terms, expected one"
    }
    set user [lindex $found 0]
    set mux [take_spare mux2 {*}[centre [$user getInst]] "FLAGS\[$bit\] held value cleared on a run start"]
    set held [new_net eco2_flags_held_$bit]
    rewire $mux A0 $own
    rewire $mux S $run_start
    rewire $mux X $held
    rewire [$user getInst] [[$user getMTerm] getName] $held
}

# CONFIG version 0x02: at a local read of address 0x01, bit 8 reads 0 and bit 9 reads 1.
# Bit 8's term for addresses 0x00 and 0x01 (reg_addr[1] low, no transfer, a read) is gated
# with reg_addr[0] low, taken from an inverter that the read-data logic already has. Bit 9's
# term for address 0x00 is shared with other bits of the ID, so it stays, and bit 9 takes
# bit 8's old term instead, qualified by the local access condition. The muxes read only
# nets local to the register port, so no long net changes.
set address_0 [copies [lindex [[$block findBTerm {reg_addr[0]}] getNet] 0]]
set address_1 [copies [lindex [[$block findBTerm {reg_addr[1]}] getNet] 0]]

set bit_8 [find_inst {u_regs.u_host.reg_rdata[8]$_DFFE_PP0P_}]
set logic_8 [cone [pin_net $bit_8 D] 3]
set found {}
foreach inst $logic_8 {
    if {[reads $inst $address_1] ne "NULL" && [reads $inst $address_0] eq "NULL" && ![is_buffer $inst]} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    error "eco: reg_rdata\[8\] has [llength $found] terms on reg_addr\[1\] alone, expected one"
}
set term_gate [lindex $found 0]
set term_8 [pin_net $term_gate Y]
set users {}
foreach iterm [sinks $term_8] {
    if {[$iterm getInst] in $logic_8} {
        lappend users $iterm
    }
}
if {[llength $users] != 1} {
    error "eco: reg_rdata\[8\]'s address term has [llength $users] inputs in its logic, expected one"
}
set user_8 [lindex $users 0]

set bit_9 [find_inst {u_regs.u_host.reg_rdata[9]$_DFFE_PP0P_}]
set driver_9 [driver [pin_net $bit_9 D]]
set found {}
foreach inst [cone [pin_net $bit_9 D] 3] {
    if {[string match "*__nor3_*" [[$inst getMaster] getName]] && [reads $inst $address_0] ne "NULL"} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    error "eco: reg_rdata\[9\] has [llength $found] NOR3 terms on reg_addr\[0\], expected one"
}
set decode [pin_net [lindex $found 0] Y]
set qualifier [[lindex [sinks $decode] 0] getInst]
if {[llength [sinks $decode]] != 1 || ![string match "*__and2_*" [[$qualifier getMaster] getName]]} {
    error "eco: reg_rdata\[9\]'s address 0x00 decode [plain [$decode getName]] does not feed one AND2"
}
set access [pin_net $qualifier [expr {[pin_net $qualifier A] eq $decode ? "B" : "A"}]]
set shared [pin_net $qualifier X]
set user_9 [reads $driver_9 [list $shared]]
if {$user_9 eq "NULL"} {
    error "eco: reg_rdata\[9\]'s address 0x00 term does not reach its D input's gate"
}

lassign [centre [$user_8 getInst]] x y
set address_0_low NULL
set best_distance inf
foreach net $address_0 {
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            lassign [centre $inst] inverter_x inverter_y
            set distance [expr {abs($inverter_x - $x) + abs($inverter_y - $y)}]
            if {$distance < $best_distance} {
                set address_0_low [pin_net $inst Y]
                set best_distance $distance
            }
        }
    }
}
if {$address_0_low eq "NULL"} {
    error "eco: no inverter of reg_addr\[0\] in the register port's logic"
}

set mux [take_spare mux2 $x $y "CONFIG bit 8: bit 8's address term gated with reg_addr\[0\] low"]
set term [new_net eco2_config_bit_8]
rewire $mux A1 $term_8
rewire $mux S $address_0_low
rewire $mux X $term
rewire [$user_8 getInst] [[$user_8 getMTerm] getName] $term

set mux [take_spare mux2 {*}[centre $driver_9] "CONFIG bit 9: bit 8's old address term on a local access"]
set term [new_net eco2_config_bit_9]
rewire $mux A1 $term_8
rewire $mux S $access
rewire $mux X $term
rewire $driver_9 [[$user_9 getMTerm] getName] $term

# Spares keep dont_touch, so that no later repair resizes or removes them.
foreach inst $taken {
    $inst setDoNotTouch 1
}

# A net that lost a pin loses its wires and is routed again. A net that only gained pins
# keeps its wires, and the router adds the branch to the new pin.
set changed [lsort -unique $changed]
set names {}
set rerouted 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && $net in $lost} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
    lappend names [$net getName]
}
set file [open $out_dir/changed_nets.txt w]
puts $file [join $names \n]
close $file

set file [open $out_dir/spares_taken.tsv w]
puts $file "spare\tmaster\tfunction\tdistance_um"
foreach row $assignments {
    lassign $row name master function distance
    puts $file [format "%s\t%s\t%s\t%.1f" $name $master $function $distance]
}
close $file
puts "eco: [llength $taken] spares taken, [llength $changed] nets changed, $rerouted of them routed again from scratch"
write_def $out_dir/edited.def
