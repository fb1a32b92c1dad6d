# Revision 2 of the block, a metal-only ECO on the block's finished layout (specification,
# section Revision 2 by metal-only ECO).
# Included last when DESIGN is ratnagiri_csr_r2, whose folders the Makefile names. The RTL,
# model and testbench changes are a patch, applied to a copy of the sources; synthesis reads
# that copy.
ECO_PATCH := eco/revision2.patch
ECO_SOURCES := rtl tb model tests sim design.json
ECO_BASE := $(ECO_BASE_DIR)/finish/ratnagiri_csr
ECO_DIR := $(FLOW_DIR)/eco
# The changed nets keep to met1 to met3, so that via3 and the masks above stay as the base's.
ECO_TOP_LAYER := met3
ECO_ENDPOINTS := u_regs.u_core.flags* u_regs.u_core.ctrl?0?* u_regs.u_host.reg_rdata?8?* u_regs.u_host.reg_rdata?9?*

.PHONY: eco-source eco-bench-test eco-tap-test mask-diff mask-diff-test eco-slack

# The patched copy. Its case files come from its own model, and its design description names
# its own files, since sign-off runs the testbench from the project's root.
ECO_COPY := $(ECO_SOURCE_DIR)/design.json
eco-source: $(ECO_COPY)

$(ECO_COPY): $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*')
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_SOURCES) $(ECO_SOURCE_DIR)/
	patch -d $(ECO_SOURCE_DIR) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE_DIR) && $(PYTHON) model/gen_cases.py > gen_cases.log
	sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SOURCE_DIR)/rtl/#' tests/faults/s3_old_history.patch \
	    > $(ECO_SOURCE_DIR)/tests/faults/s3_old_history.patch
	sed -i 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SOURCE_DIR)/\1/#' $@

$(STAMP_DIR)/synth.stamp: $(ECO_COPY)
function: $(ECO_COPY)

# The ECO: the netlist edit on the base's database, the changed nets routed alone with every
# other net held, and their wiring spliced back into the base's DEF. The base's layout is
# made by its own configuration first, so that a clean build completes; where it stands
# already, its stamps leave it as it is.
ECO_STAMP := $(STAMP_DIR)/eco.stamp
$(ECO_STAMP): FORCE $(FLOW_VIEWS)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory DESIGN=ratnagiri_csr finish gds
	test -s $(ECO_BASE).odb || { echo "eco: $(ECO_BASE).odb is missing after the block's layout"; exit 1; }
	$(STAMP) $@ $(ECO_BASE).odb $(ECO_BASE).def $(FLOW_VIEWS) $(FLOW_SETTINGS) eco/procs.tcl eco/revision2.tcl eco/route.tcl eco/finish.tcl scripts/eco_def.py

$(FINISH_DB) $(FINISH_DEF) $(FINISH_DIR)/$(DESIGN_TOP).v &: $(ECO_STAMP)
	mkdir -p $(ECO_DIR) $(FINISH_DIR)
	$(call logged,ECO_BASE_DB=$(ECO_BASE).odb ECO_DIR=$(ECO_DIR) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) eco/revision2.tcl,$(ECO_DIR)/edit.log)
	grep '^eco: [0-9]' $(ECO_DIR)/edit.log
	$(PYTHON) scripts/eco_def.py hold $(ECO_DIR)/edited.def --changed $(ECO_DIR)/changed_nets.txt \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --top-layer $(ECO_TOP_LAYER) --out $(ECO_DIR)/hold.def
	$(call logged,ECO_DIR=$(ECO_DIR) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) eco/route.tcl,$(ECO_DIR)/route.log)
	grep '^eco route: ' $(ECO_DIR)/route.log
	$(PYTHON) scripts/eco_def.py splice $(ECO_DIR)/edited.def --routed $(ECO_DIR)/routed.def \
	    --changed $(ECO_DIR)/changed_nets.txt --out $(ECO_DIR)/spliced.def
	$(call logged,ECO_DIR=$(ECO_DIR) $(LAYOUT) eco/finish.tcl,$(FINISH_DIR)/finish.log)
	grep '^finish: ' $(FINISH_DIR)/finish.log
	$(call logged,$(PYTHON) scripts/eco_def.py compare $(ECO_BASE).def $(FINISH_DEF) --changed $(ECO_DIR)/changed_nets.txt,$(ECO_DIR)/compare.log)
	cat $(ECO_DIR)/compare.log

# The patched testbench must fail on revision 1: its register test, on the base's RTL, must
# report the flags that a run start left set, the same-cycle rule broken and the old version.
ECO_REV1_DIR := build/r2/revision1

