# Largest slew at the SRAM address and mask pins at ss, read in OpenROAD from a whole
# sign-off run's own database, parasitics and constraints, for the run records: sign-off's
# electrical check judges these pins but prints only the design's worst pin.
#   SO=build/signoff/NAME SRAM_LIBS='FLOW_DIR/views/SRAM.lib ...' SDC=constraints/MODE.sdc \
#       openroad -no_splash -no_init -exit scripts/sram_pin_slew.tcl
set run $::env(SO)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/ss_100C_1v60.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *]] {
    set name [get_full_name $pin]
    if {![regexp {/(addr[01]|wmask0)\[} $name]} {
        continue
    }
    incr count
    foreach edge {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $edge]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
if {$count == 0} {
    error "sram_pin_slew: no SRAM address or mask pin found"
}
puts [format "sram pin slew: %d pins, largest %.4f ns at %s" $count $worst $worst_pin]
