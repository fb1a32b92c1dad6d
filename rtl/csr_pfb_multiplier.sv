// Two-stage signed 12 x 14 multiplier
module csr_pfb_multiplier (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [13:0] coefficient,
  output logic [25:0] product
);

  logic signed [19:0] sample_wide;
  logic signed [19:0] coefficient_low;
  logic signed [19:0] coefficient_high;
  logic signed [19:0] low_partial;
  logic signed [19:0] high_partial;
  logic signed [25:0] high_shifted;

  assign sample_wide = 20'($signed(sample));
  assign coefficient_low = 20'({1'b0, coefficient[6:0]});
  assign coefficient_high = 20'($signed(coefficient[13:7]));

  // Stage 1: the coefficient is split at bit 7, so each half is a 12 x 7 product
  always_ff @(posedge clk) begin
    low_partial <= sample_wide * coefficient_low;
    high_partial <= sample_wide * coefficient_high;
  end

  // Stage 2: recombine
  assign high_shifted = 26'(high_partial) <<< 7;

  always_ff @(posedge clk) begin
    product <= high_shifted + 26'(low_partial);
  end

endmodule
