# Synthesis and the layout through placement. The programs come from tools/tools.mk.
FLOW_DIR ?= build/flow
# The channel count is the default of the configuration's top, so the netlist and the RTL
# agree unless a run overrides it
NUM_CHANNELS ?= $(shell sed -n '/^module $(DESIGN_TOP) /,/NUM_CHANNELS =/s/^ *parameter int NUM_CHANNELS = \([0-9]*\).*/\1/p' rtl/ratnagiri_csr.sv)
PYTHON ?= python3
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# A configuration whose dechirp buffers are another master names it in DECHIRP_SRAM. Every
# step that reads SRAM views takes the list of masters, and synthesis and the equivalence
# checker find it in the environment.
SRAMS := $(SRAM) $(filter-out $(SRAM),$(DECHIRP_SRAM))
export SRAM_MASTERS := $(SRAMS)

# The stages find their configuration's settings and folders from these. The settings go by
# the top's name unless the configuration names its own (FLOW_DESIGN).
export FLOW_DESIGN := $(or $(FLOW_DESIGN),$(DESIGN_TOP))
export FLOW_BUILD_DIR := $(FLOW_DIR)
# A speed grade: its layout settings, its clock periods ahead of each mode's constraints, and
# its synthesis effort. All are empty for the released configurations.
export FLOW_GRADE
export SDC_GRADE
export PIN_SOURCE_DEF

# Synthesis and the equivalence checker take the block by its channel count, as it was
# released, and a configuration chosen by define by its top and defines.
ifeq ($(RTL_DEFINES),)
RTL_CONFIG = $(NUM_CHANNELS)
RTL_STAMP = NUM_CHANNELS=$(NUM_CHANNELS)$(if $(SDC_GRADE), SDC_GRADE=$(SDC_GRADE))$(if $(SYNTH_EFFORT), SYNTH_EFFORT=$(SYNTH_EFFORT))
else
RTL_CONFIG = $(DESIGN_TOP) $(RTL_DEFINES)
RTL_STAMP = TOP=$(DESIGN_TOP) DEFINES=$(RTL_DEFINES)
endif

# Simulator defines with the configuration's own, which also pick the benches' top
sim_defines = $(strip $(1) $(RTL_DEFINES) $(SIM_DEFINES))

