# Layout settings of ratnagiri_csr4 where they differ from the block's, by stage

# Design
set DESIGN_NAME ratnagiri_csr4
set SYNTH_NETLIST $BUILD_DIR/synth/$DESIGN_NAME.v

# Floorplan. Core width and height in um, fixed at the derivative's first floorplan and
# placement: the outline that 45% utilization gave (454,898 um2 of cells as scan twins, ten
# SRAMs), at the same keep-out and 1.4:1 aspect.
set CORE_SIZE {2803.24 2004.64}

# Macros: the block's nine slots and one for the fourth dechirp buffer, at the north end of
# the east dechirp column. The dechirp buffers turn their read port (port 1) toward the
# butterfly engine between the rows, and the rows stand 300 um in from the core's edges.
# The capture registers behind the dechirp gate gather at those read ports, and at the
# south and north edges they were the latest sinks of the clock tree.
set DECHIRP_ROW_INSET 300.0
set MACRO_PLAN {
    {{^u_pfb\.u_hist\[0\]\.}          pfb_west     0 N}
    {{^u_pfb\.u_proto\[0\]\.}         pfb_west     1 N}
    {{^u_pfb\.u_hist\[1\]\.}          pfb_west     2 N}
    {{^u_pfb\.u_hist\[2\]\.}          pfb_east     0 FN}
    {{^u_pfb\.u_proto\[1\]\.}         pfb_east     1 FN}
    {{^u_pfb\.u_hist\[3\]\.}          pfb_east     2 FN}
    {{^u_dechirp\..*\[0\]\.u_buf\.}   dechirp_west 0 N}
    {{^u_dechirp\..*\[1\]\.u_buf\.}   dechirp_east 0 FN}
    {{^u_dechirp\..*\[2\]\.u_buf\.}   dechirp_west 1 FS}
    {{^u_dechirp\..*\[3\]\.u_buf\.}   dechirp_east 1 S}
}

# Clock tree (specification, section Four-channel derivative, Clock plan; trials in r18).
# Each clock gate is copied once for each region driver behind it, so that no gate's load
# sets the number or size of the taps, and gated taps are formed as ungated ones are.
set GATE_CLONES 1
set GATED_TAP_SINKS 32
set TAPS_PER_DRIVER 4
set GATED_TAPS_PER_DRIVER 4
set TRUNK_REGIONS 8
# Taps start as clkinv_8 and are sized from their loads on placement estimates, for about
# 120 ps at typical. A tap over 120 fF is split in two first; then up to 70 fF it stays a
# clkinv_8, and above it becomes a clkinv_16. A group driver over 200 fF, about 0.22 ns of
# transition at ss, is split once the taps are sized.
set TRUNK_LEVEL_CELLS {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set TAP_SPLIT_LOAD 0.12
set TAP_SIZES {sky130_fd_sc_hd__clkinv_8 0.07 sky130_fd_sc_hd__clkinv_16 1.0}
set GROUP_SPLIT_LOAD 0.20
# The feed: a clkinv_16 at the NAND, a pair of clkinv_16 halfway along, and the two spine-half
# inverters, so that no stage drives the whole 1,943 um (0.425 pF and 0.554 ns at ss with one
# stage, r16). The spine's middle stands at 56% of its length from the west end, where the
# east half, which carries the clock gates' copies, and the west half take about equal loads.
set TRUNK_FEED {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
set TRUNK_FEED_AT {0 0.5 0.5 1}
set SPINE_MIDDLE_SHARE 0.56
# Small taps of SRAM clock pins and port registers scatter round the macros, and a group of
# them spread over 1,177 um slowed its driver by 0.2 ns.
set GROUP_SPREAD 800.0
