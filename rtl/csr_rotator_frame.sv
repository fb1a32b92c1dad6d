// Frame-phase rotation and output scaling of one channel's frame sample.
// The finished accumulators are rotated by the frame phase with a shift-and-add multiplier
// that takes one bit of cosine and sine a cycle, most significant first, so that each part
// is the exact sum of two products after sixteen cycles. Each part is then shifted by
// OUT_SHIFT and saturated to 16 bits, and fs_valid follows start by exactly 34 cycles.
module csr_rotator_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [26:0] acc_i,
  input  logic [26:0] acc_q,
  input  logic [15:0] rotation_cos,
  input  logic [15:0] rotation_sin,
  input  logic [3:0]  out_shift,
  output logic        fs_valid,
  output logic [15:0] fs_i,
  output logic [15:0] fs_q
);

  logic               active;
  logic               quadrature;
  logic [3:0]         bit_index;
  logic               finish_i;
  logic               finish_q;
  logic signed [26:0] hold_i;
  logic signed [26:0] hold_q;
  logic signed [27:0] pair;
  logic               cos_bit;
  logic               sin_bit;
  logic signed [27:0] term;
  logic               subtract;
  logic signed [43:0] term_wide;
  logic signed [43:0] doubled;
  logic signed [43:0] partial;
  logic signed [29:0] scaled;
  logic [15:0]        saturated;
  logic [15:0]        out_i;

  // sequence: sixteen steps for I, then sixteen for Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      quadrature <= 1'b0;
      bit_index <= '0;
      finish_i <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      finish_i <= active && !quadrature && bit_index == 4'd0;
      finish_q <= active && quadrature && bit_index == 4'd0;
      if (start) begin
        active <= 1'b1;
        quadrature <= 1'b0;
        bit_index <= 4'd15;
      end else if (active) begin
        bit_index <= bit_index - 4'd1;
        if (bit_index == 4'd0) begin
          active <= !quadrature;
          quadrature <= 1'b1;
        end
      end
    end
  end

  // Operands. pair holds I + Q while the I part runs and Q - I for the Q part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      pair <= '0;
    end else if (start) begin
      hold_i <= $signed(acc_i);
      hold_q <= $signed(acc_q);
      pair <= 28'($signed(acc_i)) + 28'($signed(acc_q));
    end else if (active && !quadrature && bit_index == 4'd0) begin
      pair <= 28'(hold_q) - 28'(hold_i);
    end
  end

  // I = Icos + Qsin, Q = Qcos - Isin; bit 15 of a twiddle weighs -2^15
  assign cos_bit = rotation_cos[bit_index];
  assign sin_bit = rotation_sin[bit_index];

  always_comb begin
    term = '0;
    subtract = 1'b0;
    if (cos_bit && sin_bit) begin
      term = pair;
    end else if (cos_bit) begin
      term = quadrature ? 28'(hold_q) : 28'(hold_i);
    end else if (sin_bit) begin
      term = quadrature ? 28'(hold_i) : 28'(hold_q);
      subtract = quadrature;
    end
    if (bit_index == 4'd15) begin
      subtract = !subtract;
    end
  end

  assign term_wide = 44'(term);
  assign doubled = bit_index == 4'd15 ? '0 : partial <<< 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (active) begin
      partial <= subtract ? doubled - term_wide : doubled + term_wide;
    end
  end

  // scaling and saturation
  assign scaled = 30'(partial >>> 14) >>> out_shift;

  always_comb begin
    if (scaled > 30'sd32767) begin
      saturated = 16'h7fff;
    end else if (scaled < -30'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      fs_i <= '0;
      fs_q <= '0;
      fs_valid <= 1'b0;
    end else begin
      if (finish_i) begin
        out_i <= saturated;
      end
      if (finish_q) begin
        fs_i <= out_i;
        fs_q <= saturated;
      end
      fs_valid <= finish_q;
    end
  end

endmodule