FLOW_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v
SRAM_LEFS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram).lib)
FLOW_VIEWS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram).lef $(FLOW_DIR)/views/$(sram).lib)
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/$(DESIGN_TOP).def
TRIAL_CTS_DB := $(FLOW_DIR)/trial_cts/$(DESIGN_TOP).odb
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN_TOP).odb
PLACE_DEF := $(FLOW_DIR)/place/$(DESIGN_TOP).def
EQUIV_PASS := $(FLOW_DIR)/equiv/passed
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/rc.tcl
FLOW_SETTINGS += $(DESIGN_SETTINGS)
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_RTL ?= $(wildcard rtl/*.sv)
SYNTH_RTL_DIR ?= rtl
GUARDS := scripts/layout_guards.tcl
# The clock trunk's settings, which only the trunk script reads
TRUNK_SETTINGS := flow/trunk.tcl

# Run a step with its log; on failure show the end of the log and stop.
logged = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# A stage whose recipe fails leaves no target behind that looks finished.
.DELETE_ON_ERROR:

.PHONY: synth floorplan trial-cts place place-timing check-floorplan check-floorplan-test
.PHONY: equiv guards-test bench-sim flow-ci FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) place-timing
equiv: $(EQUIV_PASS)

# Stages are redone when the content of their inputs changes, not their dates. Each stamp
# runs on every call and is rewritten only when that content differs.
STAMP_DIR := $(FLOW_DIR)/stamps
STAMP := $(PYTHON) scripts/stamp.py
SYNTH_VARS := $(STAMP_DIR)/synth.vars

$(STAMP_DIR)/synth.stamp: FORCE
	mkdir -p $(@D)
	echo '$(RTL_STAMP)' > $(SYNTH_VARS).new
	if cmp -s $(SYNTH_VARS).new $(SYNTH_VARS); then rm $(SYNTH_VARS).new; else mv $(SYNTH_VARS).new $(SYNTH_VARS); fi
	$(STAMP) $@ $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_VARS)

$(STAMP_DIR)/floorplan.stamp: FORCE $(FLOW_NETLIST) $(FLOW_VIEWS) $(PIN_SOURCE_DEF)
	$(STAMP) $@ $(FLOW_NETLIST) $(FLOW_VIEWS) $(FLOW_SETTINGS) $(FLOW_SDC) $(GUARDS) \
	    flow/floorplan.tcl flow/procs.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_SOURCE_DEF)

# A configuration that takes the block's pins has the block's floorplan made first; where it
# stands already, its stamps leave it as it is.
ifneq ($(PIN_SOURCE_DEF),)
$(PIN_SOURCE_DEF): FORCE
	$(MAKE) --no-print-directory DESIGN=ratnagiri_csr floorplan
endif

$(STAMP_DIR)/place.stamp: FORCE $(FLOORPLAN_DB)
	$(STAMP) $@ $(FLOORPLAN_DB) $(FLOW_VIEWS) $(FLOW_SETTINGS) $(FLOW_SDC) $(GUARDS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl

$(STAMP_DIR)/equiv.stamp: FORCE $(FLOW_NETLIST)
	$(STAMP) $@ $(FLOW_NETLIST) $(FLOW_RTL) $(SYNTH_VARS) tools/equiv.sh tools/tools.mk

FORCE:

# Synthesis also writes its inner stages, which guide the equivalence checker.
$(FLOW_NETLIST): $(STAMP_DIR)/synth.stamp
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call logged,RTL_DIR=$(SYNTH_RTL_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(@D) $(RTL_CONFIG),$(@D)/synth.log)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Run-time SRAM views: antenna gate areas on the inputs in the LEF. In the Liberty, the
# address and mask buses (addr0, addr1, wmask0) ask 0.04 ns of slew, which no cell of the
# kit drives; the copy gives them 0.5 ns, the view's own default_max_transition on its other
# inputs, so the repair holds those pins, and only those, to 0.5 ns. Sign-off reads this
# copy too. The recipe fails unless it changed exactly those three limits.
$(SRAM_LEFS): $(FLOW_DIR)/views/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(SRAM_LIBS): $(FLOW_DIR)/views/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	grep -q 'default_max_transition *: *0.5 *;' $<
	test "$$(grep -c 'max_transition *: *0.04 *;' $<)" -eq 3
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 3

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(STAMP_DIR)/floorplan.stamp
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/floorplan.tcl,$(@D)/floorplan.log)

# Trial clock tree on the floorplan, judged against the floorplan's insertion-delay budget.
# One table of sink arrivals is written for each mode and corner (MODE.CORNER.tsv).
TRIAL_CTS_DIR := $(FLOW_DIR)/trial_cts
TRIAL_CTS_TABLES := $(foreach mode,func_a func_b,$(foreach corner,slow typical fast,$(TRIAL_CTS_DIR)/$(mode).$(corner).tsv))
# Insertion-delay gates of the trial and the built tree, for both configurations: the 3.5 ns
# limit less the most that the routed tree has grown over each, under either extraction
# (0.252 ns over the derivative's trial and 0.138 ns over its built tree, run record r21;
# specification, section Clock distribution).
CLOCK_LATENCY_BUDGET ?= 3.24
CTS_LATENCY_BUDGET ?= 3.36
# Slew limits of the trial tree, for both configurations: 120 ps at the clock pins at typical
# and 0.4 ns of transition on the clock nets at ss, with margin for the routed wires under
# sign-off's 150 ps and the SDC's 0.5 ns on clock paths (specification, section Clock
# distribution).
TRIAL_PIN_SLEW ?= 0.120
# Rise/fall difference from the clock pin to any sink, and to res_clk's own pin: 0.1 ns of the
# 0.167 ns between mode A's half period and the shortest pulse allowed (specification, section
# Pulse width); a speed grade sets its own.
RISE_FALL_BUDGET ?= 0.1
TRIAL_TRANSITION ?= 0.40
# The built tree's slews, on placement estimates, where a configuration judges them ('none'
# reports them only); the routed tree is always held to sign-off's and the SDC's limits.
CTS_PIN_SLEW ?= 0.150
CTS_TRANSITION ?= 0.5
OPENROAD ?= openroad

.PHONY: trial-cts-test

trial-cts: $(TRIAL_CTS_TABLES) $(TRIAL_CTS_DIR)/clock_tree.png
	$(PYTHON) scripts/clock_latency.py --budget $(CLOCK_LATENCY_BUDGET) --skew 0.6 --port-offset 0.5 --rise-fall $(RISE_FALL_BUDGET) \
	    --pin-slew $(TRIAL_PIN_SLEW) --transition $(TRIAL_TRANSITION) \
	    --report $(TRIAL_CTS_DIR)/clock_latency.rpt $(TRIAL_CTS_TABLES)

$(TRIAL_CTS_DB): $(FLOORPLAN_DB) $(FLOW_SETTINGS) flow/trial_cts.tcl flow/clock_trunk.tcl flow/report_clocks.tcl $(TRUNK_SETTINGS)
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/trial_cts.tcl,$(@D)/trial_cts.log)
	for mode in func_a func_b; do \
	    $(call logged,STAGE_DB=$@ MODE=$$mode $(LAYOUT) flow/report_clocks.tcl,$(@D)/$$mode.log); \
	done

$(TRIAL_CTS_DIR)/%.tsv: $(TRIAL_CTS_DB) flow/clock_latency.tcl
	$(call logged,STAGE_DB=$< MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) TABLE=$@ $(LAYOUT) flow/clock_latency.tcl,$(TRIAL_CTS_DIR)/$*.log)

$(TRIAL_CTS_DIR)/clock_tree.png: $(TRIAL_CTS_DB) flow/clock_picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TRIAL_CTS_DIR)/$(DESIGN_TOP).def PICTURE=$@ $(OPENROAD) -exit -no_init flow/clock_picture.tcl,$(TRIAL_CTS_DIR)/picture.log)
	test -s $@

# The judge must fail a tree held to a budget that no tree meets, clock pins held to a slew
# that no tree meets, clock nets held to a transition that none meets, a missing table, a set
# without a typical table, and a table with a sink whose falling edge was not found, one
# without slews and one without res_clk's row. Each broken table stands in for the slow one.
TRIAL_OTHER_TABLES := $(filter-out $(TRIAL_CTS_DIR)/func_a.slow.tsv,$(TRIAL_CTS_TABLES))
judge_fails = $(PYTHON) scripts/clock_latency.py --budget $(CLOCK_LATENCY_BUDGET) $(1) > $(TRIAL_CTS_DIR)/judge_test.log 2>&1; \
    status=$$?; cat $(TRIAL_CTS_DIR)/judge_test.log; test $$status -eq $(2) && grep -q '$(3)' $(TRIAL_CTS_DIR)/judge_test.log

trial-cts-test: $(TRIAL_CTS_TABLES)
	$(call judge_fails,$(TRIAL_CTS_TABLES) --budget 1.0,1,OVER. budget 1.000)
	$(call judge_fails,$(TRIAL_CTS_TABLES) --pin-slew 0.010,1,clock-pin slew .* (OVER. limit 10.0))
	$(call judge_fails,$(TRIAL_CTS_TABLES) --transition 0.010,1,largest transition .* (OVER. limit 0.010))
	$(call judge_fails,$(TRIAL_CTS_DIR)/missing.tsv $(TRIAL_OTHER_TABLES),2,missing.tsv: no such table)
	$(call judge_fails,$(filter-out %.typical.tsv,$(TRIAL_CTS_TABLES)),2,no table of the typical corner)
	sed '2s/[^\t]*\t\([^\t]*\)$$/-\t\1/' $(TRIAL_CTS_DIR)/func_a.slow.tsv > $(TRIAL_CTS_DIR)/no_fall.tsv
	$(call judge_fails,$(TRIAL_CTS_DIR)/no_fall.tsv $(TRIAL_OTHER_TABLES),2,lacks an edge)
	sed 's/\t[^\t]*$$//' $(TRIAL_CTS_DIR)/func_a.slow.tsv > $(TRIAL_CTS_DIR)/no_slew.tsv
	$(call judge_fails,$(TRIAL_CTS_DIR)/no_slew.tsv $(TRIAL_OTHER_TABLES),2,expected 10 fields)
	sed '/^forwarded/d' $(TRIAL_CTS_DIR)/func_a.slow.tsv > $(TRIAL_CTS_DIR)/no_res_clk.tsv
	$(call judge_fails,$(TRIAL_CTS_DIR)/no_res_clk.tsv $(TRIAL_OTHER_TABLES),2,rows for the forwarded clock)

# The placement stage fails on an illegal macro, an unconnected supply, an SDC query that
# finds nothing or an unconstrained endpoint in any mode (scripts/layout_guards.tcl).
$(PLACE_DB) $(PLACE_DEF) &: $(STAMP_DIR)/place.stamp
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/place.tcl,$(@D)/place.log)
	grep '^guard: ' $(@D)/place.log

place-timing: $(PLACE_DB) flow/report_timing.tcl
	for mode in func_a func_b; do \
	    $(call logged,STAGE_DB=$(PLACE_DB) MODE=$$mode $(LAYOUT) flow/report_timing.tcl,$(FLOW_DIR)/place/$$mode.log); \
	    tail -n 1 $(FLOW_DIR)/place/$$mode.log; \
	done

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS)

# The check must reject a placement with one cell moved into the keep-out, one with a
# lockup latch bypassed so that a chain changes clock tree without it, one with a spare
# mux2 taken out of its cluster and one with a spare cluster moved out of reach.
check-floorplan-test: $(PLACE_DB)
	mkdir -p $(FLOW_DIR)/check
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS) --plant-keepout-cell $(FLOW_DIR)/check/keepout_cell.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/check/keepout_cell.def --settings flow/settings.tcl --channels $(NUM_CHANNELS) > $(FLOW_DIR)/check/keepout_cell.log; \
	    status=$$?; cat $(FLOW_DIR)/check/keepout_cell.log; \
	    test $$status -eq 1 && grep -q 'lies in the keep-out' $(FLOW_DIR)/check/keepout_cell.log
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS) --plant-lockup-bypass $(FLOW_DIR)/check/lockup_bypass.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/check/lockup_bypass.def --settings flow/settings.tcl --channels $(NUM_CHANNELS) > $(FLOW_DIR)/check/lockup_bypass.log; \
	    status=$$?; cat $(FLOW_DIR)/check/lockup_bypass.log; \
	    test $$status -eq 1 && grep -q 'with no lockup latch' $(FLOW_DIR)/check/lockup_bypass.log
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS) --plant-spare-missing $(FLOW_DIR)/check/spare_missing.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/check/spare_missing.def --settings flow/settings.tcl --channels $(NUM_CHANNELS) > $(FLOW_DIR)/check/spare_missing.log; \
	    status=$$?; cat $(FLOW_DIR)/check/spare_missing.log; \
	    test $$status -eq 1 && grep -q 'mux2, planned' $(FLOW_DIR)/check/spare_missing.log
	$(PYTHON) scripts/check_floorplan.py $(PLACE_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS) --plant-spare-far $(FLOW_DIR)/check/spare_far.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/check/spare_far.def --settings flow/settings.tcl --channels $(NUM_CHANNELS) > $(FLOW_DIR)/check/spare_far.log; \
	    status=$$?; cat $(FLOW_DIR)/check/spare_far.log; \
	    test $$status -eq 1 && grep -q 'from every spare cluster' $(FLOW_DIR)/check/spare_far.log

# Equivalence of the synthesized netlist and the RTL; only a proof passes.
$(EQUIV_PASS): $(STAMP_DIR)/equiv.stamp
	mkdir -p $(@D)
	rm -f $@
	$(call logged,$(EQUIV) $(FLOW_NETLIST) $(@D) $(RTL_CONFIG),$(@D)/equiv.log)
	tail -n 1 $(@D)/equiv.log
	touch $@

# Equivalence of the placed netlist and the RTL. Scan chains, port and repair buffers and
# the placer's rebuilt logic are all in it, and the synthesis stages still guide the search.
EQUIV_PLACED_DIR ?= $(FLOW_DIR)/equiv_placed
PLACED_NETLIST := $(EQUIV_PLACED_DIR)/$(DESIGN_TOP).v
EQUIV_PLACED_PASS := $(EQUIV_PLACED_DIR)/passed
SYNTH_STAGES := $(FLOW_DIR)/synth/stages

.PHONY: equiv-placed equiv-test
equiv-placed: $(EQUIV_PLACED_PASS)

$(PLACED_NETLIST): $(PLACE_DB) flow/netlist.tcl
	mkdir -p $(@D)
	$(call logged,STAGE_DB=$(PLACE_DB) NETLIST=$@ $(LAYOUT) flow/netlist.tcl,$(@D)/netlist.log)
	test -s $@

$(STAMP_DIR)/equiv_placed.stamp: FORCE $(PLACED_NETLIST)
	$(STAMP) $@ $(PLACED_NETLIST) $(FLOW_RTL) $(SYNTH_VARS) tools/equiv.sh tools/tools.mk

$(EQUIV_PLACED_PASS): $(STAMP_DIR)/equiv_placed.stamp
	rm -f $@
	$(call logged,$(EQUIV) --placed $(SYNTH_STAGES) $(PLACED_NETLIST) $(@D)/proof $(RTL_CONFIG),$(@D)/equiv.log)
	tail -n 1 $(@D)/equiv.log
	touch $@

# The checker must not pass a copy of the placed netlist in which one gate in front of a
# rotator's accumulator computes another function. The good netlist passes first, so the
# one changed cell is all that differs.
EQUIV_FAULT_REGISTER ?= g_rot[0].u_rot.acc_i[16]
EQUIV_TEST_DIR := $(EQUIV_PLACED_DIR)/test

equiv-test: $(EQUIV_PLACED_PASS)
	mkdir -p $(EQUIV_TEST_DIR)
	$(PYTHON) scripts/netlist_fault.py $(PLACED_NETLIST) $(EQUIV_TEST_DIR)/fault.v --register '$(EQUIV_FAULT_REGISTER)'
	$(EQUIV) --placed $(SYNTH_STAGES) $(EQUIV_TEST_DIR)/fault.v $(EQUIV_TEST_DIR)/proof $(RTL_CONFIG) \
	    > $(EQUIV_TEST_DIR)/equiv.log 2>&1; \
	    status=$$?; echo "faulty netlist: exit $$status"; tail -n 1 $(EQUIV_TEST_DIR)/equiv.log; \
	    test $$status -ne 0

# The floorplan stage must stop when a planned SRAM is missing from the netlist and when an
# SRAM has no slot in the plan. Each case floorplans a copy of the netlist with one SRAM
# taken out or renamed.
MACRO_TEST_DIR := $(FLOW_DIR)/macro_test
MACRO_TEST_SRAM ?= u_dechirp.g_buf[2].u_buf.u_macro

macro_case = FLOW_BUILD_DIR=$(MACRO_TEST_DIR)/$(1) $(LAYOUT) flow/floorplan.tcl > $(MACRO_TEST_DIR)/$(1)/floorplan.log 2>&1; \
	    status=$$?; echo "$(1): exit $$status"; grep -m 1 'floorplan: .*SRAM\|no slot' $(MACRO_TEST_DIR)/$(1)/floorplan.log; \
	    test $$status -ne 0 && grep -q '$(2)' $(MACRO_TEST_DIR)/$(1)/floorplan.log

.PHONY: floorplan-test
floorplan-test: $(FLOW_NETLIST) $(FLOW_VIEWS)
	rm -rf $(MACRO_TEST_DIR)
	for case in sram_missing sram_unplanned; do \
	    mkdir -p $(MACRO_TEST_DIR)/$$case/synth && cp -r $(FLOW_DIR)/views $(MACRO_TEST_DIR)/$$case/ || exit 1; \
	done
	$(PYTHON) scripts/plant_sram_fault.py $(FLOW_NETLIST) $(MACRO_TEST_DIR)/sram_missing/synth/$(DESIGN_TOP).v \
	    --instance '$(MACRO_TEST_SRAM)' --drop
	$(PYTHON) scripts/plant_sram_fault.py $(FLOW_NETLIST) $(MACRO_TEST_DIR)/sram_unplanned/synth/$(DESIGN_TOP).v \
	    --instance '$(MACRO_TEST_SRAM)' --rename u_dechirp.g_spare.u_macro
	$(call macro_case,sram_missing,holds 0 SRAMs)
	$(call macro_case,sram_unplanned,u_dechirp.g_spare.u_macro has no slot in MACRO_PLAN)

# Guard tests: the placement stage must stop on each planted fault with its own message.
# Cases: a misspelt pin in the shift SDC, the result data's output delays taken out of
# func_b, one SRAM moved onto another, and a cell's power pin on a net of its own.
GUARD_DIR := $(FLOW_DIR)/guards
GUARD_CASES := sdc_miss unconstrained macro_overlap supply_open

guard_case = SDC_DIR=$(GUARD_DIR)/$(1)/sdc FLOW_BUILD_DIR=$(GUARD_DIR)/$(1) $(LAYOUT) flow/place.tcl \
	    > $(GUARD_DIR)/$(1)/place.log 2>&1; status=$$?; \
	    echo "$(1): exit $$status"; grep '^guard: ' $(GUARD_DIR)/$(1)/place.log; \
	    test $$status -ne 0 && grep -q '$(2)' $(GUARD_DIR)/$(1)/place.log

guards-test: $(FLOORPLAN_DB) $(FLOW_VIEWS)
	rm -rf $(GUARD_DIR)
	for case in $(GUARD_CASES); do \
	    mkdir -p $(GUARD_DIR)/$$case/floorplan $(GUARD_DIR)/$$case/sdc && \
	    cp -r $(FLOW_DIR)/views $(GUARD_DIR)/$$case/ && \
	    cp constraints/*.sdc $(GUARD_DIR)/$$case/sdc/ || exit 1; \
	done
	sed -i 's/u_gate_reg\.u_cell/u_gate_rg.u_cell/' $(GUARD_DIR)/sdc_miss/sdc/shift.sdc
	sed -i '/set_output_delay.*res_data/d' $(GUARD_DIR)/unconstrained/sdc/func_b.sdc
	cp $(FLOORPLAN_DB) $(GUARD_DIR)/sdc_miss/floorplan/
	cp $(FLOORPLAN_DB) $(GUARD_DIR)/unconstrained/floorplan/
	for fault in macro_overlap supply_open; do \
	    FAULT=$$fault FAULT_IN=$(FLOORPLAN_DB) FAULT_OUT=$(GUARD_DIR)/$$fault/floorplan/$(DESIGN_TOP).odb \
	        $(LAYOUT) scripts/plant_fault.tcl > $(GUARD_DIR)/$$fault/plant.log 2>&1 || { tail -n 30 $(GUARD_DIR)/$$fault/plant.log; exit 1; }; \
	    grep '^fault: ' $(GUARD_DIR)/$$fault/plant.log; \
	done
	$(call guard_case,sdc_miss,shift: get_pins u_clk_ctrl.u_gate_rg.u_cell/GCLK matches nothing)
	$(call guard_case,unconstrained,func_b: res_data\[0\] .There are)
	$(call guard_case,macro_overlap,overlaps macro)
	$(call guard_case,supply_open,/VPWR is on VPWR_island)
	grep -q 'the grid of VPWR is not connected' $(GUARD_DIR)/supply_open/place.log

# One short run of the top-level testbench against the RTL in the simulator, with the
# kit's cell models and the SRAM model
BENCH_TEST ?= regs
BENCH_SEED ?= 1
BENCH_DIR := $(FLOW_DIR)/bench
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),$(SRAM_KIT)/verilog/$(sram).v)

bench-sim:
	mkdir -p $(BENCH_DIR)
	$(call logged,$(SIMULATE) ratnagiri_csr_tb $(BENCH_SEED) '$(call sim_defines,FUNCTIONAL UNIT_DELAY=)' $(KIT_MODELS) $(FLOW_RTL) \
	    tb/ratnagiri_csr_tb.sv +test=$(BENCH_TEST),$(BENCH_DIR)/$(BENCH_TEST).log)
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$(BENCH_TEST).log
	grep -q '^BENCH PASS' $(BENCH_DIR)/$(BENCH_TEST).log

# The flow as CI runs it from a clean checkout
flow-ci: synth floorplan floorplan-test place check-floorplan check-floorplan-test equiv equiv-placed

# Clock tree, routing, fill and GDS. Each stage writes a database and a DEF of its own.
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
# ECO rounds on the routed database, each on the extraction of the one before
ECO_ROUNDS := eco1 eco2
ECO_DB := $(FLOW_DIR)/$(lastword $(ECO_ROUNDS))/$(DESIGN_TOP).odb
EXTRACT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FINISH_DIR := $(FLOW_DIR)/finish
CTS_DB := $(CTS_DIR)/$(DESIGN_TOP).odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN_TOP).odb
FINISH_DB := $(FINISH_DIR)/$(DESIGN_TOP).odb
FINISH_DEF := $(FINISH_DIR)/$(DESIGN_TOP).def
FINAL_GDS := $(FINISH_DIR)/$(DESIGN_TOP).gds
CTS_TABLES := $(foreach mode,func_a func_b,$(foreach corner,slow typical fast,$(CTS_DIR)/$(mode).$(corner).tsv))
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_CELLS_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

.PHONY: cts cts-latency route eco finish gds

cts: $(CTS_DB) cts-latency
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINISH_DB)
gds: $(FINAL_GDS)

$(STAMP_DIR)/cts.stamp: FORCE $(PLACE_DB)
	$(STAMP) $@ $(PLACE_DB) $(FLOW_VIEWS) $(FLOW_SETTINGS) $(FLOW_SDC) flow/scenes.tcl flow/cts.tcl flow/clock_trunk.tcl flow/balance_taps.tcl $(TRUNK_SETTINGS)

$(STAMP_DIR)/route.stamp: FORCE $(CTS_DB)
	$(STAMP) $@ $(CTS_DB) $(FLOW_VIEWS) $(FLOW_SETTINGS) $(FLOW_SDC) flow/scenes.tcl flow/route.tcl

$(STAMP_DIR)/finish.stamp: FORCE $(ECO_DB)
	$(STAMP) $@ $(ECO_DB) $(FLOW_VIEWS) $(FLOW_SETTINGS) flow/finish.tcl

$(CTS_DB) $(CTS_DIR)/$(DESIGN_TOP).def &: $(STAMP_DIR)/cts.stamp
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/cts.tcl,$(@D)/cts.log)
	grep '^cts: ' $(@D)/cts.log

# Insertion delay, skew and port registers of the built tree, against its own gate
$(CTS_DIR)/%.tsv: $(CTS_DB) flow/clock_latency.tcl
	$(call logged,STAGE_DB=$< MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) TABLE=$@ $(LAYOUT) flow/clock_latency.tcl,$(CTS_DIR)/$*.log)

cts-latency: $(CTS_TABLES)
	$(PYTHON) scripts/clock_latency.py --budget $(CTS_LATENCY_BUDGET) --skew 0.6 --port-offset 0.5 --rise-fall $(RISE_FALL_BUDGET) \
	    --pin-slew $(CTS_PIN_SLEW) --transition $(CTS_TRANSITION) \
	    --report $(CTS_DIR)/clock_latency.rpt $(CTS_TABLES)

# Global routing stops on overflow, and the router's leftover violations are counted in the log.
$(ROUTE_DB) $(ROUTE_DIR)/$(DESIGN_TOP).def &: $(STAMP_DIR)/route.stamp
	mkdir -p $(@D)
	$(call logged,$(LAYOUT) flow/route.tcl,$(@D)/route.log)
	grep -E '^(global|repaired|routed|route): ' $(@D)/route.log

# Sign-off's extraction of a routed stage, one corner a session
$(FLOW_DIR)/%.spef: flow/extract.tcl
	$(call logged,DEF=$(@D)/$(DESIGN_TOP).def CORNER=$(notdir $*) SPEF=$@ $(OPENROAD) -no_splash -no_init -exit flow/extract.tcl,$(@D)/extract_$(notdir $*).log)

$(foreach corner,$(EXTRACT_CORNERS),$(ROUTE_DIR)/$(corner).spef): $(ROUTE_DB)

# An ECO round: $(1) the stage it reads, $(2) the round
define eco_round
$(foreach corner,$(EXTRACT_CORNERS),$(FLOW_DIR)/$(2)/$(corner).spef): $(FLOW_DIR)/$(2)/$(DESIGN_TOP).odb

$(STAMP_DIR)/$(2).stamp: FORCE $(FLOW_DIR)/$(1)/$(DESIGN_TOP).odb $(foreach corner,$(EXTRACT_CORNERS),$(FLOW_DIR)/$(1)/$(corner).spef)
	$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(FLOW_VIEWS) $$(FLOW_SETTINGS) $$(FLOW_SDC) flow/scenes.tcl flow/balance_taps.tcl flow/eco.tcl

$(FLOW_DIR)/$(2)/$(DESIGN_TOP).odb $(FLOW_DIR)/$(2)/$(DESIGN_TOP).def &: $(STAMP_DIR)/$(2).stamp
	mkdir -p $$(@D)
	$$(call logged,ECO_FROM=$(1) ECO_TO=$(2) $$(LAYOUT) flow/eco.tcl,$$(@D)/eco.log)
	grep -E '^(balance taps|$(2)): ' $$(@D)/eco.log
endef
$(eval $(call eco_round,route,eco1))
$(eval $(call eco_round,eco1,eco2))

# A revision made by a metal-only ECO has its own finish (eco/eco.mk).
ifndef ECO_REVISION
$(FINISH_DB) $(FINISH_DEF) $(FINISH_DIR)/$(DESIGN_TOP).v &: $(STAMP_DIR)/finish.stamp
	mkdir -p $(@D)
	$(call logged,FINISH_FROM=$(lastword $(ECO_ROUNDS)) $(LAYOUT) flow/finish.tcl,$(@D)/finish.log)
	grep '^finish: ' $(@D)/finish.log
endif

# The finish stage must fail on a router check violation: it runs on a copy of the last ECO
# round's database with a met4 obstruction planted 0.1 um beside a grid strap.
FINISH_TEST_DIR := $(FLOW_DIR)/finish_test
.PHONY: finish-test
finish-test: $(ECO_DB)
	rm -rf $(FINISH_TEST_DIR)
	mkdir -p $(FINISH_TEST_DIR)/$(lastword $(ECO_ROUNDS))
	cp -r $(FLOW_DIR)/views $(FINISH_TEST_DIR)/
	FAULT=grid_spacing FAULT_IN=$(ECO_DB) FAULT_OUT=$(FINISH_TEST_DIR)/$(lastword $(ECO_ROUNDS))/$(DESIGN_TOP).odb \
	    $(LAYOUT) scripts/plant_fault.tcl > $(FINISH_TEST_DIR)/plant.log 2>&1 || { tail -n 30 $(FINISH_TEST_DIR)/plant.log; exit 1; }
	grep '^fault: ' $(FINISH_TEST_DIR)/plant.log
	FLOW_BUILD_DIR=$(FINISH_TEST_DIR) FINISH_FROM=$(lastword $(ECO_ROUNDS)) $(LAYOUT) flow/finish.tcl > $(FINISH_TEST_DIR)/finish.log 2>&1; \
	    status=$$?; echo "finish on the planted fault: exit $$status"; grep '^finish: ' $(FINISH_TEST_DIR)/finish.log; \
	    test $$status -ne 0 && grep -q 'finish: [1-9][0-9]* router check violations, listed' $(FINISH_TEST_DIR)/finish.log

$(FINAL_GDS): $(FINISH_DEF) flow/gds.py $(SRAM_LEFS)
	$(call logged,$(KLAYOUT_PYTHON) flow/gds.py $< $@ --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	    --cells $(KIT_CELLS_GDS) $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds),$(FINISH_DIR)/gds.log)
	grep '^gds: wrote' $(FINISH_DIR)/gds.log

# The routed tree measured on extracted wires and held to the specification's limits: 3.5 ns
# of insertion delay, 0.6 ns of skew, and the plan's 0.1 ns rise/fall at the sinks and at
# res_clk's pin. Its slews are reported
# only, since sign-off's clock and electrical checks judge them on the same layout. This
# timer reads them higher than sign-off does (160.1 against at most 138.4 ps on the block's
# SRAM clock pins, r20), so the trial and built trees' limits err on the safe side. routed-latency takes
# the whole sign-off run's parasitics, so it follows that run. routed-latency-layout takes
# the layout tool's own extraction of the same layout, with the same rules and via
# resistances, as a second reading that the skew must also meet.
ROUTED_LATENCY_DIR := $(FLOW_DIR)/routed_latency
LAYOUT_RC_DIR := $(FINISH_DIR)/layout_rc
ROUTED_SPEF_signoff_slow := build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef
ROUTED_SPEF_signoff_typical := build/signoff/$(DESIGN)/parasitics/tt_025C_1v80.spef
ROUTED_SPEF_signoff_fast := build/signoff/$(DESIGN)/parasitics/ff_n40C_1v95.spef
ROUTED_SPEF_layout_slow := $(LAYOUT_RC_DIR)/ss_100C_1v60.spef
ROUTED_SPEF_layout_typical := $(LAYOUT_RC_DIR)/tt_025C_1v80.spef
ROUTED_SPEF_layout_fast := $(LAYOUT_RC_DIR)/ff_n40C_1v95.spef
routed_tables = $(foreach mode,func_a func_b,$(foreach corner,slow typical fast,$(ROUTED_LATENCY_DIR)/$(1)/$(mode).$(corner).tsv))

.PHONY: routed-latency routed-latency-layout

$(LAYOUT_RC_DIR)/%.spef: $(FINISH_DEF) flow/extract.tcl
	mkdir -p $(@D)
	$(call logged,DEF=$(FINISH_DEF) CORNER=$* SPEF=$@ $(LAYOUT) flow/extract.tcl,$(@D)/$*.log)

# One table: $(1) the extraction (signoff or layout)
define routed_table
$(ROUTED_LATENCY_DIR)/$(1)/%.tsv: $(FINISH_DB) $(ROUTED_SPEF_$(1)_slow) $(ROUTED_SPEF_$(1)_typical) $(ROUTED_SPEF_$(1)_fast) flow/clock_latency.tcl
	mkdir -p $$(@D)
	$$(call logged,STAGE_DB=$(FINISH_DB) MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) TABLE=$$@ \
	    SPEF=$$(ROUTED_SPEF_$(1)_$$(subst .,,$$(suffix $$*))) $$(LAYOUT) flow/clock_latency.tcl,$$(@D)/$$*.log)
endef
$(eval $(call routed_table,signoff))
$(eval $(call routed_table,layout))

ROUTED_JUDGE = $(PYTHON) scripts/clock_latency.py --budget 3.5 --skew 0.6 --port-offset 0.5 --rise-fall $(RISE_FALL_BUDGET) \
    --pin-slew none --transition none

routed-latency: $(call routed_tables,signoff)
	$(ROUTED_JUDGE) --report $(ROUTED_LATENCY_DIR)/signoff.rpt $^

routed-latency-layout: $(call routed_tables,layout)
	$(ROUTED_JUDGE) --report $(ROUTED_LATENCY_DIR)/layout.rpt $^

# The routed judge must fail a set whose res_clk falls 0.2 ns later at its pin than in func_a's
# slow table, and miss nothing else. The planted copy stands in for that table.
ROUTED_TEST_DIR := $(ROUTED_LATENCY_DIR)/test
.PHONY: routed-latency-test
routed-latency-test: $(call routed_tables,signoff)
	mkdir -p $(ROUTED_TEST_DIR)
	awk -F '\t' -v OFS='\t' '$$1 == "forwarded" { $$8 = sprintf("%.4f", $$8 + 0.2); $$9 = sprintf("%.4f", $$9 + 0.2) } 1' \
	    $(ROUTED_LATENCY_DIR)/signoff/func_a.slow.tsv > $(ROUTED_TEST_DIR)/res_clk_late_fall.tsv
	! cmp -s $(ROUTED_LATENCY_DIR)/signoff/func_a.slow.tsv $(ROUTED_TEST_DIR)/res_clk_late_fall.tsv
	$(ROUTED_JUDGE) $(ROUTED_TEST_DIR)/res_clk_late_fall.tsv $(filter-out %/func_a.slow.tsv,$^) > $(ROUTED_TEST_DIR)/judge.log 2>&1; \
	    status=$$?; cat $(ROUTED_TEST_DIR)/judge.log; test $$status -eq 1 \
	    && grep -q '^  res_clk fall less rise +0\.[0-9]* ns at its pin (OVER, limit' $(ROUTED_TEST_DIR)/judge.log \
	    && grep -q '^FAIL: 1 limits missed' $(ROUTED_TEST_DIR)/judge.log
