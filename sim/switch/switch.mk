# Clock-switch simulation of the synthesized netlist with cell delays (sim/switch/README.rst).
# Included after flow/flow.mk, whose netlist, SRAM names and layout program it uses.
SWITCH_SIM ?= tools/switch_sim.sh
SWITCH_DIR ?= build/switch
SWITCH_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SWITCH_THREADS := 4
SWITCH_SEED ?= 1
SWITCH_COUNT ?= 1000
SWITCH_TEST_COUNT ?= 100
SWITCH_TIMEOUT ?= 2h
# The shortest core_clk pulse allowed, the bound of the test that must fail, above the source
# clocks' own half periods, and the bench's defines for a speed grade's clocks
SWITCH_MIN_PULSE ?= 6.500
SWITCH_BOUND_TEST ?= 6.7
SWITCH_DEFINES ?=

# The synthesized netlist by default. A routed netlist is simulated the same way, given
# with a folder of parasitics (SWITCH_SPEF_DIR, one CORNER.spef for each corner); the SRAM
# clock pins are then measured behind their wires.
SWITCH_SOURCE_NETLIST ?= $(FLOW_NETLIST)
SWITCH_SPEF_DIR ?=

SWITCH_NETLIST := $(SWITCH_DIR)/netlist/$(DESIGN).v
SWITCH_SRAM_MODELS := $(foreach sram,$(SRAMS),$(SWITCH_DIR)/models/$(sram).v)
SWITCH_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SWITCH_BENCH_DIR ?= sim/switch
SWITCH_BENCH := $(addprefix $(SWITCH_BENCH_DIR)/,switch_pulse_pkg.sv switch_pulse_meter.sv switch_tb.sv)
SWITCH_SDF_INPUTS := sim/switch/sdf.tcl constraints/func_a.sdc constraints/common.sdc $(SDC_GRADE)

.PHONY: switch-sim switch-sim-test switch-sim-routed

# One run: $(1) netlist, $(2) SDF, $(3) corner, $(4) defines, $(5) plusargs, $(6) log.
# The kit's cell models are read without FUNCTIONAL, so that their specify blocks take the SDF.
switch_run = timeout $(SWITCH_TIMEOUT) $(SWITCH_SIM) switch_tb $(SWITCH_SEED) $(SWITCH_THREADS) '$(call sim_defines,$(4) $(SWITCH_DEFINES))' \
    $(SWITCH_CELL_MODELS) $(SWITCH_SRAM_MODELS) $(1) $(SWITCH_BENCH) \
    +sdf=$(2) +corner=$(3) +seed=$(SWITCH_SEED) $(5) > $(6) 2>&1

# Every corner must pass. The corners run side by side.
switch-sim: $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/$(corner).sdf) $(SWITCH_SRAM_MODELS)
	for corner in $(SWITCH_CORNERS); do \
	    rm -f $(SWITCH_DIR)/$$corner.log; \
	    $(call switch_run,$(SWITCH_NETLIST),$(SWITCH_DIR)/$$corner.sdf,$$corner,,+switches=$(SWITCH_COUNT) +min_pulse_ns=$(SWITCH_MIN_PULSE),$(SWITCH_DIR)/$$corner.log) & \
	done; \
	wait; \
	failed=0; \
	for corner in $(SWITCH_CORNERS); do \
	    echo "$$corner:"; grep '^SWITCH ' $(SWITCH_DIR)/$$corner.log || tail -n 20 $(SWITCH_DIR)/$$corner.log; \
	    grep -q '^SWITCH PASS' $(SWITCH_DIR)/$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0

