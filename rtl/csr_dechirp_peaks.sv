// Magnitude and delay-peak search of one dechirp spectrum.
// Bins arrive in natural order and leave as magnitudes two cycles later. A bin
// is a peak when it is at least its left neighbour and greater than its right
// one, wrapping at both ends, so bins 127 and 0 are judged after bin 127 has
// arrived. The four largest peaks are kept sorted, equal magnitudes ordered by
// the lower bin.
module csr_dechirp_peaks (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 sample_valid,
  input  logic [31:0]          sample,
  output logic                 magnitude_valid,
  output logic [6:0]           magnitude_bin,
  output logic [16:0]          magnitude,
  output logic [1:0]           in_flight,
  output logic                 done,
  output logic [3:0]           peak_valid,
  output logic [3:0][6:0]      peak_bin,
  output logic [3:0][16:0]     peak_magnitude
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               absolute_valid;
  logic        [15:0] absolute_i;
  logic        [15:0] absolute_q;
  logic        [15:0] larger;
  logic        [15:0] smaller;
  logic        [6:0]  next_bin;

  logic        [16:0] first;
  logic        [16:0] second;
  logic        [16:0] previous1;
  logic        [16:0] previous2;
  logic        [1:0]  wrap_step;

  logic               check_valid;
  logic        [6:0]  check_bin;
  logic        [16:0] check_magnitude;
  logic        [16:0] check_left;
  logic        [16:0] check_right;

  logic               candidate_valid;
  logic        [6:0]  candidate_bin;
  logic        [16:0] candidate_magnitude;
  logic        [3:0]  beats;

  // absolute values
  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_i <= '0;
      absolute_q <= '0;
    end else begin
      absolute_valid <= sample_valid & ~clear;
      if (sample_valid) begin
        absolute_i <= sample_i[15] ? 16'(-sample_i) : sample_i;
        absolute_q <= sample_q[15] ? 16'(-sample_q) : sample_q;
      end
    end
  end

  // magnitude, max + min/4 + min/8
  assign larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_bin <= '0;
      magnitude <= '0;
      next_bin <= '0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
      next_bin <= '0;
    end else begin
      magnitude_valid <= absolute_valid;
      if (absolute_valid) begin
        magnitude <= 17'(larger) + 17'(smaller >> 2) + 17'(smaller >> 3);
        magnitude_bin <= next_bin;
        next_bin <= next_bin + 7'd1;
      end
    end
  end

  // neighbour window
  // Bin b is judged when bin b+1 arrives. Bins 127 and 0 need the first two
  // magnitudes, which are kept, and are judged in the two cycles after the last.
  always_comb begin
    check_valid = 1'b0;
    check_bin = magnitude_bin - 7'd1;
    check_magnitude = previous1;
    check_left = previous2;
    check_right = magnitude;
    if (magnitude_valid) begin
      check_valid = magnitude_bin >= 7'd2;
    end else if (wrap_step == 2'd1) begin
      check_valid = 1'b1;
      check_bin = 7'd127;
      check_right = first;
    end else if (wrap_step == 2'd2) begin
      check_valid = 1'b1;
      check_bin = 7'd0;
      check_magnitude = first;
      check_left = previous1;
      check_right = second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
      previous1 <= '0;
      previous2 <= '0;
      wrap_step <= '0;
      done <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_bin <= '0;
      candidate_magnitude <= '0;
    end else if (clear) begin
      wrap_step <= '0;
      done <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (magnitude_valid) begin
        previous1 <= magnitude;
        previous2 <= previous1;
        if (magnitude_bin == 7'd0) begin
          first <= magnitude;
        end
        if (magnitude_bin == 7'd1) begin
          second <= magnitude;
        end
        if (magnitude_bin == 7'd127) begin
          wrap_step <= 2'd1;
        end
      end else if (wrap_step != 2'd0) begin
        wrap_step <= wrap_step + 2'd1;
        if (wrap_step == 2'd3) begin
          done <= 1'b1;
        end
      end
      candidate_valid <= check_valid && check_magnitude >= check_left && check_magnitude > check_right;
      candidate_bin <= check_bin;
      candidate_magnitude <= check_magnitude;
    end
  end

  // four largest peaks
  for (genvar k = 0; k < 4; k++) begin : g_beats
    assign beats[k] = !peak_valid[k]
      || candidate_magnitude > peak_magnitude[k]
      || (candidate_magnitude == peak_magnitude[k] && candidate_bin < peak_bin[k]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        take_candidate;
    logic        above_valid;
    logic [6:0]  above_bin;
    logic [16:0] above_magnitude;

    if (k == 0) begin : g_top
      assign take_candidate = 1'b1;
      assign above_valid = 1'b0;
      assign above_bin = '0;
      assign above_magnitude = '0;
    end else begin : g_lower
      assign take_candidate = !beats[k - 1];
      assign above_valid = peak_valid[k - 1];
      assign above_bin = peak_bin[k - 1];
      assign above_magnitude = peak_magnitude[k - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid[k] <= 1'b0;
        peak_bin[k] <= '0;
        peak_magnitude[k] <= '0;
      end else if (clear) begin
        peak_valid[k] <= 1'b0;
      end else if (candidate_valid && beats[k]) begin
        if (take_candidate) begin
          peak_valid[k] <= 1'b1;
          peak_bin[k] <= candidate_bin;
          peak_magnitude[k] <= candidate_magnitude;
        end else begin
          peak_valid[k] <= above_valid;
          peak_bin[k] <= above_bin;
          peak_magnitude[k] <= above_magnitude;
        end
      end
    end
  end

  assign in_flight = 2'(absolute_valid) + 2'(magnitude_valid);

endmodule
