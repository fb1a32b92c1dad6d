// Dechirp transform unit.
// Frame samples fill one half of each channel's double buffer at bit-reversed
// addresses while the other half holds the last complete set. At every swap one
// shared butterfly engine runs the in-place 128-point transform of every channel
// in turn, then streams each channel's packet of header, magnitudes and four
// strongest peaks. Each channel has a 256x32 SRAM for its two halves, or with
// CSR_DECHIRP_2K one 512x32 SRAM holds one half of all four channels, so that the
// engine never shares an SRAM with the fill. The engine, magnitude, peak and
// stream logic run on a gated clock, and the fill path stays on the core clock.
module csr_dechirp #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          run,
  input  logic                          fs_valid,
  input  logic [31:0]                   fs_frame,
  input  logic [NUM_CHANNELS-1:0][15:0] fs_i,
  input  logic [NUM_CHANNELS-1:0][15:0] fs_q,
  output logic                          st_valid,
  output logic [31:0]                   st_data,
  output logic                          st_last,
  input  logic                          st_ready,
  output logic                          res_drop_pulse,
  output logic                          fill_half,
  output logic [6:0]                    fill_index,
  output logic [15:0]                   spectrum_number
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TRANSFORM,
    STATE_DRAIN,
    STATE_HEADER,
    STATE_BINS,
    STATE_PEAKS
  } state_t;

  localparam logic [1:0] LAST_CHANNEL = 2'(NUM_CHANNELS - 1);

  logic                          gated_clk;
  logic                          gate_open;
  logic                          gate_enable;
  logic                          start_request;
  logic                          engine_busy;
  logic                          leftover;

  logic                          fill_write;
  logic                          swap;
  logic [15:0]                   ready_spectrum;
`ifdef CSR_DECHIRP_2K
  logic [1:0]                    port0_select;
  logic [1:0][8:0]               port0_address;
  logic [1:0][31:0]              port0_data;
  logic [1:0][31:0]              port1_data;
  logic [1:0][31:0]              port0_unused;
`else
  logic [NUM_CHANNELS-1:0]       port0_select;
  logic [NUM_CHANNELS-1:0][7:0]  port0_address;
  logic [NUM_CHANNELS-1:0][31:0] port0_data;
  logic [NUM_CHANNELS-1:0][31:0] port1_data;
  logic [NUM_CHANNELS-1:0][31:0] port0_unused;
`endif

  state_t                        state;
  logic [1:0]                    channel;
  logic [2:0]                    stage;
  logic [5:0]                    butterfly;
  logic                          issue_phase;
  logic [6:0]                    bin;
  logic [1:0]                    peak_slot;
  logic                          work_half;
  logic [6:0]                    span;
  logic [6:0]                    read_low;
  logic [5:0]                    twiddle;

  logic                          issue_butterfly;
  logic                          issue_bin;
  logic                          issue;
  logic [6:0]                    issue_address;

`ifdef CSR_DECHIRP_2K
  logic [1:0]                    port1_select;
  logic [1:0][8:0]               port1_address;
  logic [1:0][31:0]              capture;
`else
  logic [NUM_CHANNELS-1:0]       port1_select;
  logic [NUM_CHANNELS-1:0][7:0]  port1_address;
  logic [NUM_CHANNELS-1:0][31:0] capture;
`endif
  logic                          read_valid;
  logic                          read_stream;
  logic                          read_phase;
  logic [5:0]                    read_twiddle;
  logic                          flight_valid;
  logic                          flight_stream;
  logic                          flight_phase;
  logic [5:0]                    flight_twiddle;
  logic                          capture_valid;
  logic                          capture_stream;
  logic                          capture_phase;
  logic [5:0]                    capture_twiddle;
  logic [31:0]                   selected_data;

  logic                          result_valid;
  logic                          result_second;
  logic [31:0]                   result_data;
  logic                          butterfly_busy;
  logic [5:0]                    write_butterfly;
  logic [6:0]                    write_low;
`ifdef CSR_DECHIRP_2K
  logic [6:0]                    write_address;
  logic                          transform_empty;

  logic                          engine_write;
  logic [6:0]                    engine_address;
  logic [31:0]                   engine_data;
`else
  logic [7:0]                    write_address;
  logic                          transform_empty;

  logic                          skid_valid;
  logic [7:0]                    skid_address;
  logic [31:0]                   skid_data;
  logic                          engine_write;
  logic [7:0]                    engine_address;
  logic [31:0]                   engine_data;
