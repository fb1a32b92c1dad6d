{
  "top": "ratnagiri_csr4",
  "files": [
    "rtl/csr_clk_ctrl.sv",
    "rtl/csr_clock_buf.sv",
    "rtl/csr_clock_gate.sv",
    "rtl/csr_clock_gate_plain.sv",
    "rtl/csr_clock_inv.sv",
    "rtl/csr_clock_nand2.sv",
    "rtl/csr_clock_nand3.sv",
    "rtl/csr_dechirp.sv",
    "rtl/csr_dechirp_butterfly.sv",
    "rtl/csr_dechirp_fill.sv",
    "rtl/csr_dechirp_output.sv",
    "rtl/csr_dechirp_peaks.sv",
    "rtl/csr_pfb.sv",
    "rtl/csr_pfb_mac.sv",
    "rtl/csr_pfb_multiplier.sv",
    "rtl/csr_regs.sv",
    "rtl/csr_regs_core.sv",
    "rtl/csr_regs_host.sv",
    "rtl/csr_reset_sync.sv",
    "rtl/csr_rotator.sv",
    "rtl/csr_rotator_frame.sv",
    "rtl/csr_rotator_multiplier.sv",
    "rtl/csr_sincos_rom.sv",
    "rtl/csr_sram_256x32.sv",
    "rtl/csr_sram_512x32.sv",
    "rtl/csr_stream.sv",
    "rtl/csr_sync.sv",
    "rtl/csr_tracker.sv",
    "rtl/csr_tracker_cordic.sv",
    "rtl/ratnagiri_csr.sv"
  ],
  "inc": [],
  "defines": [
    "CSR_DECHIRP_2K"
  ],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_b",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ratnagiri_csr_tb",
    "files": [
      "tb/ratnagiri_csr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CSR_DECHIRP_2K"
    ],
    "data": [
      "tests/cases/four_channels"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=switch",
      "+test=offbin",
      "+test=backpressure",
      "+test=coef",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=offbin +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csr_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