# The netlist is copied, so that a synthesis run that starts meanwhile changes nothing here.
$(SWITCH_NETLIST): $(SWITCH_SOURCE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Run-time copies of the kit's SRAM models that do not print every access
$(SWITCH_SRAM_MODELS): $(SWITCH_DIR)/models/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(SWITCH_DIR)/%.sdf: $(SWITCH_NETLIST) $(if $(SWITCH_SPEF_DIR),$(SWITCH_SPEF_DIR)/%.spef) $(SWITCH_SDF_INPUTS)
	mkdir -p $(@D)
	$(call logged,CORNER=$* NETLIST=$< SPEF=$(if $(SWITCH_SPEF_DIR),$(SWITCH_SPEF_DIR)/$*.spef) SDF=$@ DESIGN_TOP=$(DESIGN_TOP) $(LAYOUT) sim/switch/sdf.tcl,$(SWITCH_DIR)/$*.sdf.log)
	test -s $@

# Known bad inputs, each of which must fail: the core clock NAND replaced by an or2 driven
# straight from the clock gates, at the slow corner; and the good netlist at the typical
# corner held to a 6.7 ns bound, above the source clocks' own half periods.
SWITCH_TEST_DIR := $(SWITCH_DIR)/test

$(SWITCH_TEST_DIR)/or2.v: $(SWITCH_NETLIST) sim/switch/or2_mux.py
	mkdir -p $(@D)
	$(PYTHON) sim/switch/or2_mux.py $< $@

$(SWITCH_TEST_DIR)/or2.ss_100C_1v60.sdf: $(SWITCH_TEST_DIR)/or2.v $(SWITCH_SDF_INPUTS)
	$(call logged,CORNER=ss_100C_1v60 NETLIST=$< SDF=$@ DESIGN_TOP=$(DESIGN_TOP) $(LAYOUT) sim/switch/sdf.tcl,$(SWITCH_TEST_DIR)/or2.sdf.log)
	test -s $@

switch-sim-test: $(SWITCH_TEST_DIR)/or2.ss_100C_1v60.sdf $(SWITCH_DIR)/tt_025C_1v80.sdf $(SWITCH_SRAM_MODELS)
	$(call switch_run,$(SWITCH_TEST_DIR)/or2.v,$(SWITCH_TEST_DIR)/or2.ss_100C_1v60.sdf,ss_100C_1v60,CORE_CLK_PIN=X,+switches=$(SWITCH_TEST_COUNT) +min_pulse_ns=$(SWITCH_MIN_PULSE),$(SWITCH_TEST_DIR)/or2.log); \
	    status=$$?; grep '^SWITCH \|^ERROR: a pulse' $(SWITCH_TEST_DIR)/or2.log; \
	    test $$status -ne 0 && grep -q '^SWITCH FAIL' $(SWITCH_TEST_DIR)/or2.log && grep -q '^ERROR: a pulse at core_clk is under $(SWITCH_MIN_PULSE) ns' $(SWITCH_TEST_DIR)/or2.log
	$(call switch_run,$(SWITCH_NETLIST),$(SWITCH_DIR)/tt_025C_1v80.sdf,tt_025C_1v80,,+switches=$(SWITCH_TEST_COUNT) +min_pulse_ns=$(SWITCH_BOUND_TEST),$(SWITCH_TEST_DIR)/bound.log); \
	    status=$$?; grep '^SWITCH \|^ERROR: a pulse' $(SWITCH_TEST_DIR)/bound.log; \
	    test $$status -ne 0 && grep -q '^SWITCH FAIL' $(SWITCH_TEST_DIR)/bound.log && grep -q "^ERROR: a pulse at core_clk is under $$(printf %.3f $(SWITCH_BOUND_TEST)) ns" $(SWITCH_TEST_DIR)/bound.log

# The same run on the routed netlist with each corner's parasitics from the whole sign-off
# run, so that the SRAM clock pins are measured behind their wires. It works in a folder of
# its own: with one folder, the copy of whichever netlist was newer served both runs.
SIGNOFF_SPEF_DIR := build/signoff/$(DESIGN)/parasitics
SWITCH_ROUTED_DIR := $(SWITCH_DIR)/routed

switch-sim-routed: $(FINISH_DIR)/$(DESIGN_TOP).v $(foreach corner,$(SWITCH_CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef)
	$(MAKE) switch-sim SWITCH_DIR=$(SWITCH_ROUTED_DIR) SWITCH_SOURCE_NETLIST=$(FINISH_DIR)/$(DESIGN_TOP).v SWITCH_SPEF_DIR=$(SIGNOFF_SPEF_DIR)