`endif

  logic                          magnitude_valid;
  logic [6:0]                    magnitude_bin;
  logic [16:0]                   magnitude;
  logic [1:0]                    magnitude_in_flight;
  logic                          peaks_done;
  logic                          peaks_clear;
  logic [3:0]                    peak_valid;
  logic [3:0][6:0]               peak_bin;
  logic [3:0][16:0]              peak_magnitude;

  logic [2:0]                    pending;
  logic [3:0]                    occupancy;
  logic                          room;
  logic                          push_header;
  logic                          push_peak;
  logic                          push;
  logic [32:0]                   push_word;
  logic                          output_leftover;

  // lower address of the pair: butterfly index with a zero put in at bit stage
  function automatic logic [6:0] pair_low(input logic [5:0] index, input logic [2:0] level);
    logic [6:0] mask;
    mask = (7'd1 << level) - 7'd1;
    return ((7'(index) & ~mask) << 1) | (7'(index) & mask);
  endfunction

`ifdef CSR_DECHIRP_2K
  // The two SRAMs' address map puts the channel in two bits, for four channels.
  if (NUM_CHANNELS != 4) begin : g_channels
    $fatal(1, "csr_dechirp: CSR_DECHIRP_2K needs NUM_CHANNELS = 4, not %0d", NUM_CHANNELS);
  end
`endif

  // fill path
  csr_dechirp_fill #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .fs_valid        (fs_valid),
    .fs_frame        (fs_frame),
    .fs_i            (fs_i),
    .fs_q            (fs_q),
    .engine_write    (engine_write),
    .engine_channel  (channel),
    .engine_address  (engine_address),
    .engine_data     (engine_data),
    .fill_write      (fill_write),
    .swap            (swap),
    .fill_half       (fill_half),
    .fill_index      (fill_index),
    .spectrum_number (spectrum_number),
    .ready_spectrum  (ready_spectrum),
`ifdef CSR_DECHIRP_2K
    .work_half       (work_half),
`endif
    .port0_select    (port0_select),
    .port0_address   (port0_address),
    .port0_data      (port0_data)
  );

  // clock gate control
  // The request stays up until the gated clock has had an edge to see it. A
  // gated edge happens at the end of every cycle in which gate_open is high.
`ifdef CSR_DECHIRP_2K
  assign engine_busy = state != STATE_IDLE || st_valid || read_valid || flight_valid
    || capture_valid || butterfly_busy || magnitude_in_flight != 2'd0;
`else
  assign engine_busy = state != STATE_IDLE || st_valid || skid_valid || read_valid || flight_valid
    || capture_valid || butterfly_busy || magnitude_in_flight != 2'd0;
`endif
  assign leftover = state != STATE_IDLE || output_leftover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      gate_open <= 1'b0;
      res_drop_pulse <= 1'b0;
    end else begin
      start_request <= swap | (start_request & ~gate_open);
`ifdef CSR_DECHIRP_2K
      gate_open <= swap | start_request | engine_busy;
`else
      gate_open <= swap | start_request | fill_write | engine_busy;
`endif
      res_drop_pulse <= start_request & gate_open & leftover;
    end
  end

  // The gate is also open while the reset is held, so that the gated registers are cleared
  // at the same core_clk edges as the rest of the core when the reset has no falling edge
  // in simulation.
  assign gate_enable = gate_open | ~rst_n;

  csr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sequencer
`ifndef CSR_DECHIRP_2K
  assign work_half = ~fill_half;
`endif
  assign span = 7'd1 << stage;
  assign read_low = pair_low(butterfly, stage);
  assign twiddle = 6'((7'(butterfly) & (span - 7'd1)) << (3'd6 - stage));

`ifdef CSR_DECHIRP_2K
  assign issue_butterfly = state == STATE_TRANSFORM;
`else
  assign issue_butterfly = state == STATE_TRANSFORM && (issue_phase || !skid_valid);
`endif
  assign issue_bin = state == STATE_BINS && room;
  assign issue = (issue_butterfly || issue_bin) && !start_request;
  assign issue_address = issue_bin ? bin : (issue_phase ? read_low : read_low | span);

`ifdef CSR_DECHIRP_2K
  assign transform_empty = !read_valid && !flight_valid && !capture_valid && !butterfly_busy;
`else
  assign transform_empty = !read_valid && !flight_valid && !capture_valid && !butterfly_busy && !skid_valid;
