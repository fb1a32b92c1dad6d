# Hand-off views for chip integration, and the whole sign-off run with the project's own checks
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS := 4
HANDOFF_MODES := func_a func_b shift common

HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)__$(corner).lib $(HANDOFF_DIR)/$(DESIGN).$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_TIMING) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)

# The final layout is taken as it stands: the stamp reads its files without naming them to
# make, so the layout stages are never redone here, and a missing file stops the build.
HANDOFF_STAMP := $(HANDOFF_DIR)/stamps/layout.stamp
HANDOFF_INPUTS := $(HANDOFF_STAMP) $(FLOW_VIEWS) $(FLOW_SETTINGS) flow/handoff.tcl

$(HANDOFF_STAMP): FORCE
	$(STAMP) $@ $(FINISH_DB) $(FINISH_DEF) $(FINISH_DIR)/$(DESIGN).v $(FINAL_GDS)

# Timing views are written from a run-time copy of the func_a constraints without
# set_driving_cell, because the model would count the port drivers into every arc.
HANDOFF_SDC := $(HANDOFF_DIR)/model_sdc/func_a.sdc

.PHONY: handoff signoff

handoff: $(HANDOFF_VIEWS)
	for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_VIEWS)

# A GDS older than the final DEF was merged from an earlier layout.
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_STAMP)
	test $(FINAL_GDS) -nt $(FINISH_DEF) || { echo "handoff: $(FINAL_GDS) is older than $(FINISH_DEF)"; exit 1; }
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_STAMP)
	cp $(FINISH_DIR)/$(DESIGN).v $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/model_sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call logged,VIEW=abstract HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/abstract.log)
	grep '^handoff: ' $(HANDOFF_DIR)/logs/abstract.log

# One session for each corner, with only that corner's libraries loaded
$(HANDOFF_DIR)/$(DESIGN)__%.lib $(HANDOFF_DIR)/$(DESIGN).%.spef: $(HANDOFF_INPUTS) $(HANDOFF_SDC) $(HANDOFF_DIR)/model_sdc/common.sdc
	mkdir -p $(HANDOFF_DIR)/logs
	$(call logged,VIEW=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SDC=$(HANDOFF_SDC) \
	    $(LAYOUT) flow/handoff.tcl,$(HANDOFF_DIR)/logs/$*.log)
	grep -E '^(worst slack|\[WARNING)' $(HANDOFF_DIR)/logs/$*.log

# Every stage from the netlist to the GDS, then the whole sign-off run and the project's own
# checks. The checks all run, whatever fails first. A sign-off verdict of OPEN counts as passed
# here, because each of its failures is listed in signoff/pending.
SIGNOFF_CHECK_DIR := $(HANDOFF_DIR)/signoff
SIGNOFF_CHECKS := check-floorplan cts-latency routed-latency switch-sim-routed scan-sim reset-check

# Named through a variable, so that make -n only prints this recipe instead of running it
check_make = $(MAKE) --no-print-directory

# The tree's stage is its database: the cts target also judges the latency, which is one of the checks.
signoff: synth floorplan place $(CTS_DB) route finish gds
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
