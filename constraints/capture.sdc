# Scan capture: every scanned register runs on scan_clk, through both trees
source [file join [file dirname [info script]] common.sdc]

# Scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# The test controller holds test_mode high and scan_en low for the capture cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clock muxes. test_mode closes the clk_a, clk_b and reg_clk sides, but the timer cannot
# carry a constant through a gate's latch, so they are tied at their gated clocks. The
# sample clocks then clock just the mux's own synchronizers, and reg_clk reaches nothing.
set_case_analysis 0 [get_pins {u_clk_ctrl.u_gate_a.u_cell/GCLK u_clk_ctrl.u_gate_b.u_cell/GCLK u_clk_ctrl.u_gate_reg.u_cell/GCLK}]

# Forwarded core clock
create_generated_clock -name res_clk -source [get_ports scan_clk] -divide_by 1 [get_ports res_clk]

# Clock paths, scan_clk and res_clk included
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# Ports. The tester applies the inputs and strobes the outputs once per capture cycle, all
# against scan_clk with the north edge's test budget. The budget bounds setup. Hold is timed
# with the far side changing at the clock edge (-min 0.0), but for the ADC inputs, which keep
# the ADC's own 1.0 ns minimum in every mode.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {adc_data[*] adc_ovr res_ready}]
set_input_delay {*}$outside -min 1.0 [get_ports {adc_data[*] adc_ovr}]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 18.0 [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*] res_valid res_last}]
set_input_delay {*}$outside -max 18.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets are asserted asynchronously. In test mode they pass the reset synchronizers
# straight to the registers, and the clock mux's own synchronizers still run on the sample
# clocks, so the wire is bounded by the shortest destination period.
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
