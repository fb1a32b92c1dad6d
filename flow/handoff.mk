# Hand-off views for chip integration, and the whole sign-off run with the project's own checks
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 4
SIGNOFF_RUN := build/signoff/$(DESIGN)

# Modes as sign-off times them, so that a mode joins the hand-off once it is in the configuration
HANDOFF_MODES := $(shell $(PYTHON) scripts/handoff_manifest.py modes $(CONFIG))
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

# Timing models of every mode. Each clock listed for a mode must check inputs in its model.
# In both test modes scan_clk clocks every port that has a delay.
HANDOFF_MODEL_MODES := $(HANDOFF_MODES)
MODEL_CLOCKS_func_a := clk_a reg_clk
MODEL_CLOCKS_func_b := clk_b reg_clk
MODEL_CLOCKS_shift := scan_clk
MODEL_CLOCKS_capture := scan_clk
HANDOFF_MODEL_CASES := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef)
HANDOFF_VIEWS := $(foreach suffix,odb def gds lef v,$(HANDOFF_DIR)/$(DESIGN).$(suffix)) $(HANDOFF_SPEFS) \
    $(foreach case,$(HANDOFF_MODEL_CASES),$(HANDOFF_DIR)/lib/$(DESIGN).$(case).lib) \
    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/sdc/$(case).sdc) \
    $(foreach case,$(HANDOFF_CASES),$(foreach check,setup hold,$(HANDOFF_DIR)/timing/$(subst .,/,$(case))/$(check).rpt)) \
    $(foreach corner,$(SWITCH_CORNERS),$(HANDOFF_DIR)/switch/$(corner).log) \
    $(HANDOFF_DIR)/port_slacks.rpt $(HANDOFF_DIR)/port_hold.rpt $(HANDOFF_DIR)/model_arcs.rpt $(HANDOFF_EXTRA)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.rst

# The final layout is taken as it stands: the stamp reads its files without naming them to
# make, so the layout stages are never redone here, and a missing file stops the build.
HANDOFF_STAMP := $(HANDOFF_DIR)/stamps/layout.stamp
HANDOFF_INPUTS := $(HANDOFF_STAMP) $(FLOW_VIEWS) $(FLOW_SETTINGS) flow/handoff.tcl

$(HANDOFF_STAMP): FORCE
	$(STAMP) $@ $(FINISH_DB) $(FINISH_DEF) $(FINISH_DIR)/$(DESIGN_TOP).v $(FINAL_GDS)

# The sign-off run must have read this DEF and GDS, and the SDC of every mode, byte for byte.
# Dates can't tell this, since the finish stage may be run again and write the same files.
SIGNOFF_LAYOUT := $(HANDOFF_DIR)/stamps/signoff_layout.stamp
SIGNOFF_SDC := $(HANDOFF_DIR)/stamps/signoff_sdc.stamp

$(SIGNOFF_LAYOUT): FORCE
	$(PYTHON) scripts/handoff_manifest.py provenance --config $(CONFIG) --run $(SIGNOFF_RUN) --stamp $@ $(FINISH_DEF) $(FINAL_GDS)

$(SIGNOFF_SDC): FORCE
	$(PYTHON) scripts/handoff_manifest.py provenance --config $(CONFIG) --run $(SIGNOFF_RUN) --stamp $@ --modes

.PHONY: handoff signoff

handoff: $(HANDOFF_MANIFEST)
	test -n "$(HANDOFF_MODES)" || { echo "handoff: no mode in $(CONFIG)"; exit 1; }
	for view in $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST); do \
	    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	cat $(HANDOFF_MANIFEST)

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(SIGNOFF_LAYOUT) $(SIGNOFF_SDC) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py manifest --corners $(HANDOFF_CORNERS) --config $(CONFIG) --run $(SIGNOFF_RUN) \
	    --design $(DESIGN) --cell $(DESIGN_TOP) --dir $(HANDOFF_DIR) --out $@ $(HANDOFF_VIEWS)

# Layout views
$(HANDOFF_DIR)/$(DESIGN).odb: $(HANDOFF_STAMP)
	cp $(FINISH_DB) $@

$(HANDOFF_DIR)/$(DESIGN).def: $(HANDOFF_STAMP) $(SIGNOFF_LAYOUT)
	cp $(FINISH_DEF) $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_STAMP) $(SIGNOFF_LAYOUT)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_STAMP)
	cp $(FINISH_DIR)/$(DESIGN_TOP).v $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call logged,VIEW=abstract ABSTRACT=$@ HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/abstract.log)
	grep '^handoff: ' $(HANDOFF_DIR)/logs/abstract.log
	test -s $@

# The sign-off run's own parasitics, once their nets are found to match the layout's
$(HANDOFF_DIR)/$(DESIGN).%.spef: $(SIGNOFF_RUN)/parasitics/%.spef $(HANDOFF_INPUTS) $(SIGNOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call logged,VIEW=spef CORNER=$* SPEF=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/spef.$*.log)
	grep '^handoff: ' $(HANDOFF_DIR)/logs/spef.$*.log
	cp $< $@

