# Revision 2 of the block, metal-only: spare cells of the base layout take the new logic.
# The netlist is edited here; eco/route.tcl then routes the changed nets alone.
source flow/load.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

source eco/procs.tcl

# Run start: an accepted CTRL write setting RUN while RUN is low. RUN's next state comes from
# an O22AI, whose one OR pair holds RUN through an inverted copy of its output, so that with
# RUN low the gate's output is the NOR of its other pair, the accepted write of RUN = 1. The
# run start is that NOR with RUN low, taken from the pair's nets, because a leg on the
# O22AI's own output failed the 1.0 ns slew limit at ss.
set ctrl [find_inst {u_regs.u_core.ctrl[0]$_DFFE_PP0P_}]
set next_gate [driver [pin_net $ctrl D]]
while {$next_gate ne "NULL" && [is_buffer $next_gate]} {
    set next_gate [driver [pin_net $next_gate A]]
}
if {$next_gate eq "NULL" || ![string match "*__o22ai_*" [[$next_gate getMaster] getName]]} {
    error "eco: RUN's next state does not come from an O22AI"
}

# RUN's copies through buffers and inverters, each with its parity
set run_copies [list [list [pin_net $ctrl Q] 0]]
for {set index 0} {$index < [llength $run_copies]} {incr index} {
    lassign [lindex $run_copies $index] net parity
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        set flip [regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
        if {[is_buffer $inst] || $flip} {
            set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
            if {$output ne "NULL" && $output ni [lmap copy $run_copies {lindex $copy 0}]} {
                lappend run_copies [list $output [expr {($parity + $flip) % 2}]]
            }
        }
    }
}
set run_low [lmap copy $run_copies {expr {[lindex $copy 1] ? [lindex $copy 0] : [continue]}}]
set run_any [lmap copy $run_copies {lindex $copy 0}]
set write_pair {}
set hold_pairs 0
foreach pair {{A1 A2} {B1 B2}} {
    set nets [lmap pin $pair {pin_net $next_gate $pin}]
    if {[lindex $nets 0] in $run_low || [lindex $nets 1] in $run_low} {
        incr hold_pairs
    } elseif {[lindex $nets 0] ni $run_any && [lindex $nets 1] ni $run_any} {
        lappend write_pair $nets
    }
}
if {$hold_pairs != 1 || [llength $write_pair] != 1} {
    error "eco: RUN's next-state gate has $hold_pairs pairs that hold RUN and [llength $write_pair] write pairs, expected one of each"
}
lassign [lindex $write_pair 0] write_low_1 write_low_2
lassign [centre $next_gate] x y

# The pair nets are tapped at copies that keep to met1 to met3, found from the small gates
# behind their buffers, so each tapping spare is the nearest to that gate: a NOR2 of the
# first term and RUN, an inverter of the second, then a NAND2 and an inverter that join them.
proc unbuffered {net} {
    set gate [driver $net]
    while {$gate ne "NULL" && [is_buffer $gate]} {
        set net [pin_net $gate A]
        set gate [driver $net]
    }
    return $net
}
set first_term [unbuffered $write_low_1]
set second_term [unbuffered $write_low_2]
set nor [take_spare nor2 {*}[centre [driver $first_term]] "run start: first write term low and RUN low"]
set first_and_run [new_net eco2_run_first_term]
rewire $nor A [signal_tap $first_term 0 $nor "RUN's first write term"]
rewire $nor B [signal_tap [pin_net $ctrl Q] 0 $nor "RUN"]
rewire $nor Y $first_and_run
set inverter [take_spare inv {*}[centre [driver $second_term]] "run start: second write term inverted"]
set second_low [new_net eco2_run_second_term_n]
rewire $inverter A [signal_tap $second_term 0 $inverter "RUN's second write term"]
rewire $inverter Y $second_low
set nand [take_spare nand2 $x $y "run start: both write terms low and RUN low, inverted"]
set start_low [new_net eco2_run_start_n]
rewire $nand A $first_and_run
rewire $nand B $second_low
rewire $nand Y $start_low
set inverter [take_spare inv $x $y "run start: both write terms low and RUN low"]
set start [new_net eco2_run_start_local]
rewire $inverter A $start_low
rewire $inverter Y $start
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
while {$driver_9 ne "NULL" && [is_buffer $driver_9]} {
    set driver_9 [driver [pin_net $driver_9 A]]
}

