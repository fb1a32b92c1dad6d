// 512x32 SRAM, one read-write and one read port, active-high controls
module csr_sram_512x32 (
  input  logic        clk,
  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_cs,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_cs),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (~p1_cs),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
