# Scan shift: every scanned register runs on scan_clk
source [file join [file dirname [info script]] common.sdc]

# Scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test pins are held high by the test controller for the whole shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Clock muxes. test_mode closes the clk_a, clk_b and reg_clk sides, but the timer cannot
# carry a constant through a gate's latch, so they are tied at their gated clocks. The
# sample clocks then clock just the mux's own synchronizers, and reg_clk reaches nothing.
set_case_analysis 0 [get_pins {u_clk_ctrl.u_gate_a.u_cell/GCLK u_clk_ctrl.u_gate_b.u_cell/GCLK u_clk_ctrl.u_gate_reg.u_cell/GCLK}]

# Forwarded core clock
create_generated_clock -name res_clk -source [get_ports scan_clk] -divide_by 1 [get_ports res_clk]

# Clock paths, scan_clk and res_clk included
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# Scan data. The 18 ns budget bounds setup. Hold is timed with the tester's side changing at
# the clock edge (-min 0.0), a strobe with no hold time and a driver with no minimum delay.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports in shift. The tester holds every functional input still and does not
# observe any functional output while the chains shift, so the inputs are tied by case
# analysis and the paths to the outputs are false. These ports have no budget in shift.
# Each output gets a zero delay on scan_clk only so that the timer sees its paths and the
# false path has them to cut.

# ADC input, held still
set_case_analysis 0 [get_ports {adc_data[*] adc_ovr}]

# Result stream, ready held still and the data not observed
set_case_analysis 0 [get_ports res_ready]
set_output_delay 0.0 -clock scan_clk [get_ports {res_data[*] res_valid res_last}]
set_false_path -to [get_ports {res_data[*] res_valid res_last}]

# Register port, requests held still and the replies not observed
set_case_analysis 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay 0.0 -clock scan_clk [get_ports {reg_ack reg_rdata[*]}]
set_false_path -to [get_ports {reg_ack reg_rdata[*]}]

# Resets are asserted asynchronously and released through a two-flop synchronizer in each
# domain they reach. Bound the wire to those flops by the shortest destination period.
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Rate select and mux status between the register block, now on scan_clk, and the mux's
# synchronizers on the sample clocks. Bound each way by one destination period.
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_a]
set_max_delay $::csr_clk_b_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_b]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks scan_clk]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks scan_clk]

# Mux hand-over tokens between the two sample clocks, into two-flop synchronizers
set_max_delay $::csr_clk_b_period -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
