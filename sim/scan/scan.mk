# Scan shift simulation of the placed netlist, and of the routed one.
# Included after flow/flow.mk, whose placement database, SRAM names and layout program it uses.
SCAN_SIM ?= tools/scan_sim.sh
SCAN_DIR := $(FLOW_DIR)/scan_sim
SCAN_THREADS := 2
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 30m
SCAN_CUT_CHAIN ?= 2

# The stitcher writes its report and the chain order beside the placed database.
SCAN_PLACE_DIR ?= $(FLOW_DIR)/place
SCAN_REPORT := $(SCAN_PLACE_DIR)/scan_chains.rpt
SCAN_ORDER := $(SCAN_PLACE_DIR)/scan_chains.tsv
SCAN_NETLIST := $(SCAN_DIR)/$(DESIGN).v
SCAN_SRAM_MODELS := $(foreach sram,$(SRAMS),$(SCAN_DIR)/models/$(sram).v)
SCAN_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: scan-sim scan-sim-test

# Flops take one unit from clock to output, so that zero-delay clock gates and buffers cannot
# race the data.
SCAN_DEFINES := FUNCTIONAL UNIT_DELAY=\#1

# One run: $(1) netlist, $(2) log, $(3) plusargs. Each chain's length comes from the report,
# and a length given in $(3) comes first and wins.
scan_run = timeout $(SCAN_TIMEOUT) $(SCAN_SIM) scan_tb $(SCAN_SEED) $(SCAN_THREADS) '$(call sim_defines,$(SCAN_DEFINES))' \
    $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(1) sim/scan/scan_tb.sv $(3) \
    $$(awk '$$1 == "chain" {printf " +length%s=%s", $$2, $$4}' $(SCAN_REPORT)) > $(2) 2>&1

scan-sim: $(SCAN_NETLIST) $(SCAN_SRAM_MODELS)
	test -s $(SCAN_REPORT)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/scan.log,) || { tail -n 20 $(SCAN_DIR)/scan.log; exit 1; }
	grep '^SCAN ' $(SCAN_DIR)/scan.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

$(SCAN_NETLIST): $(PLACE_DB) sim/scan/netlist.tcl
	mkdir -p $(@D)
	$(call logged,STAGE_DB=$(PLACE_DB) NETLIST=$@ $(LAYOUT) sim/scan/netlist.tcl,$(SCAN_DIR)/netlist.log)
	test -s $@

# The same shift on the routed layout, whose clock tree holds cells that the placed netlist
# lacks, such as the derivative's copies of its clock gates
SCAN_ROUTED_NETLIST := $(SCAN_DIR)/routed/$(DESIGN).v

.PHONY: scan-sim-routed

scan-sim-routed: $(SCAN_ROUTED_NETLIST) $(SCAN_SRAM_MODELS)
	test -s $(SCAN_REPORT)
	$(call scan_run,$(SCAN_ROUTED_NETLIST),$(SCAN_DIR)/routed/scan.log,) || { tail -n 20 $(SCAN_DIR)/routed/scan.log; exit 1; }
	grep '^SCAN ' $(SCAN_DIR)/routed/scan.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/routed/scan.log

$(SCAN_ROUTED_NETLIST): $(FINISH_DB) sim/scan/netlist.tcl
	mkdir -p $(@D)
	$(call logged,STAGE_DB=$(FINISH_DB) NETLIST=$@ $(LAYOUT) sim/scan/netlist.tcl,$(SCAN_DIR)/routed/netlist.log)
	test -s $@

# Run-time copies of the kit's SRAM models that do not print every access
$(SCAN_SRAM_MODELS): $(SCAN_DIR)/models/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Known bad cases, each of which must fail on its own chain: a netlist with one scan input in
# the middle of a chain tied low, and the good netlist held to a length one flop too long.
SCAN_CUT_NETLIST := $(SCAN_DIR)/test/cut.v

$(SCAN_CUT_NETLIST): $(SCAN_NETLIST) sim/scan/cut_chain.py
	mkdir -p $(@D)
	$(PYTHON) sim/scan/cut_chain.py $< $(SCAN_ORDER) $@ --chain $(SCAN_CUT_CHAIN)

scan-sim-test: $(SCAN_CUT_NETLIST) $(SCAN_SRAM_MODELS)
	$(call scan_run,$(SCAN_CUT_NETLIST),$(SCAN_DIR)/test/cut.log,); \
	    status=$$?; grep '^SCAN ' $(SCAN_DIR)/test/cut.log; \
	    test $$status -ne 0 && grep -q '^SCAN FAIL: 1 of 8 chains' $(SCAN_DIR)/test/cut.log && \
	    grep -q '^SCAN chain $(SCAN_CUT_CHAIN): .* measured 0,' $(SCAN_DIR)/test/cut.log
	length=$$(awk '$$1 == "chain" && $$2 == 0 {print $$4}' $(SCAN_REPORT)); \
	    $(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/test/length.log,+length0=$$((length + 1))); \
	    status=$$?; grep '^SCAN ' $(SCAN_DIR)/test/length.log; \
	    test $$status -ne 0 && grep -q '^SCAN FAIL: 1 of 8 chains' $(SCAN_DIR)/test/length.log && \
	    grep -q "^SCAN chain 0: length $$((length + 1)), measured $$length," $(SCAN_DIR)/test/length.log
