# Libraries and settings that every stage reads
source flow/settings.tcl
set_thread_count $NUM_CORES

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
}
