# A copy of a database with one planted fault, for the guard and finish tests.
# FAULT is macro_overlap, supply_open or grid_spacing; FAULT_IN and FAULT_OUT name the databases.
source flow/load.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
    macro_overlap {
        # The second SRAM is moved 100 um onto the first.
        set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]]
        lassign $macros first second
        set box [$first getBBox]
        $second setPlacementStatus PLACED
        $second setLocation [expr {[$box xMin] + 100 * $dbu}] [$box yMin]
        $second setPlacementStatus FIRM
        puts "fault: [$second getName] moved onto [$first getName]"
    }
    supply_open {
        # One inverter's power pin goes to a net of its own, and a stray piece of met3
        # joins the power net without touching the grid.
        foreach inst [$block getInsts] {
            if {[string match sky130_fd_sc_hd__inv_* [[$inst getMaster] getName]]} {
                break
            }
        }
        set island [odb::dbNet_create $block VPWR_island]
        $island setSpecial
        $island setSigType POWER
        [$inst findITerm VPWR] connect $island
        set wire [odb::dbSWire_create [$block findNet VPWR] ROUTED]
        set met3 [[[ord::get_db] getTech] findLayer met3]
        set x [expr {1600 * $dbu}]
        set y [expr {1200 * $dbu}]
        odb::dbSBox_create $wire $met3 $x $y [expr {$x + $dbu}] [expr {$y + $dbu}] STRIPE
        puts "fault: [$inst getName]/VPWR on VPWR_island, and a stray met3 piece on VPWR"
    }
    grid_spacing {
        # A met4 obstruction 0.1 um beside a VGND strap, where met4 asks 0.4 um between wide
        # shapes: the fault that the grid once made at the PLL keep-out's edge.
        set met4 [[[ord::get_db] getTech] findLayer met4]
        set strap {}
        foreach swire [[$block findNet VGND] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $met4 && [$box getDY] > 200 * $dbu} {
                    set strap $box
                    break
                }
            }
            if {$strap ne ""} break
        }
        set x [expr {[$strap xMax] + $dbu / 10}]
        set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        odb::dbObstruction_create $block $met4 $x $y [expr {$x + 5 * $dbu}] [expr {$y + 20 * $dbu}]
        puts "fault: met4 obstruction 0.1 um east of the VGND strap at x [expr {[$strap xMax] / double($dbu)}] um"
    }
    default {
        error "plant_fault: unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_OUT)
