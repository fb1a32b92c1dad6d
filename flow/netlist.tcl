# Verilog of a stage database (STAGE_DB) into NETLIST, without physical-only cells
source flow/load.tcl
read_db $::env(STAGE_DB)

# Taps, fill and decaps are the masters with supply pins alone.
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set pin_types [lmap term [[[ord::get_db] findMaster $master] getMTerms] {$term getSigType}]
    if {[lsearch -all -inline -not -regexp $pin_types {^(POWER|GROUND)$}] eq ""} {
        lappend physical_only $master
    }
}
puts "netlist: left out [join $physical_only {, }]"

write_verilog -remove_cells $physical_only $::env(NETLIST)