# Timing reports of the sign-off run
$(HANDOFF_DIR)/timing/%.rpt: $(SIGNOFF_RUN)/timing/%.rpt $(SIGNOFF_LAYOUT) $(SIGNOFF_SDC)
	mkdir -p $(@D)
	cp $< $@

# The switch simulation of the routed netlist, which make switch-sim-routed runs. A log of
# another netlist, or one that did not pass, is not handed off.
$(HANDOFF_DIR)/switch/%.log: $(SWITCH_ROUTED_DIR)/%.log $(HANDOFF_DIR)/$(DESIGN).v
	cmp -s $(SWITCH_ROUTED_DIR)/netlist/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).v || { echo "handoff: $< is of another netlist than $(HANDOFF_DIR)/$(DESIGN).v"; exit 1; }
	grep '^SWITCH PASS ' $< || { echo "handoff: $< did not pass"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# Stand-alone SDC of each mode and corner, written in the session that takes the port slacks
# of the project's constraints; a second session takes them again with the hand-off SDC.
# Cases are MODE.CORNER.
case_mode = $(basename $(1))
case_corner = $(subst .,,$(suffix $(1)))
HANDOFF_SDC_SESSION = MODE=$(call case_mode,$*) CORNER=$(call case_corner,$*) \
    SPEF=$(HANDOFF_DIR)/$(DESIGN).$(call case_corner,$*).spef HANDOFF_THREADS=$(HANDOFF_THREADS)

$(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_DIR)/slacks/%.project.tsv: $(HANDOFF_SPEFS) $(HANDOFF_INPUTS) $(SIGNOFF_SDC) $(FLOW_SDC) \
    $(CONFIG) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/slacks $(HANDOFF_DIR)/logs
	sdc="$$($(PYTHON) scripts/handoff_manifest.py sdc $(CONFIG) $(call case_mode,$*))" && test -n "$$sdc" && \
	$(call logged,$(HANDOFF_SDC_SESSION) SDC_IN="$$sdc" SLACKS=$(HANDOFF_DIR)/slacks/$*.project.tsv \
	    SDC_OUT=$(HANDOFF_DIR)/sdc/$*.sdc $(LAYOUT) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc.$*.log)
	grep '^handoff: ' $(HANDOFF_DIR)/logs/sdc.$*.log

$(HANDOFF_DIR)/slacks/%.handoff.tsv: $(HANDOFF_DIR)/sdc/%.sdc
	$(call logged,$(HANDOFF_SDC_SESSION) SDC_IN=$< SLACKS=$@ $(LAYOUT) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/slacks.$*.log)

# Every port slack of the hand-off SDC within 1 ps of the project's
$(HANDOFF_DIR)/port_slacks.rpt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/slacks/$(case).project.tsv $(HANDOFF_DIR)/slacks/$(case).handoff.tsv) \
    scripts/compare_port_slacks.py
	$(PYTHON) scripts/compare_port_slacks.py --tables $(HANDOFF_DIR)/slacks --tolerance-ps 1 --report $@ $(HANDOFF_CASES)

# Worst hold slack of each port group, from the project constraints' port slacks
$(HANDOFF_DIR)/port_hold.rpt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/slacks/$(case).project.tsv) scripts/port_hold.py
	$(PYTHON) scripts/port_hold.py --tables $(HANDOFF_DIR)/slacks --report $@ $(HANDOFF_CASES)

# Timing models, one session for each mode and corner, from the hand-off SDC without
# set_driving_cell, because the model would count the port drivers into every arc.
$(HANDOFF_DIR)/lib/$(DESIGN).%.lib: $(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_SPEFS) $(HANDOFF_INPUTS)
	mkdir -p $(@D) $(HANDOFF_DIR)/model_sdc $(HANDOFF_DIR)/logs
	sed '/^ *set_driving_cell /d' $< > $(HANDOFF_DIR)/model_sdc/$*.sdc
	$(call logged,VIEW=model $(HANDOFF_SDC_SESSION) MODEL_SDC=$(HANDOFF_DIR)/model_sdc/$*.sdc MODEL=$@ HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/model.$*.log)
	grep -E '^(handoff: |worst slack)' $(HANDOFF_DIR)/logs/model.$*.log

# Each model read back alone, with its arcs counted by clock
$(HANDOFF_DIR)/arcs/%.txt: $(HANDOFF_DIR)/lib/$(DESIGN).%.lib flow/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(call logged,VIEW=arcs MODEL=$< ARCS=$@ MODEL_CLOCKS='$(MODEL_CLOCKS_$(call case_mode,$*))' HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_THREADS=1 $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/arcs.$*.log)

