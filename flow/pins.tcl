# Pins by edge: data in on the west, results out on the east, control on the north
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# A speed grade takes the block's signal pins exactly as they stand in the block's floorplan
# (PIN_SOURCE_DEF), since the pin placer orders each group by the netlist, which differs.
if {$PIN_SOURCE_DEF ne ""} {
    set channel [open $PIN_SOURCE_DEF]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "pins: no PINS section in $PIN_SOURCE_DEF"
    }
    set entries {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*- \S+ \+ NET } $line]} {
            lappend entries $line
        } elseif {[llength $entries]} {
            lset entries end "[lindex $entries end] [string trim $line]"
        }
    }
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach entry $entries {
        if {![regexp {^\s*- (\S+) \+ NET .*\+ USE (\w+)} $entry -> name use] || $use in {POWER GROUND}} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> layer x1 y1 x2 y2 status x y]} {
            error "pins: pin $name of $PIN_SOURCE_DEF is not one rectangle placed at orientation N"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $PIN_SOURCE_DEF has pin $name, which the design lacks"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "pins: [$bterm getName] has no pin in $PIN_SOURCE_DEF"
        }
    }
    puts "pins: $copied signal pins taken from $PIN_SOURCE_DEF"
    return
}

set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

# Sample clocks just north of the keep-out, on met3 tracks
set clock_y [snap_up [expr {$keep_y2 + 12.0}] 0.68 0.34]
place_pin -pin_name clk_a -layer $IO_PLACER_H -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name clk_b -layer $IO_PLACER_H -location [list 0 [expr {$clock_y + 6.8}]] -force_to_die_boundary

# scan_clk at the west end of the north edge, on a met2 track
set scan_clock_x [snap_up [expr {$core_x1 + 20.0}] 0.46 0.23]
place_pin -pin_name scan_clk -layer $IO_PLACER_V -location [list $scan_clock_x $die_y2] -force_to_die_boundary

# ADC and core reset beside the clock mux
set adc_low [expr {$keep_y2 + 60.0}]
set_io_pin_constraint -pin_names [port_names {adc_data* adc_ovr core_rst_n}] -region left:$adc_low-[expr {$adc_low + 300.0}]

# Result stream and its clock on the east edge, in a window in the middle or in the gap
# between the dechirp rows
if {$RESULT_PIN_WINDOW eq "dechirp_gap"} {
    lassign $dechirp_gap result_low result_high
} else {
    set middle_y [expr {$die_y2 / 2}]
    set result_low [expr {$middle_y - $RESULT_PIN_WINDOW / 2}]
    set result_high [expr {$middle_y + $RESULT_PIN_WINDOW / 2}]
}
puts [format "pins: result stream on the east edge from %.2f to %.2f um" $result_low $result_high]
set_io_pin_constraint -pin_names [port_names {res_data* res_valid res_last res_ready res_clk}] \
    -region right:$result_low-$result_high

# Register port near the middle of the north edge, scan at its west end
set middle_x [expr {$die_x2 / 2}]
set_io_pin_constraint -pin_names [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] \
    -region top:[expr {$middle_x - 400.0}]-[expr {$middle_x + 400.0}]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
    -region top:[expr {$scan_clock_x + 10.0}]-[expr {$scan_clock_x + 300.0}]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 2 -corner_avoidance 20 \
    -exclude left:0-$keep_y2 -exclude bottom:0-$keep_x2
