# Layout settings of ratnagiri_csr4_2k where they differ from the four-channel derivative's, by stage
source flow/settings_csr4.tcl

# Design and kit. The dechirp buffers are two 2 KB SRAMs; the filter bank keeps its six 1 KB
# ones. Both masters get run-time views.
set DECHIRP_SRAM_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
lappend SRAM_MASTERS $DECHIRP_SRAM_MASTER
lappend ADDITIONAL_LEFS $BUILD_DIR/views/$DECHIRP_SRAM_MASTER.lef
lappend SLOW_LIB_FILES $BUILD_DIR/views/$DECHIRP_SRAM_MASTER.lib
lappend FAST_LIB_FILES $BUILD_DIR/views/$DECHIRP_SRAM_MASTER.lib

# Floorplan. Core width and height in um, fixed at this configuration's RTL freeze: the
# outline that 45% utilization gave (434,723 um2 of cells as scan twins, eight SRAMs), with
# the height raised to the filter-bank columns' 707 rows, the block's 1,923.04 um.
set CORE_SIZE {2669.38 1923.04}

# Macros: the derivative's six filter-bank slots, and one 2 KB SRAM in each dechirp row of the
# east column, at the derivative's 300 um inset. SRAM u_half[h] holds half h of all four
# channels at address 4 * index + channel, so the channel bits (addr[1:0]) sit beside the data
# pins and the index bits on the other edges. The south row is N and the north row FS, mirror
# images across the gap between them:
# - port 0 (fill and butterfly writes) has din0, wmask0 and addr0[1:0] at the west end of the
#   outer edge and addr0[8:2], csb0, web0 and clk0 low on the west edge, so all of it faces
#   the butterfly engine and the fill path to the west;
# - port 1 (butterfly and stream reads) has dout1, addr1[1:0] and clk1 on the edge that faces
#   the gap, where the capture registers and the result stream sit, and csb1 at the gap end
#   of the east edge;
# - only port 1's index bits (addr1[6:2] on the east edge, addr1[8:7] on the outer edge) lie
#   at the outer east corner, and their registers sit in the east halo beside them. These
#   gated registers are the far-corner sinks that the trial tree must check.
# Turned the other way (FN and S), port 0 would sit at the east end, 680 um further from its
# writers, for the sake of the seven index bits.
set DECHIRP_ROW_INSET 300.0
set DECHIRP_SRAM_COUNT 2
set MACRO_PLAN {
    {{^u_pfb\.u_hist\[0\]\.}          pfb_west     0 N}
    {{^u_pfb\.u_proto\[0\]\.}         pfb_west     1 N}
    {{^u_pfb\.u_hist\[1\]\.}          pfb_west     2 N}
    {{^u_pfb\.u_hist\[2\]\.}          pfb_east     0 FN}
    {{^u_pfb\.u_proto\[1\]\.}         pfb_east     1 FN}
    {{^u_pfb\.u_hist\[3\]\.}          pfb_east     2 FN}
    {{^u_dechirp\.u_half\[0\]\.}      dechirp_east 0 N}
    {{^u_dechirp\.u_half\[1\]\.}      dechirp_east 1 FS}
}

# Pins. The dechirp rows leave a gap of about 410 um at the east edge, under the derivative's
# 500 um window, so the result stream's 36 pins take the gap itself.
set RESULT_PIN_WINDOW dechirp_gap
