# Ratnagiri-CSR: model, bench, synthesis, layout and checks.
# The programs behind each step are bound in tools/tools.mk; see tools/README.rst.

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# Configurations: the released three-channel block, or with DESIGN=ratnagiri_csr4 on the
# command line the four-channel derivative. The block's folders are the defaults in the
# includes, and the others' are named here. make signoff takes every configuration in
# DESIGNS.
DESIGNS := ratnagiri_csr ratnagiri_csr4 ratnagiri_csr_r2 ratnagiri_csr_s90 ratnagiri_csr4_2k
DESIGN := ratnagiri_csr
# Layout settings by a name other than the top's, and the dechirp buffers' SRAM master where
# it is not the filter bank's: set here, so that a make that another configuration calls
# never takes them from its caller's environment
FLOW_DESIGN :=
DECHIRP_SRAM :=
SIM_DEFINES :=
# A speed grade's values, which the flow exports to its steps: set here, so that a make that
# another configuration calls never takes them from its caller's environment
FLOW_GRADE :=
SDC_GRADE :=
PIN_SOURCE_DEF :=
SYNTH_EFFORT :=
ifeq ($(DESIGN),ratnagiri_csr)
CONFIG := signoff/ratnagiri_csr.toml
PIN_ORDER := doc/pin_order.rst
else ifeq ($(DESIGN),ratnagiri_csr4)
CONFIG := signoff/ratnagiri_csr4.toml
PIN_ORDER := doc/pin_order_csr4.rst
FLOW_DIR := build/flow4
HANDOFF_DIR := build/handoff4
SWITCH_DIR := build/switch4
RESET_DIR := build/reset4
TRACKER_DIR := build/tracker4
DESIGN_SETTINGS := flow/settings_csr4.tcl
RTL_DEFINES := CSR_FOUR_CHANNELS
else ifeq ($(DESIGN),ratnagiri_csr4_2k)
# The derivative with its dechirp buffers in two 2 KB SRAMs. The top keeps the derivative's
# name, and the define implies the four-channel one in the RTL. A netlist carries no define,
# so the project's benches get the four-channel one as well.
CONFIG := signoff/ratnagiri_csr4_2k.toml
PIN_ORDER := doc/pin_order_csr4_2k.rst
DESIGN_TOP := ratnagiri_csr4
FLOW_DESIGN := ratnagiri_csr4_2k
FLOW_DIR := build/flow4_2k
HANDOFF_DIR := build/handoff4_2k
SWITCH_DIR := build/switch4_2k
RESET_DIR := build/reset4_2k
TRACKER_DIR := build/tracker4_2k
DESIGN_SETTINGS := flow/settings_csr4.tcl flow/settings_csr4_2k.tcl
RTL_DEFINES := CSR_DECHIRP_2K
SIM_DEFINES := CSR_FOUR_CHANNELS
DECHIRP_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_TEST_SRAM := u_dechirp.u_half[1].u_macro
# Its checks add the trial tree, the synthesized netlist's switch simulation and the burst
# simulation of the fill.
SIGNOFF_CHECKS := check-floorplan check-floorplan-test trial-cts finish-test cts-latency routed-latency \
    routed-latency-layout routed-latency-test switch-sim switch-sim-routed scan-sim scan-sim-routed reset-check \
    reset-check-routed burst-sim burst-sim-test
