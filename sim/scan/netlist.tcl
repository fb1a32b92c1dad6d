# Verilog of a placed database for the shift simulation: STAGE_DB and NETLIST from the environment
source flow/load.tcl
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
