# Clocks and environment shared by every mode

# Sample clocks: period and setup uncertainty, 3% of the period. These are the block's. A
# speed grade sets its own in a file of its own that is read ahead of the mode's, so that
# every mode of every configuration comes from these files with the periods as parameters.
if {![info exists ::csr_clk_a_period]} {set ::csr_clk_a_period 13.333; set ::csr_clk_a_setup 0.400}
if {![info exists ::csr_clk_b_period]} {set ::csr_clk_b_period 15.625; set ::csr_clk_b_setup 0.469}

create_clock -name clk_a -period $::csr_clk_a_period [get_ports clk_a]
set_clock_uncertainty -setup $::csr_clk_a_setup [get_clocks clk_a]
set_clock_uncertainty -hold 0.050 [get_clocks clk_a]

create_clock -name clk_b -period $::csr_clk_b_period [get_ports clk_b]
set_clock_uncertainty -setup $::csr_clk_b_setup [get_clocks clk_b]
set_clock_uncertainty -hold 0.050 [get_clocks clk_b]

# Register clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells. The
# pattern takes every SRAM master of the configuration and names none that it lacks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew. Data nets are held to 1.0 ns at every corner, against the library's own 1.5 ns
# (specification, section Constraints, Slew limit): at ss a 1.0 ns edge costs a receiving
# gate about 0.1 ns more than a 0.5 ns edge, and it stays a third under the library's limit
# and well inside its tables. The SRAM address and mask pins get 0.5 ns from the run-time
# copy of their view. Clock paths keep the clock plan's 0.5 ns, set in each mode once all
# of its clocks exist.
set_max_transition 1.0 [current_design]
