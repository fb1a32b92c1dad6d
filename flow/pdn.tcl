# Power grid: met4 up, met5 across, fed only at the block's west and east edges
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH -offset $PDN_MET4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH -offset $PDN_MET5_OFFSET -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' supply rings are on met4, for every master; the core's met5 straps cross them.
define_pdn_grid -name sram -macro -cells $SRAM_MASTERS -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins where the met5 straps meet the west and east edges of the die
set die [$block getDieArea]
set met5 [[$db getTech] findLayer met5]
set pin_length [expr {round($PDN_PIN_LENGTH * $dbu)}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                continue
            }
            foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {($edge eq "west" && [$wire xMin] > [$die xMin]) || ($edge eq "east" && [$wire xMax] < [$die xMax])} {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "floorplan: $net_name has $count pins on met5 at the west and east edges"
}
