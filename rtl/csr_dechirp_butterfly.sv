// Radix-2 butterfly datapath of the dechirp transform.
// Each butterfly enters as two words, B and then A, in consecutive cycles.
// Two multipliers are shared between the real and the imaginary part of the
// twiddled B, each split into two 16x8 halves over two register stages. The
// results leave as two words, A' and then B', seven and eight cycles after B
// entered.
module csr_dechirp_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_phase,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_twiddle,
  output logic        out_valid,
  output logic        out_second,
  output logic [31:0] out_data,
  output logic        busy
);

  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  logic        [31:0] previous_data;
  logic        [31:0] a_first;
  logic        [31:0] a_second;

  logic               operand_valid;
  logic               operand_phase;
  logic signed [15:0] operand_x1;
  logic signed [15:0] operand_x2;
  logic signed [15:0] operand_c1;
  logic signed [15:0] operand_c2;

  logic               partial_valid;
  logic               partial_phase;
  logic signed [24:0] partial_low1;
  logic signed [23:0] partial_high1;
  logic signed [24:0] partial_low2;
  logic signed [23:0] partial_high2;

  logic               product_valid;
  logic               product_phase;
  logic signed [31:0] product1;
  logic signed [31:0] product2;

  logic               twiddled_valid;
  logic               twiddled_phase;
  logic signed [17:0] twiddled;
  logic signed [17:0] twiddled_real;

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic signed [18:0] difference_real;
  logic signed [18:0] difference_imag;

  logic               half_valid;
  logic signed [17:0] half_a_real;
  logic signed [17:0] half_a_imag;
  logic signed [17:0] half_b_real;
  logic signed [17:0] half_b_imag;

  logic               result_valid;
  logic               result_second;
  logic        [31:0] result_a;
  logic        [31:0] result_b;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  csr_sincos_rom u_rom (
    .index     ({1'b0, in_twiddle, 3'b000}),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // operands
  // B is used twice, for the real part (B_re*c + B_im*s) and then for the
  // imaginary part (B_im*c - B_re*s), while A follows it through the input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_data <= '0;
      a_first <= '0;
      operand_valid <= 1'b0;
      operand_phase <= 1'b0;
      operand_x1 <= '0;
      operand_x2 <= '0;
      operand_c1 <= '0;
      operand_c2 <= '0;
    end else begin
      previous_data <= in_data;
      operand_valid <= in_valid & ~clear;
      operand_phase <= in_phase;
      if (in_valid && in_phase) begin
        a_first <= in_data;
      end
      if (in_valid) begin
        operand_c1 <= cos_value;
        if (!in_phase) begin
          operand_x1 <= in_data[31:16];
          operand_x2 <= in_data[15:0];
          operand_c2 <= sin_value;
        end else begin
          operand_x1 <= previous_data[15:0];
          operand_x2 <= previous_data[31:16];
          operand_c2 <= -sin_value;
        end
      end
    end
  end

  // multiplier, first half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_phase <= 1'b0;
      partial_low1 <= '0;
      partial_high1 <= '0;
      partial_low2 <= '0;
      partial_high2 <= '0;
    end else begin
      partial_valid <= operand_valid & ~clear;
      partial_phase <= operand_phase;
      if (operand_valid) begin
        partial_low1 <= operand_x1 * $signed({1'b0, operand_c1[7:0]});
        partial_high1 <= operand_x1 * $signed(operand_c1[15:8]);
        partial_low2 <= operand_x2 * $signed({1'b0, operand_c2[7:0]});
        partial_high2 <= operand_x2 * $signed(operand_c2[15:8]);
      end
    end
  end

  // multiplier, second half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_phase <= 1'b0;
      product1 <= '0;
      product2 <= '0;
      a_second <= '0;
    end else begin
      product_valid <= partial_valid & ~clear;
      product_phase <= partial_phase;
      if (partial_valid) begin
        product1 <= (32'(partial_high1) <<< 8) + 32'(partial_low1);
        product2 <= (32'(partial_high2) <<< 8) + 32'(partial_low2);
      end
      if (partial_valid && partial_phase) begin
        a_second <= a_first;
      end
    end
  end

  // complex sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddled_valid <= 1'b0;
      twiddled_phase <= 1'b0;
      twiddled <= '0;
      twiddled_real <= '0;
    end else begin
      twiddled_valid <= product_valid & ~clear;
      twiddled_phase <= product_phase;
      if (product_valid) begin
        twiddled <= 18'((33'(product1) + 33'(product2)) >>> 14);
      end
      if (twiddled_valid && !twiddled_phase) begin
        twiddled_real <= twiddled;
      end
    end
  end

  // butterfly sums, halved
  assign a_real = a_second[31:16];
  assign a_imag = a_second[15:0];
  assign sum_real = 19'(a_real) + 19'(twiddled_real);
  assign sum_imag = 19'(a_imag) + 19'(twiddled);
  assign difference_real = 19'(a_real) - 19'(twiddled_real);
  assign difference_imag = 19'(a_imag) - 19'(twiddled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_a_real <= '0;
      half_a_imag <= '0;
      half_b_real <= '0;
      half_b_imag <= '0;
    end else begin
      half_valid <= twiddled_valid & twiddled_phase & ~clear;
      if (twiddled_valid && twiddled_phase) begin
        half_a_real <= 18'(sum_real >>> 1);
        half_a_imag <= 18'(sum_imag >>> 1);
        half_b_real <= 18'(difference_real >>> 1);
        half_b_imag <= 18'(difference_imag >>> 1);
      end
    end
  end

  // saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_second <= 1'b0;
      result_a <= '0;
      result_b <= '0;
    end else begin
      result_valid <= half_valid & ~clear;
      result_second <= result_valid & ~clear;
      if (half_valid) begin
        result_a <= {sat16(half_a_real), sat16(half_a_imag)};
        result_b <= {sat16(half_b_real), sat16(half_b_imag)};
      end
    end
  end

  assign out_valid = result_valid | result_second;
  assign out_second = result_second;
  assign out_data = result_second ? result_b : result_a;
  assign busy = operand_valid | partial_valid | product_valid | twiddled_valid | half_valid | result_valid | result_second;

endmodule
