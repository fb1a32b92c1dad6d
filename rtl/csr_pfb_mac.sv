// Eight multiply-accumulates of the filter bank, four register stages
module csr_pfb_mac (
  input  logic             clk,
  input  logic [7:0][11:0] tap_sample,
  input  logic [7:0][13:0] tap_coefficient,
  output logic [19:0]      sum
);

  logic [7:0][25:0]   product;
  logic signed [27:0] product_wide [8];
  logic signed [27:0] partial_sum [2];

  // Multipliers
  for (genvar m = 0; m < 8; m++) begin : g_tap
    csr_pfb_multiplier u_multiplier (
      .clk         (clk),
      .sample      (tap_sample[m]),
      .coefficient (tap_coefficient[m]),
      .product     (product[m])
    );

    assign product_wide[m] = 28'($signed(product[m]));
  end

  // Adder tree, stage 1
  always_ff @(posedge clk) begin
    partial_sum[0] <= product_wide[0] + product_wide[1] + product_wide[2] + product_wide[3];
    partial_sum[1] <= product_wide[4] + product_wide[5] + product_wide[6] + product_wide[7];
  end

  // Adder tree, stage 2, keeping bits 28:9 of the full sum
  always_ff @(posedge clk) begin
    sum <= 20'((29'(partial_sum[0]) + 29'(partial_sum[1])) >>> 9);
  end

endmodule
