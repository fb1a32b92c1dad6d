# Layout settings of speed grade 90 where they differ from the block's, by stage
# (specification, section Speed grade 90). The outline, pin order, macro slots, grid, spare
# plan and clock trunk are the block's, so that the grade takes the block's place on the chip.

# The grade's clock periods, read ahead of each mode's constraints; make names the file.
if {![info exists ::env(SDC_GRADE)] || $::env(SDC_GRADE) eq ""} {
    error "settings: speed grade s90 without its clock periods (SDC_GRADE)"
}
set SDC_GRADE $::env(SDC_GRADE)

# Floorplan. The block's pins, taken from the block's floorplan, which make builds first.
if {![info exists ::env(PIN_SOURCE_DEF)] || $::env(PIN_SOURCE_DEF) eq ""} {
    error "settings: speed grade s90 without the block's pins (PIN_SOURCE_DEF)"
}
set PIN_SOURCE_DEF $::env(PIN_SOURCE_DEF)

# Clock trunk. The grade's placement puts the filter bank's west taps in one tall region,
# whose drivers ran 0.31 pF wires to groups 450 um south and 520 um east of the spine, with
# 0.48 ns of slew, and the built tree read 3.393 ns and 0.112 ns of rise/fall difference in
# func_b. Sixteen regions in place of the block's twelve keep each region smaller: 3.279 ns,
# 0.084 ns and at most 0.39 ns of slew at a tree cell's input (run record r29).
set GRADE_TRUNK_REGIONS 16

# Routing. The grade's first layout failed sign-off's antenna check at one SRAM input
# (u_dechirp.g_buf[0] din0[30], a side-area ratio of 8,830 against 400), which the router
# reached through met2 and a via from met3 onto a landing pad on the pin, with 332 um of met4
# on the net. The route stage's rule buffers pins reached by a via alone, and here counts
# such a landing pad as no met4 wire, so every pin like it gets its own buffer (46 in that
# layout). The block's release layouts pass with the rule as it was and keep it.
set SRAM_ANTENNA_PADS 1