# Bit 9's address 0x00 term qualifies a decode of reg_addr[0] with the local access
# condition. Synthesis has given it two shapes: a NOR3 decode feeding one AND2, or one AND3
# that reads reg_addr[0] through an inverter beside the condition and the other decode bits.
set request [copies [lindex [[$block findBTerm reg_req] getNet] 0]]
set address_0_inverted {}
foreach net $address_0 {
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {[regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend address_0_inverted [pin_net $inst Y]
        }
    }
}
set found {}
foreach inst [cone [pin_net $bit_9 D] 3] {
    set master [[$inst getMaster] getName]
    if {[string match "*__nor3_*" $master] && [reads $inst $address_0] ne "NULL"} {
        lappend found [list nor3 $inst]
    } elseif {[string match "*__and3_*" $master] && [reads $inst $address_0_inverted] ne "NULL"
              && [reads $driver_9 [list [pin_net $inst X]]] ne "NULL"} {
        lappend found [list and3 $inst]
    }
}
if {[llength $found] != 1} {
    error "eco: reg_rdata\[9\] has [llength $found] address 0x00 terms on reg_addr\[0\], expected one"
}
lassign [lindex $found 0] shape term
if {$shape eq "nor3"} {
    set decode [pin_net $term Y]
    set qualifier [[lindex [sinks $decode] 0] getInst]
    if {[llength [sinks $decode]] != 1 || ![string match "*__and2_*" [[$qualifier getMaster] getName]]} {
        error "eco: reg_rdata\[9\]'s address 0x00 decode [plain [$decode getName]] does not feed one AND2"
    }
    set access [pin_net $qualifier [expr {[pin_net $qualifier A] eq $decode ? "B" : "A"}]]
    set shared [pin_net $qualifier X]
} else {
    set access NULL
    foreach pin {A B C} {
        set gate [driver [pin_net $term $pin]]
        if {$gate ne "NULL" && [reads $gate $request] ne "NULL"} {
            set access [pin_net $term $pin]
        }
    }
    if {$access eq "NULL"} {
        error "eco: reg_rdata\[9\]'s address 0x00 term [plain [$term getName]] reads no local access condition"
    }
    set shared [pin_net $term X]
}
set user_9 [reads $driver_9 [list $shared]]
if {$user_9 eq "NULL"} {
    error "eco: reg_rdata\[9\]'s address 0x00 term does not reach its D input's gate"
}

lassign [centre $term_gate] x y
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

# Each AND is a spare NAND2 and a spare inverter, placed by the small gates that it taps, whose
# reach is short. The inverter then drives the way to the gate that takes the new term.
proc spare_and {first second x y name function} {
    set nand [take_spare nand2 $x $y "$function, inverted"]
    set low [new_net ${name}_n]
    rewire $nand A $first
    rewire $nand B $second
    rewire $nand Y $low
    set inverter [take_spare inv $x $y $function]
    set high [new_net $name]
    rewire $inverter A $low
    rewire $inverter Y $high
    return $high
}

set term [spare_and $term_8 $address_0_low $x $y eco2_config_bit_8 \
    "CONFIG bit 8: bit 8's address term gated with reg_addr\[0\] low"]
rewire [$user_8 getInst] [[$user_8 getMTerm] getName] $term

lassign [centre [driver $term_8]] term_x term_y
lassign [centre [driver $access]] access_x access_y
set term [spare_and $term_8 $access [expr {($term_x + $access_x) / 2}] [expr {($term_y + $access_y) / 2}] \
    eco2_config_bit_9 "CONFIG bit 9: bit 8's old address term on a local access"]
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
        if {![is_local $net]} {
            error "eco: [plain [$net getName]] lost a pin and would be routed again in full, but has wires above $::env(ECO_TOP_LAYER)"
        }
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