else ifeq ($(DESIGN),ratnagiri_csr_r2)
# Revision 2 of the block: its ECO on the block's finished layout, from a patched copy of the
# sources (eco/eco.mk)
CONFIG := signoff/ratnagiri_csr_r2.toml
PIN_ORDER := doc/pin_order.rst
DESIGN_TOP := ratnagiri_csr
FLOW_DIR := build/r2/flow
HANDOFF_DIR := build/handoff_r2
SWITCH_DIR := build/switch_r2
RESET_DIR := build/reset_r2
TRACKER_DIR := build/tracker_r2
ECO_REVISION := revision2
ECO_SOURCE_DIR := build/r2/src
ECO_BASE_DIR := build/flow
FLOW_RTL := $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(wildcard rtl/*.sv))
SYNTH_RTL_DIR := $(ECO_SOURCE_DIR)/rtl
SWITCH_BENCH_DIR := $(ECO_SOURCE_DIR)/sim/switch
SCAN_PLACE_DIR := $(ECO_BASE_DIR)/place
SIGNOFF_BUILD := synth finish gds
SIGNOFF_CHECKS := eco-bench-test eco-tap-test routed-latency routed-latency-layout routed-latency-test switch-sim-routed scan-sim-routed reset-check \
    reset-check-routed mask-diff mask-diff-test eco-slack
HANDOFF_EXTRA = $(HANDOFF_DIR)/masks.rst
else ifeq ($(DESIGN),ratnagiri_csr_s90)
# Speed grade 90 of the block: the block's RTL, outline and pin order, with the sample clocks
# 1.2 times faster. Its constraints are the block's files with the grade's periods read first.
CONFIG := signoff/ratnagiri_csr_s90.toml
DESIGN_TOP := ratnagiri_csr
FLOW_DIR := build/flow_s90
# The grade takes the block's pins from the block's floorplan, and its own pin order, written
# under build/, must equal the block's document.
PIN_SOURCE_DEF := build/flow/floorplan/ratnagiri_csr.def
PIN_ORDER := $(FLOW_DIR)/pin_order.rst
PIN_ORDER_REFERENCE := doc/pin_order.rst
HANDOFF_DIR := build/handoff_s90
SWITCH_DIR := build/switch_s90
RESET_DIR := build/reset_s90
TRACKER_DIR := build/tracker_s90
DESIGN_SETTINGS := flow/settings_s90.tcl
FLOW_GRADE := s90
SDC_GRADE := constraints/grade_s90.sdc
SYNTH_EFFORT := high
# The switch bench at the grade's clocks, with the shortest pulse scaled by 75/90
SWITCH_DEFINES := SWITCH_HIGH_A_PS=5556 SWITCH_LOW_A_PS=5555 SWITCH_HIGH_B_PS=6510 SWITCH_LOW_B_PS=6510
SWITCH_MIN_PULSE := 5.456
SWITCH_BOUND_TEST := 5.6
# Rise/fall difference: the block's 0.1 ns of the 0.139 ns between the 5.556 ns half period
# and the 5.417 ns pulse, which leaves 0.039 ns for the source's duty cycle. The switch
# simulation, whose source is even, holds every pulse to 5.456 ns, the 5.417 ns limit plus
# that share, and its planted faults must fail against the same bound.
RISE_FALL_BUDGET := 0.1
SIGNOFF_CHECKS := check-floorplan check-floorplan-test finish-test cts-latency routed-latency routed-latency-layout \
    routed-latency-test switch-sim-routed scan-sim scan-sim-routed reset-check reset-check-routed pin-order-check pin-order-check-test
else
$(error DESIGN is one of $(DESIGNS) ratnagiri_csr4_2k, not $(DESIGN))
endif
DESIGN_TOP ?= $(DESIGN)

include tools/tools.mk
include flow/flow.mk
include flow/spares.mk
include sim/switch/switch.mk
include sim/reset/reset.mk
include sim/burst/burst.mk
include sim/tracker/tracker.mk
include sim/scan/scan.mk
include flow/handoff.mk
include flow/paths.mk
ifdef ECO_REVISION
include eco/eco.mk
endif

.PHONY: all model-check cases rom generated-check function early ci picture pin-order

all: model-check function check-floorplan handoff

# Generated sources: the ROM and the bench's cases, the four-channel ones included. The
# committed copies must equal what the generators write, which generated-check holds them to.
# A case file that the generator writes and git does not track fails it too.
rom:
	$(PYTHON) model/gen_rom.py

cases:
	$(PYTHON) model/gen_cases.py

generated-check: rom cases
	git diff --exit-code --stat rtl/csr_sincos_rom.sv tests/cases
	! git ls-files --others --exclude-standard tests/cases | grep .

model-check:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Sign-off's function checks on the RTL and bench, with coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j 6

# Constraints and taps of the placed layout, before any routing
early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF)

# Every landing: model checks, sign-off's function checks, the flow through placement with
# its guards and the equivalence check, and the early sign-off run on the placed layout
ci:
	bash scripts/ci.sh

# Picture of a stage's layout, the placed one unless PICTURE_DEF names another
PICTURE_DEF ?= $(PLACE_DEF)
PICTURE ?= $(basename $(PICTURE_DEF)).png
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_SRAM_LEFS='$(SRAM_LEFS)' PICTURE_DEF=$(PICTURE_DEF) \
	    PICTURE_PNG=$(PICTURE) openroad -exit -no_init flow/picture.tcl > $(basename $(PICTURE)).log 2>&1
	test -s $(PICTURE)

# The chip top's pin order, from the final layout
pin-order: $(FINISH_DEF)
	$(PYTHON) scripts/pin_order.py $(FINISH_DEF) $(PIN_ORDER)

# A configuration that takes another's pins must have that one's pin order, pin for pin. The
# check must fail on a copy of the final DEF with one signal pin moved.
.PHONY: pin-order-check pin-order-check-test
pin-order-check: pin-order
	test -n "$(PIN_ORDER_REFERENCE)" || { echo "pin-order-check: $(DESIGN) has no reference pin order"; exit 1; }
	cmp $(PIN_ORDER) $(PIN_ORDER_REFERENCE) && echo "pin-order-check: $(PIN_ORDER) equals $(PIN_ORDER_REFERENCE)"

pin-order-check-test: $(FINISH_DEF)
	mkdir -p $(FLOW_DIR)/pin_order_test
	sed '/^PINS /,/^END PINS/{0,/+ PLACED ( 400 \([0-9]*\) )/s//+ PLACED ( 400 1\1 )/}' $(FINISH_DEF) > $(FLOW_DIR)/pin_order_test/moved.def
	! cmp -s $(FINISH_DEF) $(FLOW_DIR)/pin_order_test/moved.def
	$(PYTHON) scripts/pin_order.py $(FLOW_DIR)/pin_order_test/moved.def $(FLOW_DIR)/pin_order_test/moved.rst
	! cmp $(FLOW_DIR)/pin_order_test/moved.rst $(PIN_ORDER_REFERENCE)
