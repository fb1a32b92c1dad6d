# Layout settings of ratnagiri_csr, by stage

# Design and kit
set DESIGN_NAME ratnagiri_csr
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set KIT_DIR $::env(PDK_ROOT)/sky130A/libs.ref
set BUILD_DIR [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set NUM_CORES 6

set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SRAM_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
# The dechirp buffers are the filter bank's master here; a configuration with another
# appends it to SRAM_MASTERS and to the view lists below.
set DECHIRP_SRAM_MASTER $SRAM_MASTER
set SRAM_MASTERS [list $SRAM_MASTER]
# Run-time copies of the SRAM views: the LEF with antenna gate areas on the inputs, the
# Liberty with 0.5 ns in place of the 0.04 ns address and mask slew limit that no cell meets.
set ADDITIONAL_LEFS [list $BUILD_DIR/views/$SRAM_MASTER.lef]
set SLOW_LIB_FILES [list $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $BUILD_DIR/views/$SRAM_MASTER.lib]
set FAST_LIB_FILES [list $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $BUILD_DIR/views/$SRAM_MASTER.lib]
set SYNTH_NETLIST $BUILD_DIR/synth/$DESIGN_NAME.v
set SDC_FILE constraints/func_a.sdc
# A speed grade's clock periods, in a file that is read ahead of each mode's constraints
# (flow/settings_s90.tcl); the block's own periods are the constraints' defaults.
set SDC_GRADE ""
# A DEF whose signal pins a speed grade takes as they stand (flow/pins.tcl); empty for the
# block, whose pins are placed here
set PIN_SOURCE_DEF ""

# Constraint files of one mode, in the order they are read: the grade's periods, if any,
# then the mode's file from DIR
proc mode_sdc_files {mode {dir constraints}} {
    set files {}
    if {$::SDC_GRADE ne ""} {
        lappend files $::SDC_GRADE
    }
    lappend files $dir/$mode.sdc
    return $files
}
set REPORT_MODES {func_a func_b}

set DONT_USE_CELLS {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

# Routing layers; met5 carries only the grid
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set MAX_CLK_ROUTING_LAYER met4

# Floorplan
set CORE_UTILIZATION 45
set UTILIZATION_RANGE {40 55}
set CORE_WIDTH_OVER_HEIGHT 1.4
set CORE_MARGIN 10.0
# Core width and height in um, frozen at RTL freeze: the outline that 45% utilization gave
# at three channels (387,101 um2 of cells as scan twins, nine SRAMs)
set CORE_SIZE {2615.56 1923.04}
# The PLL keep-out at the south-west corner of the die: no cells, routes or grid
set KEEPOUT {0 0 500 500}
# Nothing of the block, grid included, stands within KEEPOUT_HALO um of the keep-out: at least
# the widest spacing rule of each layer in the technology LEF (li1 0.17, met1 and met2 0.28,
# met3 and met4 0.4, met5 1.6 um), so that the PLL's own metal may reach the keep-out's edge.
# The placement blockage and every layer's obstruction cover the keep-out and its halo. Rows
# stand a further KEEPOUT_RAIL_CLEARANCE off: half the 0.48 um met1 rail, which reaches past a
# row's ends, plus met1's widest spacing of 0.28 um; the met4 straps end on those rails.
set KEEPOUT_HALO 2.0
set KEEPOUT_RAIL_CLEARANCE 0.52
# Taps cover about 1.7% of the rows (one 1.25 um2 cell every 28 um of a 2.72 um row);
# used only to size the core before tapcell runs.
set TAP_ROW_SHARE 0.017
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# Macros. Clearances are edge to edge; the filter-bank columns stand west of the middle
# with the multiply-accumulate channel between them, the dechirp buffers in the east.
set MACRO_HALO 40.0
set MACRO_SPACING 60.0
set MAC_CHANNEL_WIDTH 320.0
set WEST_BAND_WIDTH 140.0
# The dechirp rows stand this much further in from the south and north core edges than their
# halos need (um).
set DECHIRP_ROW_INSET 0.0
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, which routed clean on sky130.
set SRAM_ROW_GRID 6.9
set SRAM_ROW_OFFSET 0.8
# slot: {instance pattern, column, row from the south, orientation}
set MACRO_PLAN {
    {{^u_pfb\.u_hist\[0\]\.}          pfb_west     0 N}
    {{^u_pfb\.u_proto\[0\]\.}         pfb_west     1 N}
    {{^u_pfb\.u_hist\[1\]\.}          pfb_west     2 N}
    {{^u_pfb\.u_hist\[2\]\.}          pfb_east     0 FN}
    {{^u_pfb\.u_proto\[1\]\.}         pfb_east     1 FN}
    {{^u_pfb\.u_hist\[3\]\.}          pfb_east     2 FN}
    {{^u_dechirp\..*\[0\]\.u_buf\.}   dechirp_west 0 FS}
    {{^u_dechirp\..*\[1\]\.u_buf\.}   dechirp_east 0 S}
    {{^u_dechirp\..*\[2\]\.u_buf\.}   dechirp_west 1 N}
}
# Placement region of the clock mux, at the sample clock pins
set CLOCK_MUX_PATTERN {u_clk_ctrl.*}
# The register clock mux and its reset synchronizer belong near reg_clk on the north edge.
set CLOCK_MUX_EXCLUDE {u_clk_ctrl.*reg*}
set CLOCK_MUX_DENSITY 0.35

# Pins, by edge of the die. The result stream takes a window of RESULT_PIN_WINDOW um in the
# middle of the east edge, or, set to dechirp_gap, the gap between the two dechirp rows.
set RESULT_PIN_WINDOW 500.0
set PIN_EDGES {
    west  {clk_a clk_b core_rst_n adc_data* adc_ovr}
    east  {res_data* res_valid res_last res_ready res_clk}
    north {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_clk test_mode scan_en scan_in* scan_out*}
}
# Supply pins are the met5 strap ends
set SUPPLY_PIN_EDGES {west east}
set IO_PLACER_H met3
set IO_PLACER_V met2

# Power grid. Derivation of the straps, for 110 mW at 1.8 V (61 mA) fed from the west and
# east edges: a met5 strap pair at pitch p carries 61 mA * p / 2,055 um, spread along a
# 2,880 um run fed at both ends, so its middle drops I * R * L / 8. With p = 54.4 um and
# 1.6 um straps (0.0285 ohm/sq, 17.8 mohm/um) that is 1.6 mA * 17.8 mohm/um * 360 um =
# 10 mV, a fifth of the 54 mV that 3% allows; met4, vias and rails add a few more. met4
# pitch is set by the row pieces between macros (60 um), each of which needs a strap of
# both nets; its current is small, so its straps are narrow.
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 54.28
set PDN_MET4_OFFSET 13.57
set PDN_MET5_WIDTH 1.6
set PDN_MET5_PITCH 54.4
set PDN_MET5_OFFSET 13.6
set PDN_PIN_LENGTH 4.0

# Scan flops: the clock-mux synchronizers stay out of scan
set SCAN_EXCLUDE_PATTERN {u_clk_ctrl.*}
set SCAN_EXCLUDE_CLOCKS {clk_a clk_b}
set SCAN_CHAINS 8

# Placement
set PLACE_DENSITY 0.55
set PLACE_SEED 1
# conb_1 and and2_0 break npc.2 beside some cells (o21ai_0, buf_1), so they keep one site
# free on each side at every legalisation.
set PADDED_MASTERS {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set SETUP_SLACK_MARGIN 0.0
# Setup repair runs only where a path misses. On a design that meets, it resizes cells and
# rebuilds logic for slack that no limit asks for: 3,900 inverters at placement and 900
# buffers after the tree (run r08), and at +0.073 ns after the block's tree, 5,058 cells
# sized up (r21). The global routes' repair then mends the paths that really miss.
set SETUP_REPAIR_BELOW 0.0

# Spare cells for metal-only ECOs (specification, section Floorplan, Spare cells). Each
# cluster holds this mix {kind master count} and one tie cell, whose low output holds every
# spare input; outputs stay open. Spare flops are scan flops left off the chains.
set SPARE_PREFIX spare
set SPARE_MIX {
    inv    sky130_fd_sc_hd__inv_2     2
    nand2  sky130_fd_sc_hd__nand2_2   2
    nor2   sky130_fd_sc_hd__nor2_2    2
    aoi21  sky130_fd_sc_hd__a21oi_2   1
    oai21  sky130_fd_sc_hd__o21ai_2   1
    mux2   sky130_fd_sc_hd__mux2_2    2
    xor2   sky130_fd_sc_hd__xor2_2    1
    buf    sky130_fd_sc_hd__buf_4     1
    flop   sky130_fd_sc_hd__sdfrtp_1  2
}
set SPARE_TIE sky130_fd_sc_hd__conb_1
# Spare cells, ties included, as a share of the placed cells, and the largest Manhattan
# distance from any register to the centre of its nearest cluster (um)
set SPARE_SHARE 0.01
set SPARE_MAX_DISTANCE 350
# The first pass adds clusters until every register is this near one (um). The tenth held
# back is for moving the clusters onto logic and legalizing them, after which the rule runs
# again against the full distance.
set SPARE_PLACE_REACH [expr {0.9 * $SPARE_MAX_DISTANCE}]
# Registers of these blocks get a cluster at their own centre, whatever their share of the
# logic: the register port's host side and the core register block, where register and
# interface changes land.
set SPARE_ANCHORS {u_regs.u_host.* u_regs.u_core.*}
# Logic is weighed in square bins of this size (um) when the clusters are spread.
set SPARE_BIN 40

# Clock tree. A feed takes the core clock from the mux's NAND to a spine that runs east-west
# across the sinks. Spine drivers hang on it, one for each region of taps, and below them
# each path passes a region driver, a group driver and a tap, so that every sink sees the
# same six stages after the NAND. The clock gates stand in for spine drivers.
set CLOCK_ROOT {u_clk_ctrl.u_core_nand.u_cell Y}
set REGISTER_CLOCK_ROOT {u_clk_ctrl.u_reg_nand.u_cell Y}
set CLOCK_GATE_PATTERN sky130_fd_sc_hd__sdlclkp_*
# The core clock trunk's own settings (feed, spine, regions, groups and taps) are in
# flow/trunk.tcl, which only the trunk script reads.
# The tree builder makes only the register clock tree.
set CTS_TREE_BUF sky130_fd_sc_hd__clkbuf_16
# Clock buffers only; left to its own choice the tree builder put a buf_6 at one of the
# derivative's register-clock leaves (r22).
set CTS_BUF_LIST {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaves of at most 16 sinks within 150 um: at 40 and 400 um a leaf of the derivative's
# register clock drove 18 sinks over 250 um, which saw 188.6 ps at typical (r22).
set CTS_SINK_CLUSTERING_SIZE 16
set CTS_SINK_CLUSTERING_MAX_DIAMETER 150
set CTS_BUF_DISTANCE 1500
set CTS_MAX_SKEW 0.3
# Tap balancing on the routed layout: a tap whose sinks see the clock more than TAP_WINDOW
# ns before the latest tap at ss gets a clock buffer ahead of it. A clkbuf_16 there adds
# about 0.3 ns and leaves the sinks' fall-less-rise under 0.07 ns. A clkbuf_2 adds 0.45 ns
# but gives the tap so slow an edge that its falling output lags by 0.16 ns (run r09). The
# buffer takes load off the group driver, whose other taps then arrive up to 0.12 ns
# earlier, so a second round catches those.
set TAP_NAME_PATTERN clock_tap_*
set TAP_DELAY_CELL sky130_fd_sc_hd__clkbuf_16
set TAP_WINDOW 0.35

# ECO on the routed layout: hold repair on sign-off's extraction, with a small margin
set ECO_HOLD_MARGIN 0.05

# The four-channel derivative's own values over these, when make names it, and those of its
# configuration with 2 KB dechirp memories over the derivative's
if {[info exists ::env(FLOW_DESIGN)] && $::env(FLOW_DESIGN) ne $DESIGN_NAME} {
    switch $::env(FLOW_DESIGN) {
        ratnagiri_csr4 { source flow/settings_csr4.tcl }
        ratnagiri_csr4_2k { source flow/settings_csr4_2k.tcl }
        default { error "settings: no settings for $::env(FLOW_DESIGN)" }
    }
}

# A speed grade of the block: its own values over the block's, when make names it
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    if {$::env(FLOW_GRADE) ne "s90"} {
        error "settings: no settings for speed grade $::env(FLOW_GRADE)"
    }
    source flow/settings_s90.tcl
}
