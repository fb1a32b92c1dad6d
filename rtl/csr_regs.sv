// Register block: the register port on reg_clk and the control and status registers on
// the core clock, joined by a four-phase crossing.
module csr_regs #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        sel_b,
  input  logic        clk_a_on,
  input  logic        clk_b_on,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_rst_n,
  output logic        run,
  output logic        track_en,
  output logic [3:0]  out_shift,
  output logic        cb_req,
  output logic        cb_we,
  output logic [7:0]  cb_addr,
  output logic [31:0] cb_wdata,
  input  logic [31:0] cb_rdata,
  output logic        coef_req,
  output logic        coef_we,
  output logic [9:0]  coef_index,
  output logic [13:0] coef_wdata,
  input  logic [13:0] coef_rdata,
  input  logic        ovr_pulse,
  input  logic        sat_pulse,
  input  logic        res_drop_pulse,
  input  logic        fill_half,
  input  logic [6:0]  fill_index,
  input  logic [15:0] spectrum_number,
  input  logic [31:0] frame_count
);

  logic        xfer_req;
  logic        xfer_we;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  csr_regs_host #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_host (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .sel_b      (sel_b),
    .clk_a_on   (clk_a_on),
    .clk_b_on   (clk_b_on),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  csr_regs_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .xfer_rst_n      (xfer_rst_n),
    .xfer_req        (xfer_req),
    .xfer_we         (xfer_we),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .run             (run),
    .track_en        (track_en),
    .out_shift       (out_shift),
    .cb_req          (cb_req),
    .cb_we           (cb_we),
    .cb_addr         (cb_addr),
    .cb_wdata        (cb_wdata),
    .cb_rdata        (cb_rdata),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .ovr_pulse       (ovr_pulse),
    .sat_pulse       (sat_pulse),
    .res_drop_pulse  (res_drop_pulse),
    .fill_half       (fill_half),
    .fill_index      (fill_index),
    .spectrum_number (spectrum_number),
    .frame_count     (frame_count)
  );

endmodule
