# Slack at the ECO's endpoints, one mode and corner a session: STAGE_DB, SPEF, MODE, CORNER
# (slow for setup, fast for hold), ENDPOINTS (registers whose D input is judged) and TABLE
source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
set corner $::env(CORNER)
set libs [dict get [list slow $SLOW_LIB_FILES fast $FAST_LIB_FILES] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set side [dict get {slow max fast min} $corner]

set mode $::env(MODE)
set ::clock_tree_built 1
foreach sdc [mode_sdc_files $mode] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set table [open $::env(TABLE) w]
foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
        error "eco slack: $pattern/D matches nothing"
    }
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay $side]
        if {![llength $path]} {
            error "eco slack: no path to [get_full_name $pin]"
        }
        puts $table [format "%s\t%s\t%s\t%.3f" $mode $corner [get_full_name $pin] [get_property [lindex $path 0] slack]]
    }
}
close $table
