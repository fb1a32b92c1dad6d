# Layout settings of ratnagiri_csr4 where they differ from the block's, by stage

# Design
set DESIGN_NAME ratnagiri_csr4
set SYNTH_NETLIST $BUILD_DIR/synth/$DESIGN_NAME.v

# Floorplan. The outline is not frozen yet, so the floorplan stage sizes the core from
# CORE_UTILIZATION over the core less the keep-out, at CORE_WIDTH_OVER_HEIGHT.
set CORE_SIZE {}

# Macros: the block's nine slots and one for the fourth dechirp buffer, at the north end of
# the east dechirp column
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
    {{^u_dechirp\..*\[3\]\.u_buf\.}   dechirp_east 1 FN}
}
