# Rate mode A: the core runs on clk_a
source [file join [file dirname [info script]] common.sdc]

# Test pins are held by the test controller, low outside test.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The test controller holds scan_clk low outside shift, so it launches and captures nothing
# here and needs no input delay.
set_case_analysis 0 [get_ports scan_clk]

# Clock muxes. The enables come from registers and the timer cannot carry a constant
# through a gate's latch, so every closed side is tied at its gated clock. clk_a is then
# the only clock of the core, and clk_b clocks just its own synchronizers in the mux.
set_case_analysis 0 [get_pins {u_clk_ctrl.u_gate_b.u_cell/GCLK u_clk_ctrl.u_gate_s.u_cell/GCLK u_clk_ctrl.u_gate_scan_reg.u_cell/GCLK}]

# Forwarded core clock, for the receiver of the result stream
create_generated_clock -name res_clk -source [get_ports clk_a] -divide_by 1 [get_ports res_clk]
set_clock_uncertainty -setup $::csr_clk_a_setup [get_clocks res_clk]
set_clock_uncertainty -hold 0.050 [get_clocks res_clk]

# Clock paths, scan_clk and res_clk included
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# ADC input
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside -max 6.0 [get_ports {adc_data[*] adc_ovr}]
set_input_delay {*}$outside -min 1.0 [get_ports {adc_data[*] adc_ovr}]

# Result stream. The receiver runs on res_clk, so the budgets count from res_clk at its pin.
# The specification's 5.3 ns bounds setup only. Hold is timed with the far side changing at
# the clock edge (-min 0.0), a receiver with no hold time and a driver with no minimum delay.
set_input_delay -clock res_clk -max 5.3 [get_ports res_ready]
set_input_delay -clock res_clk -min 0.0 [get_ports res_ready]
set_output_delay -clock res_clk -max 5.3 [get_ports {res_data[*] res_valid res_last}]
set_output_delay -clock res_clk -min 0.0 [get_ports {res_data[*] res_valid res_last}]

# Register port. The 18 ns budget bounds setup, and hold is timed from the clock edge as above.
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan data. The test controller holds scan_in low outside test, as it does scan_clk.
# scan_out carries the ends of the chains and is not observed outside shift, so its paths
# are false here. The zero delay on clk_a only gives the timer the paths to cut.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay 0.0 -clock clk_a [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets are asserted asynchronously and released through a two-flop synchronizer in each
# domain they reach. Bound the wire to those flops by the shortest destination period.
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port and core: four-phase handshakes, the rate select and the mux status, each
# into a two-flop synchronizer. Bound each way by one destination period.
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_a]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks reg_clk]

# Idle side of the mux: the rate select and the b side status, into two-flop synchronizers
set_max_delay $::csr_clk_b_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_b]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks reg_clk]

# Mux hand-over tokens between the two sample clocks, into two-flop synchronizers
set_max_delay $::csr_clk_b_period -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay $::csr_clk_a_period -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
