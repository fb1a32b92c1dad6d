// Fill bursts, swaps, stops and resets of the dechirp unit with 2 KB memories
`timescale 1ns/1ps

module burst_tb;

  localparam int CHANNELS = 4;
  localparam int FRAME_CYCLES = 256;
  localparam int PACKET_WORDS = 133;
  localparam int HALF_WORDS = 512;

  // frame and spectrum events, counted from the frame's cycle 0
  localparam int DECIDE_CYCLE = 46;
  localparam int SWAP_CYCLE = 50;
  localparam int FIRST_READ_CYCLE = 53;
  localparam int HEADER_CYCLE = 3946;
  localparam int LAST_WORD_CYCLE = 4757;
  localparam int DROP_CYCLE = 52;
  localparam int IDLE_MARGIN_CYCLES = 8;

  // A restart's first sample of branch 0 sits in the ADC input register in cycle t + 3,
  // so its frame 0 ends 255 cycles later.
  localparam int RESTART_TO_FRAME = 258;
  localparam int RESET_CYCLES = 5;
  localparam longint WATCHDOG_CYCLES = 1_500_000;
  localparam int REPORT_LIMIT = 20;

  localparam realtime HALF_PERIOD_NS = 6.6665;

  // unit ports
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      run = 1'b0;
  logic                      fs_valid = 1'b0;
  logic [31:0]               fs_frame = '0;
  logic [CHANNELS-1:0][15:0] fs_i = '0;
  logic [CHANNELS-1:0][15:0] fs_q = '0;
  logic                      res_ready = 1'b1;
  logic                      st_valid;
  logic [31:0]               st_data;
  logic                      st_last;
  logic                      st_ready;
  logic                      res_drop_pulse;
  logic                      fill_half;
  logic [6:0]                fill_index;
  logic [15:0]               spectrum_number;
  logic [31:0]               res_data;
  logic                      res_valid;
  logic                      res_last;
  logic                      res_clk;

  csr_dechirp #(
    .NUM_CHANNELS (CHANNELS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .run             (run),
    .fs_valid        (fs_valid),
    .fs_frame        (fs_frame),
    .fs_i            (fs_i),
    .fs_q            (fs_q),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .st_last         (st_last),
    .st_ready        (st_ready),
    .res_drop_pulse  (res_drop_pulse),
    .fill_half       (fill_half),
    .fill_index      (fill_index),
    .spectrum_number (spectrum_number)
  );

  csr_stream u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .st_valid  (st_valid),
    .st_data   (st_data),
    .st_last   (st_last),
    .st_ready  (st_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (res_ready),
    .res_clk   (res_clk)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // The cycle in progress. Every process reads it at an edge as the cycle that the edge ends.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6 - i];
    end
    return result;
  endfunction

  // A frame's word names its channel, run, spectrum and fill index.
  function automatic logic [31:0] frame_word(input int channel, input int tag, input longint frame);
    return {2'(channel), 6'(tag), 16'(frame >> 7), 1'b0, 7'(frame)};
  endfunction

  // frame source
  // Like the rotators, the source holds each frame sample until the next one.
  int     run_tag = 0;
  bit     frames_on = 1'b0;
  longint frame_start = 0;
  longint frame_limit = 0;

  function automatic longint frame_zero(input longint frame);
    return frame_start + FRAME_CYCLES * frame;
  endfunction

  always @(posedge clk) begin
    longint next;
    longint frame;
    next = cycle + 1;
    fs_valid <= 1'b0;
    if (frames_on && next >= frame_start + DECIDE_CYCLE
        && (next - frame_start - DECIDE_CYCLE) % FRAME_CYCLES == 0) begin
      frame = (next - frame_start - DECIDE_CYCLE) / FRAME_CYCLES;
      if (frame <= frame_limit) begin
        fs_valid <= 1'b1;
        fs_frame <= 32'(frame);
        for (int c = 0; c < CHANNELS; c++) begin
          {fs_i[c], fs_q[c]} <= frame_word(c, run_tag, frame);
        end
      end
    end
  end

  // macro pins
  logic [1:0]       write_select;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;
  logic [1:0]       read_select;

  assign write_select[0] = !dut.u_half[0].u_macro.csb0 && !dut.u_half[0].u_macro.web0;
  assign write_select[1] = !dut.u_half[1].u_macro.csb0 && !dut.u_half[1].u_macro.web0;
  assign write_address[0] = dut.u_half[0].u_macro.addr0;
  assign write_address[1] = dut.u_half[1].u_macro.addr0;
  assign write_data[0] = dut.u_half[0].u_macro.din0;
  assign write_data[1] = dut.u_half[1].u_macro.din0;
  assign read_select[0] = !dut.u_half[0].u_macro.csb1;
  assign read_select[1] = !dut.u_half[1].u_macro.csb1;

  // Shadow of both SRAMs: every word that a macro takes at its pins
  logic [31:0] shadow [2][HALF_WORDS];

  // expected fill and swaps
  // The bench keeps its own view of which SRAM fills, half 0 after reset.
  bit     filling = 1'b0;
  bit     burst_open = 1'b0;
  bit     burst_sram = 1'b0;
  longint burst_cycle = 0;
  longint burst_frame = 0;
  int     burst_tag = 0;
  int     burst_words = 0;
  bit     swap_due = 1'b0;
  longint swap_cycle = 0;
  longint swap_zero = 0;
  int     swap_spectrum = 0;
  int     swaps = 0;
  bit     read_due = 1'b0;
  bit     header_due = 1'b0;
  bit     ready_low_since_swap = 1'b0;
  longint idle_from = -1;

  // results of the last frame decided, for the scenario
  longint last_decided = -1;
  int     last_words = 0;

  // figures, from the first swap that measures each
  longint first_read_cycle = -1;
  longint header_cycle = -1;
  longint last_word_cycle = -1;
  longint drop_cycle = -1;

  task automatic check_half(input bit sram, input int tag, input int spectrum);
    int wrong;
    logic [31:0] expected;
    wrong = 0;
    for (int j = 0; j < 128; j++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        expected = frame_word(c, tag, 128 * spectrum + j);
        if (shadow[sram][4 * bitrev7(7'(j)) + c] !== expected) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("SRAM %0d at swap: channel %0d index %0d holds %h, not %h of run %0d spectrum %0d",
              sram, c, j, shadow[sram][4 * bitrev7(7'(j)) + c], expected, tag, spectrum));
          end
        end
      end
    end
    if (wrong == 0) begin
      $display("swap %0d: SRAM %0d holds run %0d spectrum %0d, 128 whole frames", swaps, sram, tag, spectrum);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      burst_open <= 1'b0;
      swap_due <= 1'b0;
      read_due <= 1'b0;
      header_due = 1'b0;
      idle_from = -1;
    end else begin
      // writes taken at this edge
      for (int h = 0; h < 2; h++) begin
        if (write_select[h]) begin
          shadow[h][write_address[h]] = write_data[h];
          if (h == filling) begin
            if (!burst_open || cycle > burst_cycle + 4) begin
              fail($sformatf("SRAM %0d, which is filling, written outside a burst at %0d", h, write_address[h]));
            end else if (h != burst_sram
                || write_address[h] != {bitrev7(7'(burst_frame)), 2'(cycle - burst_cycle - 1)}
                || write_data[h] != frame_word(int'(cycle - burst_cycle - 1), burst_tag, burst_frame)) begin
              fail($sformatf("burst of frame %0d: cycle %0d wrote %h at SRAM %0d address %0d",
                burst_frame, cycle - burst_cycle, write_data[h], h, write_address[h]));
            end else begin
              burst_words++;
            end
          end
        end
      end

      // a burst ends four cycles after its frame was decided
      if (burst_open && cycle == burst_cycle + 4) begin
        last_words = burst_words;
        if (burst_words != CHANNELS) begin
          fail($sformatf("frame %0d (index %0d) written in part: %0d of %0d words",
            burst_frame, burst_frame % 128, burst_words, CHANNELS));
        end
        burst_open <= 1'b0;
      end

      // frame decided
      if (fs_valid && run) begin
        if (fill_half != filling) begin
          fail($sformatf("STATUS fill half %0d at the decision, the bench fills %0d", fill_half, filling));
        end
        burst_open <= 1'b1;
        burst_sram <= filling;
        burst_cycle <= cycle;
        burst_frame <= fs_frame;
        burst_tag <= run_tag;
        burst_words = 0;
        last_decided = fs_frame;
        last_words = 0;
        if (fs_frame[6:0] == 7'd127) begin
          swap_due <= 1'b1;
          swap_cycle <= cycle + 4;
          swap_zero <= cycle - DECIDE_CYCLE;
          swap_spectrum <= int'(fs_frame >> 7);
        end
      end

      // swap
      if (dut.swap !== (swap_due && cycle == swap_cycle)) begin
        fail($sformatf("swap %0d, expected %0d", dut.swap, swap_due && cycle == swap_cycle));
      end
      if (swap_due && cycle == swap_cycle) begin
        swaps++;
        header_due = 1'b1;
        idle_from = -1;
        ready_low_since_swap = 1'b0;
        check_half(filling, burst_tag, swap_spectrum);
        filling <= !filling;
        swap_due <= 1'b0;
        read_due <= 1'b1;
      end

      // No read reaches the filling SRAM, but for one issued just before the swap.
      for (int h = 0; h < 2; h++) begin
        if (read_select[h] && h == filling && !(cycle == swap_cycle + 1)) begin
          fail($sformatf("SRAM %0d, which is filling, read by the engine or the stream", h));
        end
      end

      // the engine's first read of the half it has just been given
      if (read_due && cycle > swap_cycle && read_select[!filling]) begin
        read_due <= 1'b0;
        if (cycle - swap_zero != FIRST_READ_CYCLE) begin
          fail($sformatf("first read of the new half taken at the end of cycle %0d, not %0d",
            cycle - swap_zero, FIRST_READ_CYCLE));
        end
        if (first_read_cycle < 0) begin
          first_read_cycle = cycle - swap_zero;
        end
      end
    end
  end

  // result stream
  // Words are taken at the edges at which res_valid and res_ready are both high. After a cut
  // the bench expects an abort word or a header, then the next spectrum from channel 0.
  int     position = 0;
  int     channel = 0;
  int     packets = 0;
  bit     cut_expected = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      position = 0;
      channel = 0;
      header_due = 1'b0;
    end else begin
      if (res_valid && header_due && position == 0 && channel == 0 && res_data[31:24] == 8'ha5) begin
        header_due = 1'b0;
        if (!ready_low_since_swap) begin
          if (cycle - swap_zero != HEADER_CYCLE) begin
            fail($sformatf("header of channel 0 on the port in cycle %0d, not %0d", cycle - swap_zero, HEADER_CYCLE));
          end
          if (header_cycle < 0) begin
            header_cycle = cycle - swap_zero;
          end
        end
      end
      if (res_valid && res_ready) begin
        if (res_data == 32'hfe00_0000 && res_last && position != 0) begin
          if (!cut_expected) begin
            fail("abort word without a cut");
          end
          position = 0;
          channel = 0;
        end else if (position == 0) begin
          if (res_data[31:24] != 8'ha5 || res_data[17:16] != 2'(channel) || res_data[23:18] != 6'd0) begin
            fail($sformatf("word %h where the header of channel %0d was due", res_data, channel));
          end else if (res_data[15:0] != 16'(swap_spectrum)) begin
            fail($sformatf("header of channel %0d numbers spectrum %0d, not %0d", channel, res_data[15:0], swap_spectrum));
          end
          if (channel == 0) begin
            cut_expected = 1'b0;
          end
          position = 1;
        end else begin
          if (res_last != (position == PACKET_WORDS - 1)) begin
            fail($sformatf("res_last %0d at word %0d of channel %0d", res_last, position, channel));
          end else if (position <= 128 && (res_data[31] || res_data[30:24] != 7'(position - 1))) begin
            fail($sformatf("word %h at bin %0d of channel %0d", res_data, position - 1, channel));
          end else if (position > 128 && !res_data[31]) begin
            fail($sformatf("word %h at peak %0d of channel %0d", res_data, position - 129, channel));
          end
          position++;
          if (position == PACKET_WORDS) begin
            position = 0;
            packets++;
            if (channel == CHANNELS - 1) begin
              idle_from = cycle + IDLE_MARGIN_CYCLES;
            end
            if (channel == CHANNELS - 1 && !ready_low_since_swap) begin
              if (cycle - swap_zero != LAST_WORD_CYCLE) begin
                fail($sformatf("last word of channel 3 taken in cycle %0d, not %0d", cycle - swap_zero, LAST_WORD_CYCLE));
              end
              if (last_word_cycle < 0) begin
                last_word_cycle = cycle - swap_zero;
              end
            end
            channel = (channel + 1) % CHANNELS;
          end
        end
      end
      if (!res_ready) begin
        ready_low_since_swap = 1'b1;
      end
      if (res_drop_pulse) begin
        if (!cut_expected) begin
          fail("RES_DROP pulse without a cut");
        end else if (cycle - swap_zero != DROP_CYCLE) begin
          fail($sformatf("RES_DROP pulse in cycle %0d, so FLAGS would be set at its end, not at the end of %0d",
            cycle - swap_zero, DROP_CYCLE));
        end
        if (drop_cycle < 0) begin
          drop_cycle = cycle - swap_zero;
        end
      end
    end
  end

  // The dechirp gate must stay closed from shortly after a spectrum's last word to the next
  // swap, because fill bursts no longer open it.
  int idle_edges = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && idle_from >= 0 && cycle >= idle_from) begin
      idle_cycles++;
    end
  end

  always @(posedge dut.gated_clk) begin
    if (rst_n && idle_from >= 0 && cycle >= idle_from) begin
      idle_edges++;
      if (idle_edges <= 3) begin
        fail("dechirp gate open while the unit is idle");
      end
    end
  end

  // STATUS in every cycle of a frame 127, from cycle 44 to cycle 53
  bit     status_watch = 1'b0;
  longint status_zero = 0;
  int     status_spectrum = 0;
  bit     status_half = 1'b0;
  int     status_reads = 0;

  always @(posedge clk) begin
    longint offset;
    if (status_watch && rst_n) begin
      offset = cycle - status_zero;
      if (offset >= 44 && offset <= 53) begin
        status_reads++;
        if (offset <= DECIDE_CYCLE) begin
          if (fill_index != 7'd127 || fill_half != status_half || spectrum_number != 16'(status_spectrum)) begin
            fail($sformatf("STATUS in cycle %0d: index %0d half %0d spectrum %0d, not the values before the frame",
              offset, fill_index, fill_half, spectrum_number));
          end
        end else if (fill_index != 7'd0 || fill_half == status_half || spectrum_number != 16'(status_spectrum + 1)) begin
          fail($sformatf("STATUS in cycle %0d: index %0d half %0d spectrum %0d, not the values after the frame",
            offset, fill_index, fill_half, spectrum_number));
        end
      end
    end
  end

  // scenario steps
  task automatic end_of(input longint target);
    if (cycle > target) begin
      fail($sformatf("scenario step at cycle %0d comes too late", target));
    end
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic next_edge();
    @(posedge clk);
  endtask

  // RUN rises at the end of the current cycle; the new run's frame 0 ends 258 cycles later.
  task automatic start_run();
    run_tag = (run_tag + 1) % 64;
    frame_start = cycle + RESTART_TO_FRAME;
    frame_limit = 64'h7fff_ffff;
    frames_on = 1'b1;
    last_decided = -1;
    run <= 1'b1;
  endtask

  task automatic stop_run(input longint frame, input int stop_cycle);
    end_of(frame_zero(frame) + stop_cycle);
    run <= 1'b0;
    frame_limit = frame;
  endtask

  task automatic wait_stream(input int packets_before);
    longint limit;
    limit = cycle + LAST_WORD_CYCLE + 1000;
    while (packets < packets_before + CHANNELS && cycle < limit) begin
      next_edge();
    end
    if (packets < packets_before + CHANNELS) begin
      fail("spectrum not streamed whole");
    end
  endtask

  task automatic core_reset(input longint frame, input int reset_cycle);
    end_of(frame_zero(frame) + reset_cycle - 1);
    #1;
    rst_n = 1'b0;
    run = 1'b0;
    frames_on = 1'b0;
    repeat (RESET_CYCLES) begin
      next_edge();
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Frame 127 of a run that stops at bus cycle t of it, counted from its cycle 0
  task automatic stop_in_frame(input int frame, input int stop_cycle);
    int swaps_before;
    int packets_before;
    swaps_before = swaps;
    packets_before = packets;
    start_run();
    stop_run(frame, stop_cycle);
    end_of(frame_zero(frame) + SWAP_CYCLE + 2);
    if (stop_cycle <= DECIDE_CYCLE - 1) begin
      if (last_decided == frame) begin
        fail($sformatf("frame %0d written after a stop in cycle %0d", frame, stop_cycle));
      end
    end else if (last_decided != frame || last_words != CHANNELS) begin
      fail($sformatf("frame %0d not written whole after a stop in cycle %0d", frame, stop_cycle));
    end
    if (frame % 128 == 127 && stop_cycle >= DECIDE_CYCLE) begin
      if (swaps != swaps_before + 1) begin
        fail($sformatf("no swap after frame %0d with a stop in cycle %0d", frame, stop_cycle));
      end
      wait_stream(packets_before);
    end else if (swaps != swaps_before) begin
      fail($sformatf("swap after frame %0d with a stop in cycle %0d", frame, stop_cycle));
    end
    $display("stop in cycle %0d of frame %0d: %0s", stop_cycle, frame,
      last_decided == frame ? "written whole" : "not written");
    repeat (100) begin
      next_edge();
    end
  endtask

  initial begin
    int packets_before;

    // reset, then the measured run
    repeat (RESET_CYCLES) begin
      next_edge();
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) begin
      next_edge();
    end

    // Spectrum 0 with res_ready high gives the cycle figures, and STATUS is read in every
    // cycle around its frame 127. Spectrum 1 is then held past the next swap.
    start_run();
    status_zero = frame_zero(127);
    status_half = 1'b0;
    status_spectrum = 0;
    status_watch = 1'b1;
    packets_before = packets;
    end_of(frame_zero(127) + 60);
    status_watch = 1'b0;
    wait_stream(packets_before);
    end_of(frame_zero(255) + HEADER_CYCLE + 60);
    res_ready <= 1'b0;
    cut_expected = 1'b1;
    end_of(frame_zero(383) + 100);
    res_ready <= 1'b1;
    packets_before = packets;
    wait_stream(packets_before);
    stop_run((cycle - frame_start) / FRAME_CYCLES + 2, 30);
    repeat (100) begin
      next_edge();
    end

    // stops around the decision, in a frame 127 and in a frame 5
    for (int t = 44; t <= 51; t++) begin
      stop_in_frame(127, t);
    end
    for (int t = 44; t <= 51; t++) begin
      stop_in_frame(5, t);
    end

    // core resets around a swap, each followed by a run whose first spectrum must be whole
    start_run();
    for (int r = 46; r <= 53; r++) begin
      packets_before = packets;
      end_of(frame_zero(127) + SWAP_CYCLE + 1);
      wait_stream(packets_before);
      core_reset(255, r);
      repeat (10) begin
        next_edge();
      end
      start_run();
    end
    packets_before = packets;
    end_of(frame_zero(127) + SWAP_CYCLE + 1);
    wait_stream(packets_before);

    // figures
    $display("BURST first_read %0d (specification %0d)", first_read_cycle, FIRST_READ_CYCLE);
    $display("BURST header %0d (specification %0d)", header_cycle, HEADER_CYCLE);
    $display("BURST last_word %0d (specification %0d)", last_word_cycle, LAST_WORD_CYCLE);
    $display("BURST res_drop %0d (specification %0d)", drop_cycle, DROP_CYCLE);
    $display("BURST status_reads %0d, swaps %0d, packets %0d", status_reads, swaps, packets);
    $display("BURST idle_cycles %0d, gated edges in them %0d", idle_cycles, idle_edges);
    if (header_cycle != HEADER_CYCLE) begin
      fail("header cycle differs from the specification");
    end
    if (last_word_cycle != LAST_WORD_CYCLE) begin
      fail("last word cycle differs from the specification");
    end
    if (drop_cycle != DROP_CYCLE) begin
      fail("RES_DROP cycle differs from the specification");
    end
    if (first_read_cycle != FIRST_READ_CYCLE || status_reads != 10 || idle_cycles == 0) begin
      fail("first read or STATUS reads not measured");
    end
    if (errors == 0) begin
      $display("BURST PASS");
    end else begin
      $display("BURST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $error("watchdog at cycle %0d", cycle);
    $display("BURST FAIL: watchdog");
    $finish;
  end

endmodule
