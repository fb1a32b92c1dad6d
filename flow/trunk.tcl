# Settings of the core clock trunk, which only flow/clock_trunk.tcl reads: feed, spine,
# regions, groups and taps. Both configurations take the same method and the same values,
# sized by stage load (specification, section Clock distribution): each clock gate is copied
# once for each region driver behind it, so that no gate's load sets the number or size of
# the taps, taps and group drivers are split where their loads are heavy, and taps are sized
# from their loads. Each configuration's trials (run records r18 and r21) chose the values.

# Spine, region and group drivers, and the taps. Group drivers and taps are inverters, which
# are faster than buffers at these loads. Region and group drivers delay the rising edge
# about 0.06 ns more than the falling one at ss, and a clkbuf_16 spine driver delays the
# falling edge about as much more, so the spine drivers are clkbuf_16 to keep the ungated
# sinks within the rise/fall budget. Taps start as clkinv_8.
set TRUNK_LEVEL_CELLS {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set GATE_CLONES 1
# Twelve regions of five taps a group: with eight regions, the block's regions north of the
# spine ran 460 um from it to their centres, and groups near the spine were fed out to the
# centre and back (3.322 ns from clk_b in its trial, over the 3.3 ns budget); twelve regions
# gave 3.199 ns, and the derivative 3.227 ns against 3.249 ns with eight (run record r21).
# A speed grade may set its own count (GRADE_TRUNK_REGIONS).
set TRUNK_REGIONS [expr {[info exists GRADE_TRUNK_REGIONS] ? $GRADE_TRUNK_REGIONS : 12}]
set TAPS_PER_DRIVER 5
set GATED_TAPS_PER_DRIVER 4
# Trunk and branch nets run on met3 and met4 at twice the spacing and the layer's own
# width. At twice the width as well (release 1.1) the derivative's routed tree read 3.526 ns
# from clk_b with the layout tool's extraction, and 3.378 ns at single width on the same
# placement (run record r21): the stages are load-limited, and the wider wire only adds
# capacitance. The current in these nets is far under the layers' limits.
set TRUNK_NDR_LAYERS met3:met4
set TRUNK_NDR_WIDTH 1
# Region drivers stand halfway from the centre of their region's taps toward the spine. At
# the centre, a region far off the spine fed its groups nearer the spine out and back: the
# derivative's built tree read 3.476 ns from clk_b, and 3.341 ns with the drivers halfway
# (r21).
set REGION_POINT_SHARE 0.5
# Taps are sized from their loads on placement estimates, for about 120 ps at typical. A tap
# over 120 fF is split in two first; then up to 70 fF it stays a clkinv_8, and above it
# becomes a clkinv_16. A group driver over 200 fF, about 0.22 ns of transition at ss, is
# split once the taps are sized.
set TAP_SPLIT_LOAD 0.12
set TAP_SIZES {sky130_fd_sc_hd__clkinv_8 0.07 sky130_fd_sc_hd__clkinv_16 1.0}
set GROUP_SPLIT_LOAD 0.20
# The feed: a clkinv_16 at the NAND, a pair of clkinv_16 halfway along, and the two
# spine-half inverters, so that no stage drives the whole feed (the derivative's 1,943 um
# feed reached 0.554 ns at ss with one stage, r16). The spine's middle stands at 56% of its
# length from the west end, where the derivative's halves take about equal loads; the
# block's trials moved it from 35% to 72% for under 0.07 ns (r21).
set TRUNK_FEED {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
set TRUNK_FEED_AT {0 0.5 0.5 1}
set SPINE_MIDDLE_SHARE 0.56
# Clearances from macros and the keep-out: repeaters may stand in a macro's halo, and
# trunk wires run in the channels between macros.
set TRUNK_CELL_CLEARANCE 10.0
set TRUNK_WIRE_CLEARANCE 5.0
# The sample clocks' own synchronizers in the mux get one buffer each, beside the mux gates.
set SAMPLE_CLOCK_PORTS {clk_a clk_b}
set MUX_GATE_PATTERN sky130_fd_sc_hd__dlclkp_*
set SYNC_CLOCK_BUF sky130_fd_sc_hd__clkbuf_4
# Sinks per tap, behind a clock gate or not. A tap whose sinks spread further than
# TAP_SPREAD (width plus height, um) is split in two: taps whose sinks spread over several
# hundred um around a macro gave 215 ps of clock slew at typical (run r10).
set TAP_SINKS 32
set GATED_TAP_SINKS 32
set TAP_SPREAD 450.0
# Small taps of SRAM clock pins and port registers scatter round the macros, and a group of
# them spread over 1,177 um slowed its driver by 0.2 ns in the derivative (r16), so groups
# spread further than this (um) are split.
set GROUP_SPREAD 800.0

