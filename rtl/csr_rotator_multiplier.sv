// Two-stage signed multiplier, split on the low byte of b
module csr_rotator_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LowWidth = A_WIDTH + 9;
  localparam int HighWidth = A_WIDTH + B_WIDTH - 8;
  localparam int ProductWidth = A_WIDTH + B_WIDTH;

  logic signed [LowWidth-1:0]     low_a;
  logic signed [LowWidth-1:0]     low_b;
  logic signed [HighWidth-1:0]    high_a;
  logic signed [HighWidth-1:0]    high_b;
  logic signed [LowWidth-1:0]     low_partial;
  logic signed [HighWidth-1:0]    high_partial;
  logic signed [ProductWidth-1:0] low_wide;
  logic signed [ProductWidth-1:0] high_wide;

  // operands at the width of each partial product
  assign low_a = LowWidth'(a);
  assign low_b = LowWidth'($signed({1'b0, b[7:0]}));
  assign high_a = HighWidth'(a);
  assign high_b = HighWidth'($signed(b[B_WIDTH-1:8]));

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= low_a * low_b;
      high_partial <= high_a * high_b;
    end
  end

  // final sum
  assign low_wide = ProductWidth'(low_partial);
  assign high_wide = ProductWidth'(high_partial) <<< 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= high_wide + low_wide;
    end
  end

endmodule
