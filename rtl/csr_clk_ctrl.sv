// Clock and reset control. The core clock is one of clk_a, clk_b or scan_clk, each passed
// through its own latch clock gate and combined by inverters and a NAND, so that every
// core_clk pulse is a whole high phase of one source. A side may enable its gate only while
// it holds an ownership token, which the other side hands over after its gate is closed, so
// the two sides never run together even when the select changes during a switch. Both
// sides are reset to off by core_rst_n, and the selected side restarts after the release.
module csr_clk_ctrl (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic sel_b,
  output logic core_clk,
  output logic reg_clk_int,
  output logic core_rst_n_sync,
  output logic reg_rst_n_sync,
  output logic reg_rst_n_core,
  output logic en_a,
  output logic en_b
);

  logic rst_a_n;
  logic rst_b_n;
  logic sel_b_a;
  logic sel_b_b;
  logic token_a;
  logic token_b;
  logic token_b_seen_a;
  logic token_a_seen_b;
  logic owner_a;
  logic owner_b;
  logic want_a;
  logic want_b;
  logic stage_a;
  logic stage_b;
  logic gclk_a;
  logic gclk_b;
  logic gclk_s;
  logic gclk_a_n;
  logic gclk_b_n;
  logic gclk_s_n;
  logic reg_enable;
  logic greg;
  logic greg_n;
  logic gscan_reg;
  logic gscan_reg_n;

  // Side resets
  csr_reset_sync u_rst_a (
    .clk       (clk_a),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_a_n)
  );

  csr_reset_sync u_rst_b (
    .clk       (clk_b),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_b_n)
  );

  // The select synchronizers are never reset, so that each side knows the select as soon
  // as its own reset lets go and the unselected side never starts for a few cycles.
  csr_sync u_sel_a (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     (sel_b),
    .q     (sel_b_a)
  );

  csr_sync u_sel_b (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     (sel_b),
    .q     (sel_b_b)
  );

  // Token crossings
  csr_sync u_token_b_seen_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (token_b),
    .q     (token_b_seen_a)
  );

  csr_sync u_token_a_seen_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (token_a),
    .q     (token_a_seen_b)
  );

  // a owns the token while the two token bits are equal, b while they differ
  assign owner_a = (token_a == token_b_seen_a);
  assign owner_b = (token_b != token_a_seen_b);
  assign want_a = owner_a & ~sel_b_a & ~test_mode;
  assign want_b = owner_b & sel_b_b & ~test_mode;

  // a side enable and hand-over
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      stage_a <= 1'b0;
      en_a <= 1'b0;
      token_a <= 1'b0;
    end else begin
      stage_a <= want_a;
      en_a <= stage_a & want_a;
      if (owner_a && sel_b_a && !stage_a && !en_a) begin
        token_a <= ~token_a;
      end
    end
  end

  // b side enable and hand-over
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      stage_b <= 1'b0;
      en_b <= 1'b0;
      token_b <= 1'b0;
    end else begin
      stage_b <= want_b;
      en_b <= stage_b & want_b;
      if (owner_b && !sel_b_b && !stage_b && !en_b) begin
        token_b <= ~token_b;
      end
    end
  end

  // Core clock mux
  csr_clock_gate_plain u_gate_a (
    .clk       (clk_a),
    .enable    (en_a),
    .gated_clk (gclk_a)
  );

  csr_clock_gate_plain u_gate_b (
    .clk       (clk_b),
    .enable    (en_b),
    .gated_clk (gclk_b)
  );

  csr_clock_gate_plain u_gate_s (
    .clk       (scan_clk),
    .enable    (test_mode),
    .gated_clk (gclk_s)
  );

  csr_clock_inv u_inv_a (
    .a (gclk_a),
    .y (gclk_a_n)
  );

  csr_clock_inv u_inv_b (
    .a (gclk_b),
    .y (gclk_b_n)
  );

  csr_clock_inv u_inv_s (
    .a (gclk_s),
    .y (gclk_s_n)
  );

  csr_clock_nand3 u_core_nand (
    .a (gclk_a_n),
    .b (gclk_b_n),
    .c (gclk_s_n),
    .y (core_clk)
  );

  // Register clock mux
  assign reg_enable = ~test_mode;

  csr_clock_gate_plain u_gate_reg (
    .clk       (reg_clk),
    .enable    (reg_enable),
    .gated_clk (greg)
  );

  csr_clock_gate_plain u_gate_scan_reg (
    .clk       (scan_clk),
    .enable    (test_mode),
    .gated_clk (gscan_reg)
  );

  csr_clock_inv u_inv_reg (
    .a (greg),
    .y (greg_n)
  );

  csr_clock_inv u_inv_scan_reg (
    .a (gscan_reg),
    .y (gscan_reg_n)
  );

  csr_clock_nand2 u_reg_nand (
    .a (greg_n),
    .b (gscan_reg_n),
    .y (reg_clk_int)
  );

  // Domain resets
  csr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  csr_reset_sync u_reg_rst (
    .clk       (reg_clk_int),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // The register reset on core_clk, for the core side of the register crossing
  csr_reset_sync u_reg_core_rst (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_core)
  );

  // Checked once both side resets have let go. In simulation an enable whose reset is low
  // from time 0 keeps its start value until the first edge of its own clock.
  a_side_a_exclusive: assert property (@(posedge clk_a) !(rst_a_n && rst_b_n && en_a && en_b));
  a_side_b_exclusive: assert property (@(posedge clk_b) !(rst_a_n && rst_b_n && en_b && en_a));

endmodule
