// Polyphase filter bank of 256 branches with eight taps each, one branch per core cycle.
// Tap 0 is the sample in the ADC input register, and taps 1 to 7 come from a ring of
// eight frame slots in the history SRAMs, read at the branch address and overwritten
// two cycles later. The symmetric prototype is read on both ports of the prototype SRAMs,
// and the branch output leaves seven cycles after its sample, in one register per rotator.
module csr_pfb #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [11:0]                   adc_data,
  input  logic                          adc_ovr,
  input  logic                          run,
  input  logic                          coef_req,
  input  logic                          coef_we,
  input  logic [9:0]                    coef_index,
  input  logic [13:0]                   coef_wdata,
  output logic [13:0]                   coef_rdata,
  output logic                          br_valid,
  output logic [7:0]                    br_k,
  output logic [31:0]                   br_frame,
  output logic [NUM_CHANNELS-1:0][17:0] br_data,
  output logic                          ovr_pulse,
  output logic                          sat_pulse,
  output logic [31:0]                   frame_count
);

  // ADC input register
  logic [11:0] sample;
  logic        sample_ovr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_ovr <= 1'b0;
    end else begin
      sample <= adc_data;
      sample_ovr <= adc_ovr;
    end
  end

  assign ovr_pulse = sample_ovr;

  // Branch counter and run state
  logic [7:0]  branch;
  logic [7:0]  branch_next;
  logic        run_registered;
  logic        active;
  logic        active_next;
  logic        frame_start;
  logic        frame_end;
  logic [31:0] frame;
  logic [31:0] frame_plus_one;

  assign branch_next = branch + 8'd1;
  assign frame_start = run_registered && branch_next == 8'd0;
  assign frame_end = run_registered && active && branch_next == 8'd255;
  assign active_next = run_registered && (active || branch_next == 8'd0);
  assign frame_plus_one = frame + 32'd1;

  // The branch counter resets to 255, so the sample taken at the first edge after
  // reset is branch 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 8'd255;
      run_registered <= 1'b0;
      active <= 1'b0;
      frame <= '0;
      frame_count <= '0;
    end else begin
      branch <= branch_next;
      run_registered <= run;
      active <= active_next;
      if (frame_start) begin
        frame <= active ? frame_plus_one : '0;
      end
      if (frame_start && !active) begin
        frame_count <= '0;
      end else if (frame_end) begin
        frame_count <= frame_plus_one;
      end
    end
  end

  // History SRAM port registers
  logic [3:0]       hist_read_cs;
  logic [3:0][7:0]  hist_read_address;
  logic [3:0]       hist_write_cs;
  logic [3:0][7:0]  hist_write_address;
  logic [3:0][3:0]  hist_write_mask;
  logic [3:0][15:0] hist_write_half;
  logic [3:0][31:0] hist_write_data;
  logic [3:0][31:0] hist_read_data;
  logic [3:0][31:0] hist_unused_rdata;

  // The read address runs one branch ahead of the input register, so the SRAM
  // takes branch k at the edge that takes sample k.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read_cs <= '0;
      hist_read_address <= '0;
      hist_write_cs <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        hist_read_cs[j] <= run;
        hist_read_address[j] <= branch_next + 8'd1;
        hist_write_cs[j] <= active && frame[2:1] == 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      hist_write_address[j] <= branch;
      hist_write_mask[j] <= frame[0] ? 4'b1100 : 4'b0011;
      hist_write_half[j] <= 16'($signed(sample));
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hist_write_data[j] = {hist_write_half[j], hist_write_half[j]};
    end
  end

  // History SRAMs, slots 2j and 2j+1 in SRAM j
  csr_sram_256x32 u_hist [3:0] (
    .clk      (clk),
    .p0_cs    (hist_write_cs),
    .p0_we    (hist_write_cs),
    .p0_wmask (hist_write_mask),
    .p0_addr  (hist_write_address),
    .p0_wdata (hist_write_data),
    .p0_rdata (hist_unused_rdata),
    .p1_cs    (hist_read_cs),
    .p1_addr  (hist_read_address),
    .p1_rdata (hist_read_data)
  );

  // Prototype SRAM port registers
  logic [1:0]       proto_read_cs;
  logic [1:0][7:0]  proto_read_address;
  logic [1:0]       proto_cs;
  logic [1:0]       proto_we;
  logic [1:0][3:0]  proto_mask;
  logic [1:0][7:0]  proto_address;
  logic [1:0][15:0] proto_write_half;
  logic [1:0][31:0] proto_write_data;
  logic [1:0][31:0] proto_read_data;
  logic [1:0][31:0] proto_data;

  // Both ports read one cycle after the history, because the taps leave the
  // history capture through one more register. Port 0 also carries coefficient
  // accesses, which come only while the bank is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proto_read_cs <= '0;
      proto_read_address <= '0;
      proto_cs <= '0;
      proto_we <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        proto_read_cs[j] <= run_registered;
        proto_read_address[j] <= ~branch_next;
        proto_cs[j] <= coef_req ? coef_index[9] == 1'(j) : run_registered;
        proto_we[j] <= coef_req && coef_we;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      proto_address[j] <= coef_req ? coef_index[7:0] : branch_next;
      proto_mask[j] <= coef_index[8] ? 4'b1100 : 4'b0011;
      proto_write_half[j] <= 16'($signed(coef_wdata));
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      proto_write_data[j] = {proto_write_half[j], proto_write_half[j]};
    end
  end

  // Prototype SRAMs: h[a] and h[a + 256] in SRAM 0, h[a + 512] and h[a + 768] in SRAM 1
  csr_sram_256x32 u_proto [1:0] (
    .clk      (clk),
    .p0_cs    (proto_cs),
    .p0_we    (proto_we),
    .p0_wmask (proto_mask),
    .p0_addr  (proto_address),
    .p0_wdata (proto_write_data),
    .p0_rdata (proto_data),
    .p1_cs    (proto_read_cs),
    .p1_addr  (proto_read_address),
    .p1_rdata (proto_read_data)
  );

  // Read capture, beside the SRAM pins
  logic [3:0][31:0] hist_capture;
  logic [1:0][31:0] proto_read_capture;
  logic [1:0][31:0] proto_capture;

  always_ff @(posedge clk) begin
    hist_capture <= hist_read_data;
    proto_read_capture <= proto_read_data;
    proto_capture <= proto_data;
  end

  // Sample delay and tap enables, alongside the history capture
  logic [11:0] sample_delayed;
  logic [2:0]  slot_delayed;
  logic [7:1]  tap_enable;

  always_ff @(posedge clk) begin
    sample_delayed <= sample;
    slot_delayed <= frame[2:0];
    for (int m = 1; m < 8; m++) begin
      tap_enable[m] <= frame >= 32'(m);
    end
  end

  // Tap select and start-up zeros
  logic [7:0][11:0] slot_sample;
  logic [7:0][11:0] tap_sample;
  logic [7:0][13:0] tap_coefficient;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_sample[s] = s[0] ? hist_capture[s / 2][27:16] : hist_capture[s / 2][11:0];
    end
  end

  always_ff @(posedge clk) begin
    tap_sample[0] <= sample_delayed;
    for (int m = 1; m < 8; m++) begin
      tap_sample[m] <= tap_enable[m] ? slot_sample[slot_delayed - 3'(m)] : '0;
    end
  end

  // Taps 4 to 7 read h[k + 256 * (7 - m)], the mirror image, with the halves swapped
  assign tap_coefficient[0] = proto_read_capture[0][13:0];
  assign tap_coefficient[1] = proto_read_capture[0][29:16];
  assign tap_coefficient[2] = proto_read_capture[1][13:0];
  assign tap_coefficient[3] = proto_read_capture[1][29:16];
  assign tap_coefficient[4] = proto_capture[1][29:16];
  assign tap_coefficient[5] = proto_capture[1][13:0];
  assign tap_coefficient[6] = proto_capture[0][29:16];
  assign tap_coefficient[7] = proto_capture[0][13:0];

  // Multiply-accumulate, scaled by 2^-9
  logic [19:0] sum;

  csr_pfb_mac u_mac (
    .clk             (clk),
    .tap_sample      (tap_sample),
    .tap_coefficient (tap_coefficient),
    .sum             (sum)
  );

  // Valid pipeline, from the history capture to the adder tree's output
  logic [5:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], active};
    end
  end

  // Saturate
  logic        clamp;
  logic [17:0] branch_value;

  assign clamp = sum[19:17] != {3{sum[17]}};
  assign branch_value = clamp ? {sum[19], {17{~sum[19]}}} : sum[17:0];

  // Branch output
  logic [7:0] br_k_next;

  assign br_k_next = br_k + 8'd1;

  // br_k runs seven branches behind the branch counter, the pipeline's latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_k <= 8'd248;
      br_frame <= '0;
      sat_pulse <= 1'b0;
    end else begin
      br_valid <= valid_pipe[5];
      br_k <= br_k_next;
      if (valid_pipe[5] && br_k_next == 8'd0) begin
        br_frame <= frame;
      end
      sat_pulse <= valid_pipe[5] && clamp;
    end
  end

  // One output register for each rotator
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_copy
    (* keep *) logic [17:0] branch_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_copy <= '0;
      end else if (valid_pipe[5]) begin
        branch_copy <= branch_value;
      end
    end

    assign br_data[c] = branch_copy;
  end

  // Coefficient read-back
  logic [2:0]       coef_read_pipe;
  logic [2:0][1:0]  coef_select_pipe;
  logic [13:0]      coef_selected;
  logic [13:0]      coef_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_pipe <= '0;
    end else begin
      coef_read_pipe <= {coef_read_pipe[1:0], coef_req && !coef_we};
    end
  end

  always_ff @(posedge clk) begin
    coef_select_pipe <= {coef_select_pipe[1:0], coef_index[9:8]};
  end

  assign coef_selected = coef_select_pipe[2][0] ? proto_capture[coef_select_pipe[2][1]][29:16]
                                                : proto_capture[coef_select_pipe[2][1]][13:0];

  // The capture is overwritten by the next read, so the value is held from the
  // second cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_hold <= '0;
    end else if (coef_read_pipe[2]) begin
      coef_hold <= coef_selected;
    end
  end

  assign coef_rdata = coef_read_pipe[2] ? coef_selected : coef_hold;

  // Coefficient accesses only while stopped. A request in the cycle after run falls
  // would still take port 0 from the last sample's read.
  assert property (@(posedge clk) disable iff (!rst_n) !(coef_req && (run || run_registered)));

  // No SRAM port reads an address that the other port writes in the same cycle
  for (genvar j = 0; j < 4; j++) begin : g_hist_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(hist_write_cs[j] && hist_read_cs[j] && hist_write_address[j] == hist_read_address[j]));
  end

  for (genvar j = 0; j < 2; j++) begin : g_proto_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(proto_cs[j] && proto_we[j] && proto_read_cs[j] && proto_address[j] == proto_read_address[j]));
  end

endmodule
