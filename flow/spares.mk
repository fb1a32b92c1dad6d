# Spare-cell reach rule on a planted placement

.PHONY: spare-reach-test

# The first pass runs with a reach of SPARE_REACH_PLANT um, past the 350 um limit, so that
# some register ends out of reach once the clusters are legalized. The rule on the legalized
# clusters must then add at least one, and the placement must pass the floorplan check. At
# 400 um the block needs two (run record r28).
SPARE_REACH_DIR := $(FLOW_DIR)/spare_reach_test
SPARE_REACH_PLANT ?= 400

spare-reach-test: $(FLOORPLAN_DB) $(FLOW_VIEWS)
	rm -rf $(SPARE_REACH_DIR)
	mkdir -p $(SPARE_REACH_DIR)/floorplan
	cp -r $(FLOW_DIR)/views $(SPARE_REACH_DIR)/
	cp $(FLOORPLAN_DB) $(SPARE_REACH_DIR)/floorplan/
	$(call logged,SPARE_PLACE_REACH=$(SPARE_REACH_PLANT) FLOW_BUILD_DIR=$(SPARE_REACH_DIR) $(LAYOUT) flow/place.tcl,$(SPARE_REACH_DIR)/place.log)
	grep '^spares: ' $(SPARE_REACH_DIR)/place.log
	added=$$(sed -n 's/^spares: .* (\([0-9][0-9]*\) after legalizing).*/\1/p' $(SPARE_REACH_DIR)/place.log); \
	    test -n "$$added" || { echo "spare-reach-test: no count of clusters added after legalizing in the log"; exit 1; }; \
	    test "$$added" -ge 1 || { echo "spare-reach-test: the rule added no cluster at a reach of $(SPARE_REACH_PLANT) um"; exit 1; }
	FLOW_BUILD_DIR=$(SPARE_REACH_DIR) $(PYTHON) scripts/check_floorplan.py $(SPARE_REACH_DIR)/place/$(DESIGN_TOP).def \
	    --settings flow/settings.tcl --channels $(NUM_CHANNELS)
