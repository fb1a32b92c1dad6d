# Scan flops: each plain flop becomes its scan twin, scan input tied low and scan_en on
# the enable, ready for stitching. The clock-mux synchronizers stay plain: they run on
# clk_a and clk_b, which shift never uses.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set swapped {}
set kept 0
foreach entry [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
    set inst [lindex $entry 1]
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
        continue
    }
    set on_sample_clock 0
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    foreach term [[$clock getNet] getBTerms] {
        if {[$term getName] in $SCAN_EXCLUDE_CLOCKS} {
            set on_sample_clock 1
        }
    }
    if {$on_sample_clock && [string match $SCAN_EXCLUDE_PATTERN [$inst getName]]} {
        incr kept
        continue
    }
    # The twin has two more pins, which swapMaster refuses, so the flop is made anew.
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lappend swapped $inst
}

# One tie cell for every 16 scan inputs, taken in name order so that each tie serves
# flops of one unit
set group 0
for {set first 0} {$first < [llength $swapped]} {incr first 16} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    set net [odb::dbNet_create $block scan_tie_$group]
    [$tie findITerm LO] connect $net
    foreach inst [lrange $swapped $first [expr {$first + 15}]] {
        [$inst findITerm SCD] connect $net
    }
    incr group
}
global_connect
puts "scan swap: [llength $swapped] flops to scan flops, $kept clock-mux flops kept plain, $group tie cells"
