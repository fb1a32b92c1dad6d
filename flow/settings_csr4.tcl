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

# The clock trunk takes the block's values (flow/trunk.tcl).
