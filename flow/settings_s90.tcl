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