$(HANDOFF_DIR)/model_arcs.rpt: $(foreach case,$(HANDOFF_MODEL_CASES),$(HANDOFF_DIR)/arcs/$(case).txt)
	cat $^ > $@
	cat $@

# Every stage from the netlist to the GDS, then the whole sign-off run and the project's own
# checks. The checks all run, whatever fails first. A sign-off verdict of OPEN counts as passed
# here, because each of its failures is listed in tb/pending.
SIGNOFF_CHECK_DIR := $(HANDOFF_DIR)/signoff
SIGNOFF_CHECKS ?= check-floorplan check-floorplan-test finish-test cts-latency routed-latency routed-latency-layout \
    routed-latency-test switch-sim-routed scan-sim scan-sim-routed reset-check reset-check-routed

# Named through a variable, so that make -n only prints this recipe instead of running it
check_make = $(MAKE) --no-print-directory

# With DESIGN on the command line, sign-off of that configuration alone. The tree's stage is
# its database: the cts target also judges the latency, which is one of the checks.
ifeq ($(origin DESIGN),command line)
SIGNOFF_BUILD ?= synth floorplan place $(CTS_DB) route finish gds
signoff: $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_CHECK_DIR)
	passed=0; failed=0; failures=; \
	$(SIGNOFF) run $(CONFIG) -j 6 > $(SIGNOFF_CHECK_DIR)/signoff.log 2>&1; status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_CHECK_DIR)/signoff.log | tail -n 1); \
	echo "$${verdict:-signoff: no verdict, exit $$status}"; \
	case "$$status $$verdict" in \
	    "0 SIGNOFF PASS "* | "0 SIGNOFF OPEN "*) passed=$$((passed + 1)) ;; \
	    *) failed=$$((failed + 1)); failures=" signoff"; tail -n 40 $(SIGNOFF_CHECK_DIR)/signoff.log ;; \
	esac; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(check_make) $$check > $(SIGNOFF_CHECK_DIR)/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "$$check: passed"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$check"; \
	        echo "$$check: FAILED ($(SIGNOFF_CHECK_DIR)/$$check.log)"; tail -n 20 $(SIGNOFF_CHECK_DIR)/$$check.log; \
	    fi; \
	done; \
	word=$$(echo "$$verdict" | cut -d ' ' -f 2); \
	echo "signoff: $$passed passed, $$failed failed, sign-off $${word:-without a verdict}$${failures:+; failed:$$failures}"; \
	test $$failed -eq 0

else
# Otherwise every configuration in turn, each with its whole sign-off run and its checks, and
# one count over all. A configuration whose layout stages stop gets no sign-off run and no
# checks, which all count as failed. make -n runs the sub-makes too, and they only print their
# commands, so their output is logged only in a real run.
SIGNOFF_LOG_DIR := $(BUILD)/signoff
signoff_log = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),,| tee $(SIGNOFF_LOG_DIR)/$(1).log)

signoff:
	mkdir -p $(SIGNOFF_LOG_DIR)
	-$(MAKE) --no-print-directory DESIGN=ratnagiri_csr signoff 2>&1 $(call signoff_log,ratnagiri_csr)
	-$(MAKE) --no-print-directory DESIGN=ratnagiri_csr4 signoff 2>&1 $(call signoff_log,ratnagiri_csr4)
	-$(MAKE) --no-print-directory DESIGN=ratnagiri_csr_r2 signoff 2>&1 $(call signoff_log,ratnagiri_csr_r2)
	-$(MAKE) --no-print-directory DESIGN=ratnagiri_csr_s90 signoff 2>&1 $(call signoff_log,ratnagiri_csr_s90)
	-$(MAKE) --no-print-directory DESIGN=ratnagiri_csr4_2k signoff 2>&1 $(call signoff_log,ratnagiri_csr4_2k)
	passed=0; failed=0; verdicts=; \
	for design in $(DESIGNS); do \
	    count=$$(grep '^signoff: [0-9]* passed, [0-9]* failed' $(SIGNOFF_LOG_DIR)/$$design.log | tail -n 1); \
	    if [ -n "$$count" ]; then \
	        passed=$$((passed + $$(echo "$$count" | sed 's/^signoff: \([0-9]*\) passed.*/\1/'))); \
	        failed=$$((failed + $$(echo "$$count" | sed 's/^signoff: [0-9]* passed, \([0-9]*\) failed.*/\1/'))); \
	        word=$$(echo "$$count" | sed -n 's/.* failed, sign-off \([^;]*\).*/\1/p'); \
	    else \
	        failed=$$((failed + $(words signoff $(SIGNOFF_CHECKS)))); word="not run"; \
	        echo "$$design: stopped before sign-off ($(SIGNOFF_LOG_DIR)/$$design.log)"; \
	    fi; \
	    verdicts="$$verdicts$${verdicts:+, }$$design $$word"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed over $(words $(DESIGNS)) configurations; sign-off $$verdicts"; \
	test $$failed -eq 0
endif
