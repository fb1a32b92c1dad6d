# Parasitics of a routed layout for one corner, with the rules and via resistances that
# sign-off uses: DEF, CORNER and SPEF from the environment. Make runs it in OpenROAD, as
# sign-off does, for the ECO rounds, and in the layout tool for a second reading of the
# clock tree, which reads about 0.03 ns more skew on the same layout (run r08).
source flow/settings.tcl
set_thread_count $NUM_CORES
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(DEF)

# Contact and via resistances from the kit's typical wire models, which the technology LEF
# lacks. Without them the tree reads about 0.05 ns early.
set models [open $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice]
set text [read $models]
close $models
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\+ $parameter=(\[0-9.\]+)" $text -> ohms]} {
        error "extract: no $parameter in the kit's wire models"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Rules of the corner: max RC at ss, nominal at tt, min at ff
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $::env(CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(SPEF)
