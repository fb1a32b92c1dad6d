# Timing of one saved stage in one mode: STAGE_DB and MODE from the environment
source flow/load.tcl
read_db $::env(STAGE_DB)
foreach sdc [mode_sdc_files $::env(MODE)] {
    read_sdc $sdc
}
source flow/rc.tcl
estimate_parasitics -placement

set report [file rootname $::env(STAGE_DB)].$::env(MODE).rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
puts "$::env(MODE): wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