`endif

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      channel <= '0;
      stage <= '0;
      butterfly <= '0;
      issue_phase <= 1'b0;
      bin <= '0;
      peak_slot <= '0;
    end else if (start_request) begin
      state <= STATE_TRANSFORM;
      channel <= '0;
      stage <= '0;
      butterfly <= '0;
      issue_phase <= 1'b0;
      bin <= '0;
      peak_slot <= '0;
    end else begin
      case (state)
        STATE_TRANSFORM: begin
          if (issue_butterfly) begin
            issue_phase <= ~issue_phase;
            if (issue_phase) begin
              butterfly <= butterfly + 6'd1;
              if (butterfly == 6'd63) begin
                state <= STATE_DRAIN;
              end
            end
          end
        end
        STATE_DRAIN: begin
          if (transform_empty) begin
            if (stage != 3'd6) begin
              stage <= stage + 3'd1;
              state <= STATE_TRANSFORM;
            end else if (channel != LAST_CHANNEL) begin
              stage <= '0;
              channel <= channel + 2'd1;
              state <= STATE_TRANSFORM;
            end else begin
              stage <= '0;
              channel <= '0;
              state <= STATE_HEADER;
            end
          end
        end
        STATE_HEADER: begin
          if (room) begin
            bin <= '0;
            state <= STATE_BINS;
          end
        end
        STATE_BINS: begin
          if (room) begin
            bin <= bin + 7'd1;
            if (bin == 7'd127) begin
              peak_slot <= '0;
              state <= STATE_PEAKS;
            end
          end
        end
        STATE_PEAKS: begin
          if (push_peak) begin
            peak_slot <= peak_slot + 2'd1;
            if (peak_slot == 2'd3) begin
              if (channel == LAST_CHANNEL) begin
                channel <= '0;
                state <= STATE_IDLE;
              end else begin
                channel <= channel + 2'd1;
                state <= STATE_HEADER;
              end
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read pipeline: issue, SRAM, capture
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_stream <= 1'b0;
      read_phase <= 1'b0;
      read_twiddle <= '0;
      flight_valid <= 1'b0;
      flight_stream <= 1'b0;
      flight_phase <= 1'b0;
      flight_twiddle <= '0;
      capture_valid <= 1'b0;
      capture_stream <= 1'b0;
      capture_phase <= 1'b0;
      capture_twiddle <= '0;
    end else begin
      read_valid <= issue;
      read_stream <= issue_bin;
      read_phase <= issue_phase;
      read_twiddle <= twiddle;
      flight_valid <= read_valid & ~start_request;
      flight_stream <= read_stream;
      flight_phase <= read_phase;
      flight_twiddle <= read_twiddle;
      capture_valid <= flight_valid & ~start_request;
      capture_stream <= flight_stream;
      capture_phase <= flight_phase;
      capture_twiddle <= flight_twiddle;
    end
  end

`ifdef CSR_DECHIRP_2K
  // buffer SRAMs, one a half, with their port 1 and capture registers
  for (genvar h = 0; h < 2; h++) begin : g_port1
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        port1_select[h] <= 1'b0;
        port1_address[h] <= '0;
      end else begin
        port1_select[h] <= issue && work_half == 1'(h);
        if (issue && work_half == 1'(h)) begin
          port1_address[h] <= {issue_address, channel};
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[h] <= '0;
      end else begin
        capture[h] <= port1_data[h];
      end
    end
  end

  csr_sram_512x32 u_half [1:0] (
    .clk      (clk),
    .p0_cs    (port0_select),
    .p0_we    (2'b11),
    .p0_wmask (8'hff),
    .p0_addr  (port0_address),
    .p0_wdata (port0_data),
    .p0_rdata (port0_unused),
    .p1_cs    (port1_select),
    .p1_addr  (port1_address),
    .p1_rdata (port1_data)
  );

  assign selected_data = capture[work_half];
`else
  // buffer SRAMs, with their port 1 and capture registers
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_buf
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        port1_select[c] <= 1'b0;
        port1_address[c] <= '0;
      end else begin
        port1_select[c] <= issue && channel == 2'(c);
        if (issue && channel == 2'(c)) begin
          port1_address[c] <= {work_half, issue_address};
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[c] <= '0;
      end else begin
        capture[c] <= port1_data[c];
      end
    end

    csr_sram_256x32 u_buf (
      .clk      (clk),
      .p0_cs    (port0_select[c]),
      .p0_we    (1'b1),
      .p0_wmask (4'hf),
      .p0_addr  (port0_address[c]),
      .p0_wdata (port0_data[c]),
      .p0_rdata (port0_unused[c]),
      .p1_cs    (port1_select[c]),
      .p1_addr  (port1_address[c]),
      .p1_rdata (port1_data[c])
    );
  end

  always_comb begin
    selected_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel == 2'(c)) begin
        selected_data = capture[c];
      end
    end
  end

`endif

  // butterfly engine
  csr_dechirp_butterfly u_butterfly (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .clear      (start_request),
    .in_valid   (capture_valid & ~capture_stream),
    .in_phase   (capture_phase),
    .in_data    (selected_data),
    .in_twiddle (capture_twiddle),
    .out_valid  (result_valid),
    .out_second (result_second),
    .out_data   (result_data),
    .busy       (butterfly_busy)
  );

  assign write_low = pair_low(write_butterfly, stage);
`ifdef CSR_DECHIRP_2K
  assign write_address = result_second ? write_low | span : write_low;
`else
  assign write_address = {work_half, result_second ? write_low | span : write_low};
`endif

  // Results come out in issue order, so a counter gives their addresses.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_butterfly <= '0;
    end else if (start_request) begin
      write_butterfly <= '0;
    end else if (result_valid && result_second) begin
      write_butterfly <= write_butterfly + 6'd1;
    end
  end

`ifdef CSR_DECHIRP_2K
  assign engine_write = result_valid && !start_request;
  assign engine_address = write_address;
  assign engine_data = result_data;
`else
  // write skid
  // A fill write takes port 0 for one cycle, and the result of that cycle
  // waits here. No new butterfly starts while it waits, so the hole that the
  // pause leaves in the results drains it before the next fill write.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_address <= '0;
      skid_data <= '0;
    end else if (start_request) begin
      skid_valid <= 1'b0;
    end else if (fill_write ^ skid_valid) begin
      skid_valid <= result_valid;
      skid_address <= write_address;
      skid_data <= result_data;
    end
  end

  assign engine_write = (skid_valid || result_valid) && !start_request;
  assign engine_address = skid_valid ? skid_address : write_address;
  assign engine_data = skid_valid ? skid_data : result_data;
`endif

  // magnitudes and peaks
  assign peaks_clear = start_request | push_header;

  csr_dechirp_peaks u_peaks (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .clear           (peaks_clear),
    .sample_valid    (capture_valid & capture_stream),
    .sample          (selected_data),
    .magnitude_valid (magnitude_valid),
    .magnitude_bin   (magnitude_bin),
    .magnitude       (magnitude),
    .in_flight       (magnitude_in_flight),
    .done            (peaks_done),
    .peak_valid      (peak_valid),
    .peak_bin        (peak_bin),
    .peak_magnitude  (peak_magnitude)
  );

  // packet words
  // A bin read is only issued when its word will find room in the queue.
  assign occupancy = 4'(pending) + 4'(read_valid & read_stream) + 4'(flight_valid & flight_stream)
    + 4'(capture_valid & capture_stream) + 4'(magnitude_in_flight);
  assign room = occupancy < 4'd4;
  assign push_header = state == STATE_HEADER && room && !start_request;
  assign push_peak = state == STATE_PEAKS && peaks_done && room && !start_request;
  assign push = push_header || push_peak || magnitude_valid;

  always_comb begin
    if (push_header) begin
      push_word = {1'b0, 8'ha5, 6'b0, channel, ready_spectrum};
    end else if (push_peak) begin
      if (peak_valid[peak_slot]) begin
        push_word = {peak_slot == 2'd3, 1'b1, peak_bin[peak_slot], 6'b0, 1'b1, peak_magnitude[peak_slot]};
      end else begin
        push_word = {peak_slot == 2'd3, 8'h80, 24'h0};
      end
    end else begin
      push_word = {1'b0, 1'b0, magnitude_bin, 7'b0, magnitude};
    end
  end

  csr_dechirp_output u_output (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_word (push_word),
    .abort     (start_request),
    .st_ready  (st_ready),
    .st_valid  (st_valid),
    .st_data   (st_data),
    .st_last   (st_last),
    .pending   (pending),
    .leftover  (output_leftover)
  );

  // checks
  // The assertions stop during reset, which lint reports as a synchronous use
  // of the asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
`ifdef CSR_DECHIRP_2K
  // A burst decided k cycles ago writes the SRAM of the half that was not the
  // engine's then. Neither the engine nor the stream may use that SRAM in the
  // same cycle. A reset in those k cycles ends the burst, so the check skips it.
  for (genvar h = 0; h < 2; h++) begin : g_check
    a_port_collision: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(port0_select[h] && port1_select[h] && port0_address[h] == port1_address[h])
    );

    for (genvar k = 1; k <= 4; k++) begin : g_burst
      a_fill_alone: assert property (
        @(posedge clk) disable iff (!rst_n)
        !($past(fill_write, k) && $past(work_half, k) != 1'(h)
          && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
          || (!port1_select[h] && !($past(engine_write) && $past(work_half) == 1'(h)))
      );
    end
  end
`else
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_check
    a_port_collision: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(port0_select[c] && port1_select[c] && port0_address[c] == port1_address[c])
    );
  end

  a_skid_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(fill_write && skid_valid && result_valid && !start_request)
  );
`endif
  /* verilator lint_on SYNCASYNCNET */

endmodule
