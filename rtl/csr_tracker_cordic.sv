// Vectoring CORDIC for the tracker, one iteration a cycle.
// The products arrive one a cycle and are summed into x and y, the vector is folded into the
// right half-plane, and sixteen iterations turn it onto the x axis while z collects the angle
// in units of 2^-16 turn.
module csr_tracker_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_x,
  input  logic        add_x,
  input  logic        load_y,
  input  logic        subtract_y,
  input  logic        fold,
  input  logic        iterate,
  input  logic [3:0]  iteration,
  input  logic [31:0] product,
  output logic [15:0] angle
);

  logic signed [35:0] x;
  logic signed [35:0] y;
  logic [15:0]        z;
  logic signed [35:0] product_wide;
  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;
  logic [15:0]        step_angle;

  assign product_wide = 36'($signed(product));
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign angle = z;

  // atan(2^-i) in 2^-16 turn, rounded
  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      4'd13: step_angle = 16'd1;
      4'd14: step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (load_x) begin
      x <= product_wide;
    end else if (add_x) begin
      x <= x + product_wide;
    end else if (load_y) begin
      y <= product_wide;
    end else if (subtract_y) begin
      y <= y - product_wide;
    end else if (fold) begin
      if (x < 0) begin
        x <= -x;
        y <= -y;
        z <= 16'h8000;
      end else begin
        z <= '0;
      end
    end else if (iterate) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

endmodule
