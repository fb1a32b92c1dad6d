# Synthesis and the layout through placement. The programs come from tools/tools.mk.
FLOW_DIR ?= build/flow
NUM_CHANNELS ?= 3
PYTHON ?= python3
DESIGN := ratnagiri_csr
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export FLOW_BUILD_DIR := $(FLOW_DIR)

FLOW_NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
FLOW_VIEWS := $(FLOW_DIR)/views/$(SRAM).lef $(FLOW_DIR)/views/$(SRAM).lib
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/$(DESIGN).def
TRIAL_CTS_DB := $(FLOW_DIR)/trial_cts/$(DESIGN).odb
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
PLACE_DEF := $(FLOW_DIR)/place/$(DESIGN).def
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/rc.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

# Run a step with its log; on failure show the end of the log and stop.
logged = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: synth floorplan trial-cts place place-timing check-floorplan check-floorplan-test

synth: $(FLOW_NETLIST)
floorplan: $(FLOORPLAN_DB)
trial-cts: $(TRIAL_CTS_DB)
place: $(PLACE_DB) place-timing

$(FLOW_NETLIST): $(wildcard rtl/*.sv) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call logged,$(SYNTH) $(@D) $(NUM_CHANNELS),$(@D)/synth.log)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Run-time SRAM views: antenna gate areas on the inputs, and no address slew limit in the
# Liberty, since no cell meets it and the SDC holds those pins instead
$(FLOW_DIR)/views/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(FLOW_DIR)/views/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOORPLAN_DB): $(FLOW_NETLIST) $(FLOW_VIEWS) $(FLOW_SETTINGS) $(FLOW_SDC) flow/floorplan.tcl flow/procs.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/floorplan.tcl,$(@D)/floorplan.log)

$(TRIAL_CTS_DB): $(FLOORPLAN_DB) flow/trial_cts.tcl flow/report_clocks.tcl
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/trial_cts.tcl,$(@D)/trial_cts.log)
	for mode in func_a func_b; do \
	    $(call logged,STAGE_DB=$@ MODE=$$mode $(LAYOUT) flow/report_clocks.tcl,$(@D)/$$mode.log); \
	done

$(PLACE_DB): $(FLOORPLAN_DB) flow/place.tcl
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/place.tcl,$(@D)/place.log)

place-timing: $(PLACE_DB) flow/report_timing.tcl
	for mode in func_a func_b; do \
	    $(call logged,STAGE_DB=$(PLACE_DB) MODE=$$mode $(LAYOUT) flow/report_timing.tcl,$(FLOW_DIR)/place/$$mode.log); \
	    tail -n 1 $(FLOW_DIR)/place/$$mode.log; \
	done

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl

# The check must reject a placement with one cell moved into the keep-out.
check-floorplan-test: $(PLACE_DB)
	mkdir -p $(FLOW_DIR)/check
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --plant-keepout-cell $(FLOW_DIR)/check/keepout_cell.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/check/keepout_cell.def --settings flow/settings.tcl > $(FLOW_DIR)/check/keepout_cell.log; \
	    status=$$?; cat $(FLOW_DIR)/check/keepout_cell.log; \
	    test $$status -eq 1 && grep -q 'lies in the keep-out' $(FLOW_DIR)/check/keepout_cell.log
