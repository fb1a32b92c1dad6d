# Ratnagiri-CSR, four-channel derivative with 2 KB dechirp memories (eight SRAMs), flat block:
# the specification's limits.
kind = "block"
kit = "sky130hd"

# About 40,000 placed cells estimated at four tracked channels; the bar is twice that.
cells = 80000

[limits]
ir_drop_pct = 3

# Corners of the specification: setup at ss 1.60 V 100 C, hold also at ff.
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Sample clocks, each present in every mode; 3% of the period for setup, 50 ps for hold.
[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b", "shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b", "shift"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]

# The muxed core clock, where an SDC names it after the tree.
[[timing.clock]]
name = "core_clk"
modes = ["func_a"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["func_b"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.clock]]
name = "reg_clk"
modes = ["func_a", "func_b", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan capture (test_mode high, scan_en low): every scanned register on scan_clk. The
# sample clocks still run the mux's own synchronizers, and reg_clk is gated off.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.clock]]
name = "clk_a"
modes = ["capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = "clk_b"
modes = ["capture"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]
optional = true

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# ADC input, west edge, launched on the active sample clock.
[[timing.port]]
name = ["adc_data", "adc_ovr"]
modes = ["func_a", "func_b"]
input_ns = [1.0, 6.0]

# Result stream, east edge, on the core clock.
[[timing.port]]
name = ["res_data", "res_valid", "res_last", "res_ready"]
modes = ["func_a", "func_b"]
input_ns = [5.3, 5.3]
output_ns = [5.3, 5.3]

# Register port, north edge, on reg_clk.
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func_a", "func_b"]
input_ns = [18.0, 18.0]
output_ns = [18.0, 18.0]

# Scan data, north edge, on scan_clk: the north edge's budget.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [18.0, 18.0]
output_ns = [18.0, 18.0]

# Scan capture: any port that the test controller times gets the north edge's test budget.
[[timing.port]]
name = ["adc_data", "adc_ovr", "res_data", "res_valid", "res_last", "res_ready", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_in", "scan_out"]
modes = ["capture"]
input_ns = [18.0, 18.0]
output_ns = [18.0, 18.0]
optional = true

# Every port: driven by a mid-size buffer of the chip top, loaded by a short top-level net.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW for each 1 KB SRAM at 75 MHz. The 2 KB SRAM takes that figure scaled by the two
# typical views' energy per clock edge, 13.81 against 9.59.
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.64

# One spectrum for each channel every 32,768 cycles.
[[goal]]
figure = "bench_spectrum_interval_cycles"
max = 32768
