# Picture of a stage's layout, read from its DEF: PICTURE_DEF in, PICTURE_PNG out
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires; the grid would hide them
save_image -resolution 1.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE_PNG)
