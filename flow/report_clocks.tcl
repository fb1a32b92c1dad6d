# Insertion delay and skew of a built tree in one mode: STAGE_DB and MODE from the environment
source flow/load.tcl
read_db $::env(STAGE_DB)
foreach sdc [mode_sdc_files $::env(MODE)] {
    read_sdc $sdc
}
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [file rootname $::env(STAGE_DB)].$::env(MODE).clocks.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
puts [read [open $report]]
