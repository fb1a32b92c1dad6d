# Clocks and environment shared by every mode

# Sample clocks
create_clock -name clk_a -period 13.333 [get_ports clk_a]
set_clock_uncertainty -setup 0.400 [get_clocks clk_a]
set_clock_uncertainty -hold 0.050 [get_clocks clk_a]

create_clock -name clk_b -period 15.625 [get_ports clk_b]
set_clock_uncertainty -setup 0.469 [get_clocks clk_b]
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

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view limits address and mask slew to 0.04 ns, which no cell can drive. The
# design is held to 0.5 ns instead, the limit that the view gives its other inputs.
set_max_transition 0.5 [current_design]
