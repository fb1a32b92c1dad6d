# Correction timing at the block's ports (document Tracker timing simulation).
# Included after flow/flow.mk, whose RTL list and SRAM names it uses.
TRACKER_DIR ?= build/tracker
TRACKER_SEED ?= 1
TRACKER_TIMEOUT ?= 15m
TRACKER_SRAM_MODELS := $(foreach sram,$(SRAMS),$(TRACKER_DIR)/models/$(sram).v)
TRACKER_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
TRACKER_BENCH := sim/tracker/tracker_tb.sv

.PHONY: tracker-sim tracker-sim-test

# One run: $(1) design sources, $(2) log
tracker_run = timeout $(TRACKER_TIMEOUT) $(SIMULATE) tracker_tb $(TRACKER_SEED) '$(call sim_defines,FUNCTIONAL UNIT_DELAY=)' \
    $(TRACKER_CELL_MODELS) $(TRACKER_SRAM_MODELS) $(1) $(TRACKER_BENCH) > $(2) 2>&1

# The run must exit 0 and print the closing PASS line; a run cut short prints none.
tracker-sim: $(TRACKER_SRAM_MODELS)
	$(call tracker_run,$(FLOW_RTL),$(TRACKER_DIR)/tracker.log) || { tail -n 30 $(TRACKER_DIR)/tracker.log; exit 1; }
	grep -E '^(ramp:|channel )' $(TRACKER_DIR)/tracker.log
	grep '^TRACKER ' $(TRACKER_DIR)/tracker.log
	grep -q '^TRACKER PASS' $(TRACKER_DIR)/tracker.log

# Run-time copies of the kit's SRAM models that do not print every access
$(TRACKER_SRAM_MODELS): $(TRACKER_DIR)/models/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Known bad input, which must fail: a copy of the RTL in which the tracker's channel slot
# ends one cycle early, so that channel 0's correction reaches FREQ one cycle before the
# specified cycle.
TRACKER_TEST_DIR := $(TRACKER_DIR)/test
TRACKER_FAULT := tests/faults/tracker_last_count.patch
TRACKER_TEST_RTL := $(patsubst rtl/%,$(TRACKER_TEST_DIR)/rtl/%,$(FLOW_RTL))

tracker-sim-test: $(TRACKER_SRAM_MODELS)
	rm -rf $(TRACKER_TEST_DIR)
	mkdir -p $(TRACKER_TEST_DIR)/rtl
	cp $(FLOW_RTL) $(TRACKER_TEST_DIR)/rtl/
	patch -d $(TRACKER_TEST_DIR) -p1 --batch --forward --no-backup-if-mismatch < $(TRACKER_FAULT)
	! cmp -s rtl/csr_tracker.sv $(TRACKER_TEST_DIR)/rtl/csr_tracker.sv
	$(call tracker_run,$(TRACKER_TEST_RTL),$(TRACKER_TEST_DIR)/tracker.log); \
	    status=$$?; grep -E -m 8 '^(ramp:|channel |ERROR)' $(TRACKER_TEST_DIR)/tracker.log; grep '^TRACKER ' $(TRACKER_TEST_DIR)/tracker.log; \
	    test $$status -ne 0 && grep -q '^TRACKER FAIL' $(TRACKER_TEST_DIR)/tracker.log && \
	    grep -q '^ERROR: .*channel 0: correction 63 cycles after the ramp, specification 64' $(TRACKER_TEST_DIR)/tracker.log
