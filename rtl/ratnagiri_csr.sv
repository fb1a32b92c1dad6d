// Ratnagiri-CSR chirp sounding receiver core, NUM_CHANNELS tracked channels
// The four-channel derivative is this module under its own name, so that its views cannot
// be taken for the three-channel block's. Its form with 2 KB dechirp memories keeps that
// name and exists only at four channels.
`ifdef CSR_DECHIRP_2K
`ifndef CSR_FOUR_CHANNELS
`define CSR_FOUR_CHANNELS
`endif
`endif
`ifdef CSR_FOUR_CHANNELS
module ratnagiri_csr4 #(
  parameter int NUM_CHANNELS = 4
) (
`else
module ratnagiri_csr #(
  parameter int NUM_CHANNELS = 3
) (
`endif
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        core_rst_n,
  input  logic [11:0] adc_data,
  input  logic        adc_ovr,
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,
  output logic        res_clk,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched into the netlist, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic core_clk;
  logic reg_clk_int;
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic reg_rst_n_core;
  logic sel_b;
  logic en_a;
  logic en_b;

  // Control and core bus
  logic        run;
  logic        track_en;
  logic [3:0]  out_shift;
  logic        cb_req;
  logic        cb_we;
  logic [7:0]  cb_addr;
  logic [31:0] cb_wdata;
  logic [31:0] cb_rdata;
  logic [NUM_CHANNELS-1:0][31:0] rot_rdata;
  logic        coef_req;
  logic        coef_we;
  logic [9:0]  coef_index;
  logic [13:0] coef_wdata;
  logic [13:0] coef_rdata;

  // Filter bank outputs
  logic        br_valid;
  logic [7:0]  br_k;
  logic [31:0] br_frame;
  logic [NUM_CHANNELS-1:0][17:0] br_data;
  logic        ovr_pulse;
  logic        sat_pulse;
  logic [31:0] frame_count;

  // Rotators and tracker
  logic [NUM_CHANNELS-1:0]       corr_valid;
  logic [NUM_CHANNELS-1:0][31:0] corr_freq;
  logic [NUM_CHANNELS-1:0][31:0] corr_sweep;
  logic [NUM_CHANNELS-1:0]       step_valid;
  logic [NUM_CHANNELS-1:0][15:0] step;
  logic [NUM_CHANNELS-1:0][4:0]  trk_kf;
  logic [NUM_CHANNELS-1:0][4:0]  trk_ks;
  logic [NUM_CHANNELS-1:0]       trk_en;
  logic [NUM_CHANNELS-1:0][15:0] trk_target;
  logic [NUM_CHANNELS-1:0]       fs_valid;
  logic [NUM_CHANNELS-1:0][31:0] fs_frame;
  logic [NUM_CHANNELS-1:0][15:0] fs_i;
  logic [NUM_CHANNELS-1:0][15:0] fs_q;

  // Dechirp and stream
  logic        st_valid;
  logic [31:0] st_data;
  logic        st_last;
  logic        st_ready;
  logic        res_drop_pulse;
  logic        fill_half;
  logic [6:0]  fill_index;
  logic [15:0] spectrum_number;

  csr_clk_ctrl u_clk_ctrl (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .scan_clk        (scan_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .sel_b           (sel_b),
    .core_clk        (core_clk),
    .reg_clk_int     (reg_clk_int),
    .core_rst_n_sync (core_rst_n_sync),
    .reg_rst_n_sync  (reg_rst_n_sync),
    .reg_rst_n_core  (reg_rst_n_core),
    .en_a            (en_a),
    .en_b            (en_b)
  );

  csr_regs #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_regs (
    .reg_clk         (reg_clk_int),
    .reg_rst_n       (reg_rst_n_sync),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sel_b           (sel_b),
    .clk_a_on        (en_a),
    .clk_b_on        (en_b),
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .xfer_rst_n      (reg_rst_n_core),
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

  // Core bus read data, zero from every unit not addressed
  always_comb begin
    cb_rdata = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      cb_rdata = cb_rdata | rot_rdata[c];
    end
  end

  csr_pfb #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_pfb (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .run         (run),
    .coef_req    (coef_req),
    .coef_we     (coef_we),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata),
    .br_valid    (br_valid),
    .br_k        (br_k),
    .br_frame    (br_frame),
    .br_data     (br_data),
    .ovr_pulse   (ovr_pulse),
    .sat_pulse   (sat_pulse),
    .frame_count (frame_count)
  );

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_rot
    csr_rotator #(
      .CHANNEL      (c),
      .BANK_LATENCY (7)
    ) u_rot (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .br_valid   (br_valid),
      .br_k       (br_k),
      .br_frame   (br_frame),
      .br_data    (br_data[c]),
      .out_shift  (out_shift),
      .cb_req     (cb_req),
      .cb_we      (cb_we),
      .cb_addr    (cb_addr),
      .cb_wdata   (cb_wdata),
      .cb_rdata   (rot_rdata[c]),
      .corr_valid (corr_valid[c]),
      .corr_freq  (corr_freq[c]),
      .corr_sweep (corr_sweep[c]),
      .step_valid (step_valid[c]),
      .step       (step[c]),
      .trk_kf     (trk_kf[c]),
      .trk_ks     (trk_ks[c]),
      .trk_en     (trk_en[c]),
      .trk_target (trk_target[c]),
      .fs_valid   (fs_valid[c]),
      .fs_frame   (fs_frame[c]),
      .fs_i       (fs_i[c]),
      .fs_q       (fs_q[c])
    );
  end

  csr_tracker #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_track (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .track_en   (track_en),
    .trk_kf     (trk_kf),
    .trk_ks     (trk_ks),
    .trk_en     (trk_en),
    .trk_target (trk_target),
    .fs_valid   (fs_valid),
    .fs_frame   (fs_frame),
    .fs_i       (fs_i),
    .fs_q       (fs_q),
    .corr_valid (corr_valid),
    .corr_freq  (corr_freq),
    .corr_sweep (corr_sweep),
    .step_valid (step_valid),
    .step       (step)
  );

  // The rotators run in lockstep, so channel 0 stands for all in the frame timing.
  csr_dechirp #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_dechirp (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .run             (run),
    .fs_valid        (fs_valid[0]),
    .fs_frame        (fs_frame[0]),
    .fs_i            (fs_i),
    .fs_q            (fs_q),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .st_last         (st_last),
    .st_ready        (st_ready),
    .res_drop_pulse  (res_drop_pulse),
    .fill_half       (fill_half),
    .fill_index      (fill_index),
    .spectrum_number (spectrum_number)
  );

  csr_stream u_stream (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .st_valid  (st_valid),
    .st_data   (st_data),
    .st_last   (st_last),
    .st_ready  (st_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (res_ready),
    .res_clk   (res_clk)
  );

  assign scan_out = '0;

endmodule
