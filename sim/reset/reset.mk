# Four-state reset check of the RTL and the synthesized netlist (sim/reset/README.rst).
# Included after flow/flow.mk, whose netlist, RTL list and SRAM names it uses.
RESET_SIM ?= tools/reset_sim.sh
RESET_DIR ?= build/reset
RESET_THREADS := 1
RESET_SEED ?= 1
RESET_TIMEOUT ?= 10m

RESET_SOURCE_NETLIST ?= $(FLOW_NETLIST)
RESET_NETLIST := $(RESET_DIR)/netlist/$(DESIGN).v
RESET_SRAM_MODELS := $(foreach sram,$(SRAMS),$(RESET_DIR)/models/$(sram).v)
RESET_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RESET_BENCH := sim/reset/reset_tb.sv

.PHONY: reset-check reset-check-test

# One run: $(1) design sources, $(2) log
reset_run = timeout $(RESET_TIMEOUT) $(RESET_SIM) reset_tb $(RESET_SEED) $(RESET_THREADS) '$(call sim_defines,FUNCTIONAL UNIT_DELAY=)' \
    $(RESET_CELL_MODELS) $(RESET_SRAM_MODELS) $(1) $(RESET_BENCH) > $(2) 2>&1

# Both runs must exit 0 and print the closing PASS line; a run cut short prints none.
reset-check: $(RESET_NETLIST) $(RESET_SRAM_MODELS)
	$(call reset_run,$(FLOW_RTL),$(RESET_DIR)/rtl.log) || { tail -n 30 $(RESET_DIR)/rtl.log; exit 1; }
	grep '^RESET ' $(RESET_DIR)/rtl.log
	grep -q '^RESET PASS' $(RESET_DIR)/rtl.log
	$(call reset_run,$(RESET_NETLIST),$(RESET_DIR)/netlist.log) || { tail -n 30 $(RESET_DIR)/netlist.log; exit 1; }
	grep '^RESET ' $(RESET_DIR)/netlist.log
	grep -q '^RESET PASS' $(RESET_DIR)/netlist.log

# The netlist run again on the routed netlist, whose clock tree holds cells that synthesis
# did not write, such as the derivative's copies of its clock gates. Its scan chains end on
# registers without a reset (chain 0 on one), so scan_out counts as data here.
RESET_ROUTED_NETLIST := $(RESET_DIR)/routed/$(DESIGN).v

.PHONY: reset-check-routed

reset-check-routed: $(RESET_ROUTED_NETLIST) $(RESET_SRAM_MODELS)
	$(call reset_run,$(RESET_ROUTED_NETLIST) +scan_out_data,$(RESET_DIR)/routed/netlist.log) || { tail -n 30 $(RESET_DIR)/routed/netlist.log; exit 1; }
	grep '^RESET ' $(RESET_DIR)/routed/netlist.log
	grep -q '^RESET PASS' $(RESET_DIR)/routed/netlist.log

$(RESET_ROUTED_NETLIST): $(FINISH_DIR)/$(DESIGN_TOP).v
	mkdir -p $(@D)
	cp $< $@

# The netlist is copied, so that a synthesis run that starts meanwhile changes nothing here.
$(RESET_NETLIST): $(RESET_SOURCE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Run-time copies of the kit's SRAM models that do not print every access
$(RESET_SRAM_MODELS): $(RESET_DIR)/models/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Known bad input, which must fail: a copy of the RTL in which the stream's output valid
# register has lost its reset. With res_ready held low, res_valid then stays unknown.
RESET_TEST_DIR := $(RESET_DIR)/test
RESET_TEST_RTL := $(patsubst rtl/%,$(RESET_TEST_DIR)/rtl/%,$(FLOW_RTL))

reset-check-test: $(RESET_SRAM_MODELS)
	rm -rf $(RESET_TEST_DIR)/rtl
	mkdir -p $(RESET_TEST_DIR)/rtl
	cp $(FLOW_RTL) $(RESET_TEST_DIR)/rtl/
	sed -i "/if (!rst_n) begin/,/end else begin/{/res_valid <= 1'b0;/d}" $(RESET_TEST_DIR)/rtl/csr_stream.sv
	diff rtl/csr_stream.sv $(RESET_TEST_DIR)/rtl/csr_stream.sv; test $$? -eq 1
	$(call reset_run,$(RESET_TEST_RTL),$(RESET_TEST_DIR)/no_valid_reset.log); \
	    status=$$?; grep -m 3 '^ERROR:' $(RESET_TEST_DIR)/no_valid_reset.log; grep '^RESET ' $(RESET_TEST_DIR)/no_valid_reset.log; \
	    test $$status -ne 0 && grep -q '^RESET FAIL' $(RESET_TEST_DIR)/no_valid_reset.log && \
	    grep -q '^ERROR: .*res_valid is x' $(RESET_TEST_DIR)/no_valid_reset.log
