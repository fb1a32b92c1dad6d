# Classes of setup path: the worst endpoints of a routed layout in one mode at the slow
# corner, with sign-off's extraction (flow/path_classes.tcl), sorted into classes by start and
# end register (scripts/path_classes.py). MODE picks the mode; PATHS_DB and PATHS_SPEF may
# name another layout and its extraction, such as a release's, and PATHS_DIR another folder.
MODE ?= func_a
PATHS_DB ?= $(FINISH_DB)
PATHS_SPEF ?= build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef
PATHS_COUNT ?= 2000
PATHS_DIR ?= $(FLOW_DIR)/paths
# The flow folder that holds the database, whose run-time SRAM views the timer reads
PATHS_FLOW_DIR ?= $(abspath $(dir $(PATHS_DB))..)
PATHS_TEST_DIR := $(PATHS_DIR)/test
PATHS_STAMP := $(PATHS_DIR)/stamps/$(MODE).stamp
PATHS_VARS := $(PATHS_DIR)/stamps/$(MODE).vars
PATHS_TABLE := $(PATHS_DIR)/$(MODE).tsv
PATHS_REPORT := $(PATHS_DIR)/$(MODE).rst

.PHONY: path-classes path-classes-test

path-classes: $(PATHS_REPORT)

# The layout is taken as it stands: the stamp reads the database and the parasitics without
# naming them to make, so no layout stage is redone here, and a missing file stops the build.
# The mode's settings are stamped with them, so that another count or layout redoes the table.
$(PATHS_STAMP): FORCE
	mkdir -p $(@D)
	echo '$(MODE) $(PATHS_COUNT) $(PATHS_DB) $(PATHS_SPEF) $(PATHS_FLOW_DIR) $(FLOW_DESIGN) $(SDC_GRADE)' > $(PATHS_VARS).new
	if cmp -s $(PATHS_VARS).new $(PATHS_VARS); then rm $(PATHS_VARS).new; else mv $(PATHS_VARS).new $(PATHS_VARS); fi
	$(STAMP) $@ $(PATHS_DB) $(PATHS_SPEF) $(PATHS_VARS)

$(PATHS_TABLE): $(PATHS_STAMP) flow/path_classes.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call logged,FLOW_BUILD_DIR=$(PATHS_FLOW_DIR) STAGE_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) MODE=$(MODE) PATHS_COUNT=$(PATHS_COUNT) \
	    TABLE=$@ $(LAYOUT) flow/path_classes.tcl,$(PATHS_DIR)/$(MODE).log)
	grep '^path classes: ' $(PATHS_DIR)/$(MODE).log

$(PATHS_REPORT): $(PATHS_TABLE) scripts/path_classes.py
	$(PYTHON) scripts/path_classes.py $< --report $@

# The report must refuse a table without endpoints, one with a row that it cannot read and a
# missing table. A good table of two rows passes first, so each broken one differs from it
# only by its fault.
paths_row = printf '%s\t' $(1) setup clk_a 'g_rot[0].u_rot.acc_i[$(2)]$$_DFF_PP0_/Q' 'g_rot[0].u_rot.u_frame.pair[$(2)]$$_DFF_PP0_/D' \
    12 11.0 0.01 '_1_' fa_2 0.8 '_2_' fa_2 0.7 '_3_' fa_1 0.6; printf 'fa_2:10,fa_1:2\n'
paths_fails = $(PYTHON) scripts/path_classes.py $(1) > $(PATHS_TEST_DIR)/test.log 2>&1; \
    status=$$?; cat $(PATHS_TEST_DIR)/test.log; test $$status -eq 2 && grep -q '$(2)' $(PATHS_TEST_DIR)/test.log

path-classes-test:
	rm -rf $(PATHS_TEST_DIR)
	mkdir -p $(PATHS_TEST_DIR)
	{ echo '# mode func_a corner ss_100C_1v60 endpoints 2'; $(call paths_row,0.7180,1); $(call paths_row,0.9000,2); } > $(PATHS_TEST_DIR)/good.tsv
	$(PYTHON) scripts/path_classes.py $(PATHS_TEST_DIR)/good.tsv --report $(PATHS_TEST_DIR)/good.rst
	grep -q 'g_rot\[\*\].u_rot.acc_i`` to ``g_rot\[\*\].u_rot.u_frame.pair``: 2 endpoints' $(PATHS_TEST_DIR)/good.rst
	head -n 1 $(PATHS_TEST_DIR)/good.tsv | sed 's/endpoints 2/endpoints 0/' > $(PATHS_TEST_DIR)/empty.tsv
	$(call paths_fails,$(PATHS_TEST_DIR)/empty.tsv,no endpoint in the table)
	sed '3s/^0.9000\t/0.9x00\t/' $(PATHS_TEST_DIR)/good.tsv > $(PATHS_TEST_DIR)/bad_slack.tsv
	$(call paths_fails,$(PATHS_TEST_DIR)/bad_slack.tsv,bad_slack.tsv:3: slack is not a number)
	sed '2s/\t[^\t]*$$//' $(PATHS_TEST_DIR)/good.tsv > $(PATHS_TEST_DIR)/short_row.tsv
	$(call paths_fails,$(PATHS_TEST_DIR)/short_row.tsv,short_row.tsv:2: expected 18 fields)
	$(call paths_fails,$(PATHS_TEST_DIR)/missing.tsv,missing.tsv: no such table)
	echo 'path classes test: passed'
