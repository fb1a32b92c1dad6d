# Burst simulation of the dechirp unit with 2 KB memories (sim/burst/README.rst).
# Included after flow/flow.mk, whose SRAM kit folder it uses.
BURST_DIR ?= build/burst
BURST_SEED ?= 1
BURST_TIMEOUT ?= 10m
BURST_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
BURST_SRAM_MODEL := $(BURST_DIR)/models/$(BURST_SRAM).v
BURST_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BURST_RTL := $(addprefix rtl/,csr_dechirp.sv csr_dechirp_fill.sv csr_dechirp_butterfly.sv csr_dechirp_peaks.sv \
    csr_dechirp_output.sv csr_sincos_rom.sv csr_sram_512x32.sv csr_clock_gate.sv csr_clock_buf.sv csr_stream.sv)
BURST_BENCH := sim/burst/burst_tb.sv

.PHONY: burst-sim burst-sim-test

# One run: $(1) unit sources, $(2) log
burst_run = timeout $(BURST_TIMEOUT) $(SIMULATE) burst_tb $(BURST_SEED) 'CSR_DECHIRP_2K FUNCTIONAL UNIT_DELAY=' \
    $(BURST_CELL_MODELS) $(BURST_SRAM_MODEL) $(1) $(BURST_BENCH) > $(2) 2>&1

burst-sim: $(BURST_SRAM_MODEL)
	$(call burst_run,$(BURST_RTL),$(BURST_DIR)/burst.log) || { tail -n 30 $(BURST_DIR)/burst.log; exit 1; }
	grep '^BURST ' $(BURST_DIR)/burst.log
	grep -q '^BURST PASS' $(BURST_DIR)/burst.log

# Run-time copy of the kit's SRAM model that does not print every access
$(BURST_SRAM_MODEL): $(SRAM_KIT)/verilog/$(BURST_SRAM).v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Known bad input, which must fail: a copy of the RTL in which RUN gates every write of a
# burst. A stop just after the decision then leaves a frame written in part.
BURST_TEST_DIR := $(BURST_DIR)/test
BURST_FAULT := tests/faults/burst_gated_by_run.patch

burst-sim-test: $(BURST_SRAM_MODEL)
	rm -rf $(BURST_TEST_DIR)
	mkdir -p $(BURST_TEST_DIR)
	cp -r rtl $(BURST_TEST_DIR)/
	patch -d $(BURST_TEST_DIR) -p1 --batch --forward --no-backup-if-mismatch < $(BURST_FAULT)
	! cmp -s rtl/csr_dechirp_fill.sv $(BURST_TEST_DIR)/rtl/csr_dechirp_fill.sv
	$(call burst_run,$(addprefix $(BURST_TEST_DIR)/,$(BURST_RTL)),$(BURST_TEST_DIR)/burst.log); \
	    status=$$?; grep -m 3 'written in part' $(BURST_TEST_DIR)/burst.log; grep '^BURST ' $(BURST_TEST_DIR)/burst.log; \
	    test $$status -ne 0 && grep -q '^BURST FAIL' $(BURST_TEST_DIR)/burst.log && \
	    grep -q 'frame 127 (index 127) written in part' $(BURST_TEST_DIR)/burst.log
