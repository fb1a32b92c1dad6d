# The tap rule must refuse a leg behind a size-0 gate and one behind a size-1 gate past
# 90 um, and pass a register output close by.
source flow/load.tcl
read_db $::env(ECO_BASE_DB)
source eco/procs.tcl

set flag [find_inst {u_regs.u_core.flags[2]$_DFF_PP0_}]
set spare [lindex [take_spare mux2 {*}[centre $flag] "tap test"] 0]
set cases {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cases size0] && [string match "*__o21ai_0" $master]} {
        dict set cases size0 $inst
    }
}
set far NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*__inv_1" [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lassign [centre $spare] spare_x spare_y
        if {abs($x - $spare_x) + abs($y - $spare_y) > 200000} {
            set far $inst
            break
        }
    }
}
dict set cases size1_far $far

set failures 0
foreach {name inst} $cases {
    set net [pin_net $inst Y]
    if {[catch {check_tap $net $spare} message] && [string match "*refused*" $message]} {
        puts "tap test: $name refused: $message"
    } else {
        puts "tap test: FAIL $name was not refused"
        incr failures
    }
}
if {[catch {check_tap [pin_net $flag Q] $spare} message]} {
    puts "tap test: FAIL the flag's own output was refused: $message"
    incr failures
} else {
    puts "tap test: the flag's own output passed"
}
if {$failures} {
    error "tap test: $failures cases failed"
}
