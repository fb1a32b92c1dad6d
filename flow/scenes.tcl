# Libraries of both corners and a timing scene for each mode and corner, on a saved stage
source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib [lsort -unique [concat $SLOW_LIB_FILES $FAST_LIB_FILES]] {
    read_liberty $lib
}
read_db $STAGE_DB

# Every mode that sign-off times, the test modes included
set TIMING_MODES {func_a func_b shift capture}

proc read_modes {} {
    foreach mode $::TIMING_MODES {
        foreach sdc [mode_sdc_files $mode] {
            read_sdc -mode $mode $sdc
        }
    }
}

read_modes

# Extracted parasitics of each corner, where a stage gives them (SCENE_SPEF: slow and fast files)
set parasitics {slow {} fast {}}
if {[info exists SCENE_SPEF]} {
    foreach {corner file} $SCENE_SPEF {
        read_spef -name $corner $file
        dict set parasitics $corner [list -spef $corner]
    }
}
foreach mode $TIMING_MODES {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES {*}[dict get $parasitics slow]
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES {*}[dict get $parasitics fast]
}
source flow/rc.tcl

# Worst and total setup and hold slack of each scene, in ns
proc report_scenes {label} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]] \
                [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
        puts [format "%s: %s setup wns %s tns %s, hold wns %s tns %s" $label [$scene name] {*}$figures]
    }
}

# test_mode and scan_en are held by case analysis in every mode, so the timer never repairs
# their trees, while sign-off still reads their slews. Free them in one mode for
# repair_design, then read the constraints again.
proc repair_test_nets {} {
    set_mode [lindex $::TIMING_MODES 0]
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design
    read_modes
    foreach mode $::TIMING_MODES {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