eco-bench-test: $(ECO_COPY)
	mkdir -p $(ECO_REV1_DIR)
	$(SIMULATE) ratnagiri_csr_tb 1 'FUNCTIONAL UNIT_DELAY=' $(KIT_MODELS) $(wildcard rtl/*.sv) \
	    $(ECO_SOURCE_DIR)/tb/ratnagiri_csr_tb.sv +test=regs > $(ECO_REV1_DIR)/regs.log 2>&1; \
	    grep -E '^BENCH (PASS|FAIL)|FLAGS after a run start|run start kept|CONFIG read' $(ECO_REV1_DIR)/regs.log; \
	    grep -q '^BENCH FAIL' $(ECO_REV1_DIR)/regs.log && \
	    grep -q 'FLAGS after a run start: address 06 read 0000000f, expected 00000000' $(ECO_REV1_DIR)/regs.log && \
	    grep -q 'run start kept ADC_OVR, a W1C of ADC_OVR at the same offset cleared it' $(ECO_REV1_DIR)/regs.log && \
	    grep -q 'CONFIG read 00000103' $(ECO_REV1_DIR)/regs.log

# The tap rule must refuse legs that their drivers can't carry, on the base's database
eco-tap-test:
	mkdir -p $(ECO_DIR)
	$(call logged,ECO_BASE_DB=$(ECO_BASE).odb $(LAYOUT) eco/tap_test.tcl,$(ECO_DIR)/tap_test.log)
	grep '^tap test: ' $(ECO_DIR)/tap_test.log

# Masks that change: the base's GDS against revision 2's, layer by layer. The check must also
# fail on a copy of revision 2 with one li1 shape added.
MASK_REPORT := $(FLOW_DIR)/masks.rst
mask-diff: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_BASE).gds $(FINAL_GDS) --report $(MASK_REPORT) --threads 4

mask-diff-test: $(FINAL_GDS)
	mkdir -p $(FLOW_DIR)/mask_test
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_BASE).gds $(FINAL_GDS) --plant-base-change $(FLOW_DIR)/mask_test/li1.gds
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_BASE).gds $(FLOW_DIR)/mask_test/li1.gds --report $(FLOW_DIR)/mask_test/masks.rst \
	    --threads 4 > $(FLOW_DIR)/mask_test/mask_diff.log 2>&1; \
	    status=$$?; tail -n 3 $(FLOW_DIR)/mask_test/mask_diff.log; \
	    test $$status -eq 1 && grep -q 'base layers differ: .*li1 67/20' $(FLOW_DIR)/mask_test/mask_diff.log

$(HANDOFF_DIR)/masks.rst: $(FINAL_GDS) $(HANDOFF_STAMP)
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(ECO_BASE).gds $(FINAL_GDS) --report $@ --threads 4

# Slack at the changed paths' endpoints before and after, on each layout's sign-off parasitics
ECO_SLACK_DIR := $(FLOW_DIR)/eco_slack
ECO_SLACK_CASES := $(foreach mode,func_a func_b,$(foreach corner,slow fast,$(mode).$(corner)))
ECO_SPEF_slow := ss_100C_1v60
ECO_SPEF_fast := ff_n40C_1v95

# The base's sign-off parasitics come from the block's whole sign-off run. Where a build has
# made the revision alone, sign-off's extraction of the base runs by itself into that run's
# folder, which holds no run yet.
ECO_BASE_SPEF_DIR := build/signoff/ratnagiri_csr/parasitics

$(ECO_BASE_SPEF_DIR)/%.spef:
	$(SIGNOFF) run signoff/ratnagiri_csr.toml --only parasitics -j 4
	test -s $@

$(ECO_SLACK_DIR)/base.%.tsv: eco/slack.tcl $(foreach corner,$(ECO_SPEF_slow) $(ECO_SPEF_fast),$(ECO_BASE_SPEF_DIR)/$(corner).spef)
	mkdir -p $(@D)
	$(call logged,STAGE_DB=$(ECO_BASE).odb SPEF=$(ECO_BASE_SPEF_DIR)/$(ECO_SPEF_$(call case_corner,$*)).spef \
	    MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) ENDPOINTS='$(ECO_ENDPOINTS)' TABLE=$@ $(LAYOUT) eco/slack.tcl,$(@D)/base.$*.log)

$(ECO_SLACK_DIR)/eco.%.tsv: eco/slack.tcl $(FINISH_DB)
	mkdir -p $(@D)
	$(call logged,STAGE_DB=$(FINISH_DB) SPEF=$(SIGNOFF_RUN)/parasitics/$(ECO_SPEF_$(call case_corner,$*)).spef \
	    MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) ENDPOINTS='$(ECO_ENDPOINTS)' TABLE=$@ $(LAYOUT) eco/slack.tcl,$(@D)/eco.$*.log)

eco-slack: $(foreach case,$(ECO_SLACK_CASES),$(ECO_SLACK_DIR)/base.$(case).tsv $(ECO_SLACK_DIR)/eco.$(case).tsv)
	$(PYTHON) eco/slack_report.py --dir $(ECO_SLACK_DIR) --report $(ECO_SLACK_DIR)/slack.rst $(ECO_SLACK_CASES)
