// Channel rotator: a chirp NCO that mixes the filter bank's branch outputs into one
// complex sample a frame. Branch k is turned by the twiddle of k times the rounded bin, and
// the frame sum is then rotated by the frame phase, which collects the fractional part of
// FREQ once a frame. FREQ is ramped by SWEEP at the last branch, and the tracker's
// corrections land in FREQ and SWEEP during the following frame.
module csr_rotator #(
  parameter int CHANNEL = 0,
  parameter int BANK_LATENCY = 8,
  parameter int CORRECTION_BOUND = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        br_valid,
  input  logic [7:0]  br_k,
  input  logic [31:0] br_frame,
  input  logic [17:0] br_data,
  input  logic [3:0]  out_shift,
  input  logic        cb_req,
  input  logic        cb_we,
  input  logic [7:0]  cb_addr,
  input  logic [31:0] cb_wdata,
  output logic [31:0] cb_rdata,
  input  logic        corr_valid,
  input  logic [31:0] corr_freq,
  input  logic [31:0] corr_sweep,
  input  logic        step_valid,
  input  logic [15:0] step,
  output logic [4:0]  trk_kf,
  output logic [4:0]  trk_ks,
  output logic        trk_en,
  output logic [15:0] trk_target,
  output logic        fs_valid,
  output logic [31:0] fs_frame,
  output logic [15:0] fs_i,
  output logic [15:0] fs_q
);

  // Cycles from branch 255 at br_data to fs_valid, fixed by the pipeline below
  localparam int FrameLatency = 39;
  localparam int CorrectionWindow = CORRECTION_BOUND - BANK_LATENCY - FrameLatency;

  localparam logic [7:0] Base = 8'(8'h10 + 8 * CHANNEL);
  localparam logic [2:0] AddrFreq = 3'd0;
  localparam logic [2:0] AddrSweep = 3'd1;
  localparam logic [2:0] AddrConfig = 3'd2;
  localparam logic [2:0] AddrTarget = 3'd3;
  localparam logic [2:0] AddrStep = 3'd4;
  localparam logic [2:0] AddrPhase = 3'd5;
  localparam logic [2:0] AddrSample = 3'd6;

  logic        addressed;
  logic        write_freq;
  logic        write_sweep;
  logic        write_config;
  logic        write_target;
  logic [31:0] read_value;

  logic [31:0] freq;
  logic [31:0] sweep;
  logic [15:0] trk_step;
  logic [23:0] frame_phase;

  logic        frame_start;
  logic        frame_end;
  logic [7:0]  bin;
  logic [7:0]  bin_step;
  logic [7:0]  branch_phase;

  logic        mix_valid1;
  logic        mix_first1;
  logic        mix_last1;
  logic [17:0] mix_data1;
  logic [7:0]  mix_index1;
  logic        mix_valid2;
  logic        mix_first2;
  logic        mix_last2;
  logic [17:0] mix_data2;
  logic [15:0] mix_cos2;
  logic [15:0] mix_sin2;
  logic [4:3]  mix_valid;
  logic [4:3]  mix_first;
  logic [5:3]  mix_last;
  logic [15:0] branch_cos;
  logic [15:0] branch_sin;
  logic [33:0] product_cos;
  logic [33:0] product_sin;
  logic [26:0] acc_i;
  logic [26:0] acc_q;
  logic [26:0] acc_i_base;
  logic [26:0] acc_q_base;

  logic [15:0] phase_cos;
  logic [15:0] phase_sin;
  logic [15:0] rotation_cos;
  logic [15:0] rotation_sin;

  // register decode
  assign addressed = cb_addr[7:3] == Base[7:3];
  assign write_freq = cb_req && cb_we && addressed && cb_addr[2:0] == AddrFreq;
  assign write_sweep = cb_req && cb_we && addressed && cb_addr[2:0] == AddrSweep;
  assign write_config = cb_req && cb_we && addressed && cb_addr[2:0] == AddrConfig;
  assign write_target = cb_req && cb_we && addressed && cb_addr[2:0] == AddrTarget;

  always_comb begin
    case (cb_addr[2:0])
      AddrFreq: read_value = freq;
      AddrSweep: read_value = sweep;
      AddrConfig: read_value = {15'd0, trk_en, 3'd0, trk_ks, 3'd0, trk_kf};
      AddrTarget: read_value = {16'd0, trk_target};
      AddrStep: read_value = {{16{trk_step[15]}}, trk_step};
      AddrPhase: read_value = {8'd0, frame_phase};
      AddrSample: read_value = {fs_i, fs_q};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_rdata <= '0;
    end else if (cb_req) begin
      cb_rdata <= addressed && !cb_we ? read_value : '0;
    end
  end

  // tracker settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_kf <= '0;
      trk_ks <= '0;
      trk_en <= 1'b0;
      trk_target <= '0;
      trk_step <= '0;
    end else begin
      if (write_config) begin
        trk_kf <= cb_wdata[4:0];
        trk_ks <= cb_wdata[12:8];
        trk_en <= cb_wdata[16];
      end
      if (write_target) begin
        trk_target <= cb_wdata[15:0];
      end
      if (step_valid) begin
        trk_step <= step;
      end
    end
  end

  // frequency and sweep
  // A host write wins over the ramp and the correction of the same cycle. The ramp and a
  // correction never meet, because corrections land before branch 255.
  assign frame_start = br_valid && br_k == 8'd0;
  assign frame_end = br_valid && br_k == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      sweep <= '0;
    end else begin
      if (write_freq) begin
        freq <= cb_wdata;
      end else if (frame_end) begin
        freq <= freq + sweep;
      end else if (corr_valid) begin
        freq <= freq + corr_freq;
      end
      if (write_sweep) begin
        sweep <= cb_wdata;
      end else if (corr_valid) begin
        sweep <= sweep + corr_sweep;
      end
    end
  end

  // frame phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else if (frame_start && br_frame == '0) begin
      frame_phase <= '0;
    end else if (frame_end) begin
      frame_phase <= frame_phase + freq[23:0];
    end
  end

  // Rotation twiddle of the ending frame, taken before its phase moves on
  csr_sincos_rom u_phase_rom (
    .index     (frame_phase[23:14]),
    .cos_value (phase_cos),
    .sin_value (phase_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_cos <= '0;
      rotation_sin <= '0;
      fs_frame <= '0;
    end else if (frame_end) begin
      rotation_cos <= phase_cos;
      rotation_sin <= phase_sin;
      fs_frame <= br_frame;
    end
  end

  // Branch phase. Only the bin byte of the 32-bit per-cycle phase is kept, because the
  // rounded whole-bin step leaves the low 24 bits at zero.
  assign bin = freq[31:24] + 8'(freq[23]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_step <= '0;
      branch_phase <= '0;
    end else if (frame_start) begin
      bin_step <= bin;
      branch_phase <= bin;
    end else if (br_valid) begin
      branch_phase <= branch_phase + bin_step;
    end
  end

  // branch input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid1 <= 1'b0;
      mix_first1 <= 1'b0;
      mix_last1 <= 1'b0;
      mix_data1 <= '0;
      mix_index1 <= '0;
    end else begin
      mix_valid1 <= br_valid;
      mix_first1 <= frame_start;
      mix_last1 <= frame_end;
      mix_data1 <= br_data;
      mix_index1 <= frame_start ? 8'd0 : branch_phase;
    end
  end

  // branch twiddle
  csr_sincos_rom u_branch_rom (
    .index     ({mix_index1, 2'b00}),
    .cos_value (branch_cos),
    .sin_value (branch_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid2 <= 1'b0;
      mix_first2 <= 1'b0;
      mix_last2 <= 1'b0;
      mix_data2 <= '0;
      mix_cos2 <= '0;
      mix_sin2 <= '0;
    end else begin
      mix_valid2 <= mix_valid1;
      mix_first2 <= mix_first1;
      mix_last2 <= mix_last1;
      mix_data2 <= mix_data1;
      mix_cos2 <= branch_cos;
      mix_sin2 <= branch_sin;
    end
  end

  // complex mix
  csr_rotator_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_mix_cos (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mix_data2),
    .b       (mix_cos2),
    .product (product_cos)
  );

  csr_rotator_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_mix_sin (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mix_data2),
    .b       (mix_sin2),
    .product (product_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= '0;
      mix_first <= '0;
      mix_last <= '0;
    end else begin
      mix_valid <= {mix_valid[3], mix_valid2};
      mix_first <= {mix_first[3], mix_first2};
      mix_last <= {mix_last[4:3], mix_last2};
    end
  end

  // frame accumulation
  // Each product is shifted before it is summed, as the frame arithmetic requires.
  assign acc_i_base = mix_first[4] ? '0 : acc_i;
  assign acc_q_base = mix_first[4] ? '0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (mix_valid[4]) begin
      acc_i <= acc_i_base + 27'($signed(product_cos) >>> 14);
      acc_q <= acc_q_base - 27'($signed(product_sin) >>> 14);
    end
  end

  // frame rotation and output
  csr_rotator_frame u_frame (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mix_last[5]),
    .acc_i        (acc_i),
    .acc_q        (acc_q),
    .rotation_cos (rotation_cos),
    .rotation_sin (rotation_sin),
    .out_shift    (out_shift),
    .fs_valid     (fs_valid),
    .fs_i         (fs_i),
    .fs_q         (fs_q)
  );

  // Correction latency. Counted from fs_valid, which trails the frame's last sample at the
  // bank input by BANK_LATENCY + FrameLatency cycles. Every frame from 8 on gets a step.
  logic       correction_pending;
  logic [8:0] correction_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_pending <= 1'b0;
      correction_age <= '0;
    end else if (fs_valid && fs_frame >= 32'd8) begin
      correction_pending <= 1'b1;
      correction_age <= '0;
    end else if (step_valid) begin
      correction_pending <= 1'b0;
    end else if (correction_pending) begin
      correction_age <= correction_age + 9'd1;
    end
  end

  // The checks wait for the reset to let go. A register whose reset is already low at time 0
  // sees no reset edge in simulation and is cleared only at the first core_clk edges after
  // the release, so the value that those edges sample means nothing.
  a_correction_latency: assert property (@(posedge clk)
    rst_n !== 1'b1 || correction_pending !== 1'b1 || correction_age < 9'(CorrectionWindow));

  a_correction_before_frame_end: assert property (@(posedge clk)
    rst_n !== 1'b1 || frame_end !== 1'b1 || correction_pending === 1'b0);

  a_correction_with_step: assert property (@(posedge clk)
    rst_n !== 1'b1 || corr_valid !== 1'b1 || step_valid === 1'b1);

endmodule
