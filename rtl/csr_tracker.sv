// Shared tracker: measures each channel's phase step from frame to frame and returns the
// loop corrections to its rotator. After every frame it takes the channels in turn, forms the
// product of the new sample with the conjugate of the kept one, and finds its angle with a
// vectoring CORDIC. The clock is gated open from fs_valid until the last pulse has cleared.
module csr_tracker #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              track_en,
  input  logic [NUM_CHANNELS-1:0][4:0]      trk_kf,
  input  logic [NUM_CHANNELS-1:0][4:0]      trk_ks,
  input  logic [NUM_CHANNELS-1:0]           trk_en,
  input  logic [NUM_CHANNELS-1:0][15:0]     trk_target,
  input  logic [NUM_CHANNELS-1:0]           fs_valid,
  input  logic [NUM_CHANNELS-1:0][31:0]     fs_frame,
  input  logic [NUM_CHANNELS-1:0][15:0]     fs_i,
  input  logic [NUM_CHANNELS-1:0][15:0]     fs_q,
  output logic [NUM_CHANNELS-1:0]           corr_valid,
  output logic [NUM_CHANNELS-1:0][31:0]     corr_freq,
  output logic [NUM_CHANNELS-1:0][31:0]     corr_sweep,
  output logic [NUM_CHANNELS-1:0]           step_valid,
  output logic [NUM_CHANNELS-1:0][15:0]     step
);

  localparam int ChannelBits = NUM_CHANNELS > 1 ? $clog2(NUM_CHANNELS) : 1;
  localparam logic [ChannelBits-1:0] LastChannel = ChannelBits'(NUM_CHANNELS - 1);

  // Slot of one channel, in cycles: four products, two more for the multiplier, fold,
  // sixteen iterations and the output
  localparam logic [4:0] LastCount = 5'd23;

  logic                   gate_enable;
  logic                   gated_clk;
  logic                   busy;
  logic [ChannelBits-1:0] channel;
  logic [4:0]             count;

  logic [NUM_CHANNELS-1:0][15:0] previous_i;
  logic [NUM_CHANNELS-1:0][15:0] previous_q;

  logic [15:0]        current_i;
  logic [15:0]        current_q;
  logic [15:0]        kept_i;
  logic [15:0]        kept_q;
  logic signed [15:0] multiplier_a;
  logic signed [15:0] multiplier_b;
  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;
  logic [31:0]        product;

  logic [15:0]        angle;
  logic               full_history;
  logic [15:0]        error;
  logic signed [31:0] error_scaled;
  logic               step_pulse_any;
  logic [NUM_CHANNELS-1:0] step_pulse;
  logic [NUM_CHANNELS-1:0] corr_pulse;
  logic [15:0]        step_value;
  logic [31:0]        corr_freq_value;
  logic [31:0]        corr_sweep_value;

  // Clock gate. It is also open while the reset is held, so that the gated registers are
  // cleared at the same core_clk edges as the rest of the core when the reset has no falling
  // edge in simulation.
  assign step_pulse_any = |step_pulse;
  assign gate_enable = |fs_valid || busy || step_pulse_any || !rst_n;

  csr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // channel sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= '0;
      count <= '0;
    end else if (!busy) begin
      busy <= |fs_valid;
      channel <= '0;
      count <= '0;
    end else if (count == LastCount) begin
      busy <= channel != LastChannel;
      channel <= channel == LastChannel ? '0 : channel + 1'b1;
      count <= '0;
    end else begin
      count <= count + 5'd1;
    end
  end

  // Kept samples. A channel's kept sample is replaced once its last product has been
  // issued, whether or not its loop is enabled.
  assign current_i = fs_i[channel];
  assign current_q = fs_q[channel];
  assign kept_i = previous_i[channel];
  assign kept_q = previous_q[channel];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (busy && count == 5'd3) begin
      previous_i[channel] <= current_i;
      previous_q[channel] <= current_q;
    end
  end

  // products: I*I', Q*Q', Q*I', I*Q'
  always_comb begin
    case (count[1:0])
      2'd0: begin
        multiplier_a = $signed(current_i);
        multiplier_b = $signed(kept_i);
      end
      2'd1: begin
        multiplier_a = $signed(current_q);
        multiplier_b = $signed(kept_q);
      end
      2'd2: begin
        multiplier_a = $signed(current_q);
        multiplier_b = $signed(kept_i);
      end
      default: begin
        multiplier_a = $signed(current_i);
        multiplier_b = $signed(kept_q);
      end
    endcase
  end

  // Two-stage multiplier, split on the low byte of b
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
      product <= '0;
    end else begin
      low_partial <= 25'(multiplier_a) * $signed({17'd0, multiplier_b[7:0]});
      high_partial <= 24'(multiplier_a) * 24'($signed(multiplier_b[15:8]));
      product <= 32'((32'(high_partial) <<< 8) + 32'(low_partial));
    end
  end

  // phase step
  csr_tracker_cordic u_cordic (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .load_x     (busy && count == 5'd2),
    .add_x      (busy && count == 5'd3),
    .load_y     (busy && count == 5'd4),
    .subtract_y (busy && count == 5'd5),
    .fold       (busy && count == 5'd6),
    .iterate    (busy && count >= 5'd7 && count != LastCount),
    .iteration  (4'(count - 5'd7)),
    .product    (product),
    .angle      (angle)
  );

  // loop corrections
  assign full_history = fs_frame[channel] >= 32'd8;
  assign error = angle - trk_target[channel];
  assign error_scaled = $signed({{8{error[15]}}, error, 8'd0});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pulse <= '0;
      corr_pulse <= '0;
      step_value <= '0;
      corr_freq_value <= '0;
      corr_sweep_value <= '0;
    end else begin
      step_pulse <= '0;
      corr_pulse <= '0;
      if (busy && count == LastCount && full_history) begin
        step_pulse[channel] <= 1'b1;
        corr_pulse[channel] <= track_en && trk_en[channel];
        step_value <= angle;
        corr_freq_value <= error_scaled >>> trk_kf[channel];
        corr_sweep_value <= error_scaled >>> trk_ks[channel];
      end
    end
  end

  // One set of output registers serves every channel, told apart by the valid bits
  assign step_valid = step_pulse;
  assign corr_valid = corr_pulse;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    assign step[c] = step_value;
    assign corr_freq[c] = corr_freq_value;
    assign corr_sweep[c] = corr_sweep_value;
  end

  // The checks wait for the reset to let go, because the first core_clk edges sample
  // registers that they are only then clearing.
  a_burst_before_next_frame: assert property (@(posedge clk)
    rst_n !== 1'b1 || busy !== 1'b1 || fs_valid === '0);

  a_channels_in_lockstep: assert property (@(posedge clk)
    rst_n !== 1'b1 || (|(fs_valid ^ {NUM_CHANNELS{fs_valid[0]}})) !== 1'b1);

endmodule
