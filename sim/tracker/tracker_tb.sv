// Correction timing at the block's ports: the cycle in which each channel's FREQ takes its
// tracker correction, measured from the cycle in which it takes the per-frame ramp
// (document Tracker timing simulation)
`timescale 1ns/1ps

module tracker_tb;

  // Specification, section Pipeline latencies: the ramp lands at the end of cycle 7 and the
  // correction of channel c at the end of cycle 71 + 24 c, both counted from the frame's last
  // sample.
  localparam int FRAME_CYCLES = 256;
  localparam int RAMP_CYCLE = 7;
  localparam int FIRST_CORRECTION_CYCLE = 71;
  localparam int CHANNEL_CYCLES = 24;

  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_CLKSTAT = 8'h03;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FRAME = 8'h07;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h08;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h09;
  localparam logic [31:0] CTRL_RUN = 32'h0000_0001;
  localparam logic [31:0] CTRL_TRACK = 32'h0000_0002;

  // clk_a in ps, and reg_clk at a third of its rate, rising a fixed time after every third
  // clk_a edge, so that a core access always takes the same number of core cycles to cross
  localparam int HIGH_A_PS = 6667;
  localparam int LOW_A_PS = 6666;
  localparam int HIGH_B_PS = 7812;
  localparam int LOW_B_PS = 7813;
  localparam realtime REG_CLK_DELAY_NS = 5.0;
  localparam realtime REG_CLK_HIGH_NS = 20.0;
  localparam realtime REG_DRIVE_NS = 3.0;
  // latest time after a reg_clk edge at which a request is still raised for the next edge
  localparam realtime REG_RAISE_LIMIT_NS = 30.0;
  localparam realtime SAMPLE_DRIVE_NS = 2.0;

  // Scheduled reads are this many clk_a cycles apart at least (twelve reg_clk edges), so
  // that the previous acknowledge has always returned through its synchronizer.
  localparam int SPACING = 36;
  // Half width of the window, in cycles, around each specified landing cycle
  localparam int WINDOW = 8;
  localparam int ACK_LIMIT_EDGES = 20;
  localparam int REPORT_LIMIT = 20;
  localparam realtime WATCHDOG_NS = 3_000_000.0;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [11:0] adc_data = 12'd0;
  logic        adc_ovr = 1'b0;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         res_last;
  wire         res_clk;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

`ifdef CSR_FOUR_CHANNELS
  ratnagiri_csr4 dut (
`else
  ratnagiri_csr dut (
`endif
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .core_rst_n (core_rst_n),
    .adc_data   (adc_data),
    .adc_ovr    (adc_ovr),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .res_clk    (res_clk),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench state
  int unsigned cycle = 0;        // clk_a rising edges so far; the edge that starts cycle n sets n
  int unsigned reg_edge = 0;     // clk_a cycle of the latest reg_clk rising edge
  realtime     reg_edge_time = 0.0;
  int unsigned origin = 0;       // clk_a cycle of a reg_clk edge just after the RUN write
  int          channels = 0;
  int          errors = 0;
  int          probes = 0;
  int unsigned random_state = 32'h1234_5678;
  bit          verbose = 1'b0;

  // clocks
  initial begin : clock_a_source
    // The first edge comes after the resets have fallen.
    #(1.7);
    forever begin
      cycle++;
      clk_a = 1'b1;
      #(real'(HIGH_A_PS) / 1000.0);
      clk_a = 1'b0;
      #(real'(LOW_A_PS) / 1000.0);
    end
  end

  initial begin : clock_b_source
    #(5.3);
    forever begin
      clk_b = 1'b1;
      #(real'(HIGH_B_PS) / 1000.0);
      clk_b = 1'b0;
      #(real'(LOW_B_PS) / 1000.0);
    end
  end

  initial begin : reg_clock_source
    forever begin
      @(posedge clk_a);
      if (cycle % 3 == 0) begin
        #(REG_CLK_DELAY_NS);
        reg_edge = cycle;
        reg_edge_time = $realtime;
        reg_clk = 1'b1;
        #(REG_CLK_HIGH_NS);
        reg_clk = 1'b0;
      end
    end
  end

  // random ADC samples, launched just after each clk_a edge
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin : sample_source
    forever begin
      @(posedge clk_a);
      #(SAMPLE_DRIVE_NS);
      adc_data = 12'(next_random());
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("TRACKER FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %0t: %s", $realtime, text);
  endtask

  task automatic fail_now(input string text);
    $display("ERROR: %0t: %s", $realtime, text);
    $display("TRACKER FAIL: %0d errors before the stop", errors + 1);
    $fatal(1, "%s", text);
  endtask

  // One four-phase access whose request is taken by the reg_clk edge of clk_a cycle 'at'. The
  // request is raised after the edge before it, so that edge must not be more than
  // REG_RAISE_LIMIT_NS old.
  task automatic access_at(input int unsigned at, input bit write, input logic [7:0] address,
                           input logic [31:0] data, output logic [31:0] rdata);
    int edges;
    if (at % 3 != 0)
      fail_now($sformatf("access scheduled at cycle %0d, which has no reg_clk edge", at));
    if (reg_edge >= at || (reg_edge == at - 3 && $realtime > reg_edge_time + REG_RAISE_LIMIT_NS))
      fail_now($sformatf("access scheduled at cycle %0d, but the bench is at reg_clk edge %0d", at, reg_edge));
    while (reg_edge != at - 3)
      @(posedge reg_clk);
    if ($realtime < reg_edge_time + REG_DRIVE_NS)
      #(reg_edge_time + REG_DRIVE_NS - $realtime);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      edges++;
      if (edges > ACK_LIMIT_EDGES)
        fail_now($sformatf("no reg_ack within %0d reg_clk edges, address %02h", ACK_LIMIT_EDGES, address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      edges++;
      if (edges > ACK_LIMIT_EDGES)
        fail_now($sformatf("reg_ack still high %0d reg_clk edges after reg_req fell", ACK_LIMIT_EDGES));
    end while (reg_ack !== 1'b0);
    if ($isunknown(rdata))
      fail_now($sformatf("read of address %02h returned %h", address, rdata));
  endtask

  // An access at the next reg_clk edge that leaves time to raise the request
  task automatic access_now(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    access_at($realtime > reg_edge_time + REG_RAISE_LIMIT_NS ? reg_edge + 6 : reg_edge + 3,
              write, address, data, rdata);
  endtask

  task automatic write_now(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access_now(1'b1, address, data, unused);
  endtask

  // A read of FREQ whose request is taken at cycle origin + rel
  task automatic read_freq_at(input int channel, input int rel, output logic [31:0] value);
    access_at(origin + rel, 1'b0, 8'(8'h10 + 8 * channel), 32'd0, value);
  endtask

  // The earliest time rel = x + 256 k, k >= 1, at which a request can be taken, with room for
  // 'lead' cycles of earlier reads in the same frame
  function automatic int schedule(input int x, input int lead);
    int k;
    int now_rel;
    now_rel = int'(reg_edge) - int'(origin);
    k = 1;
    while ((x + FRAME_CYCLES * k) % 3 != 0 || x + FRAME_CYCLES * k - lead < now_rel + SPACING)
      k++;
    return x + FRAME_CYCLES * k;
  endfunction

  // bring-up and a random prototype
  task automatic bring_up();
    logic [31:0] value;
    logic [13:0] coefficient;
    int tries;
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(300.0);
    reg_rst_n = 1'b1;
    #(200.0);
    core_rst_n = 1'b1;
    tries = 0;
    do begin
      access_now(1'b0, ADDR_CLKSTAT, 32'd0, value);
      tries++;
      if (tries > 40)
        fail_now($sformatf("CLKSTAT reads %08h, expected the a side on", value));
    end while (value !== 32'h1);
    access_now(1'b0, ADDR_CONFIG, 32'd0, value);
    channels = int'(value[3:0]);
    if (value[31:16] !== 16'd0 || (channels != 3 && channels != 4))
      fail_now($sformatf("CONFIG reads %08h", value));
    write_now(ADDR_COEF_ADDR, 32'd0);
    for (int i = 0; i < 1024; i++) begin
      coefficient = 14'(next_random());
      write_now(ADDR_COEF_DATA, {{18{coefficient[13]}}, coefficient});
    end
  endtask

  // Ramp boundary: the first cycle, counted from the origin, at which a FREQ read returns the
  // value after the ramp of its frame. FREQ of channel 0 starts at 0 with SWEEP = 1, and the
  // tracker is off, so a read returns the number of ramps so far.
  task automatic find_ramp(output int boundary);
    logic [31:0] value;
    logic [31:0] previous;
    int rel;
    int low;
    int high;
    int low_count;
    int x;
    int k;

    // coarse: reads SPACING apart over more than a frame
    rel = int'(reg_edge) - int'(origin) + 2 * SPACING;
    rel -= rel % 3;
    read_freq_at(0, rel, previous);
    low = -1;
    for (int j = 1; j <= FRAME_CYCLES / SPACING + 1; j++) begin
      read_freq_at(0, rel + SPACING * j, value);
      if (verbose)
        $display("coarse read at %0d: %0d", rel + SPACING * j, value);
      if (value == previous + 1) begin
        if (low < 0) begin
          low = rel + SPACING * (j - 1);
          high = rel + SPACING * j;
          low_count = int'(previous);
        end
      end else if (value != previous) begin
        fail_now($sformatf("FREQ of channel 0 went from %0d to %0d between two reads %0d cycles apart",
                           previous, value, SPACING));
      end
      previous = value;
    end
    if (low < 0)
      fail_now("no ramp between reads that span more than a frame");

    // fine: bisect, one read a frame at the same place in a later frame
    while (high - low > 1) begin
      x = (low + high) / 2;
      rel = schedule(x, 0);
      k = (rel - x) / FRAME_CYCLES;
      read_freq_at(0, rel, value);
      if (int'(value) == low_count + k)
        low = x;
      else if (int'(value) == low_count + k + 1)
        high = x;
      else
        fail_now($sformatf("FREQ of channel 0 reads %0d at cycle %0d, expected %0d or %0d",
                           value, rel, low_count + k, low_count + k + 1));
    end
    boundary = high;
  endtask

  // One probe of channel c's FREQ at x + 256 k, between reads SPACING before and after it in
  // the same frame. Returns 0 if the probe saw the value before the correction, 1 if after.
  task automatic probe(input int channel, input int x, output bit past);
    logic [31:0] before_value;
    logic [31:0] value;
    logic [31:0] after_value;
    int rel;
    int tries;
    tries = 0;
    forever begin
      rel = schedule(x, SPACING);
      read_freq_at(channel, rel - SPACING, before_value);
      read_freq_at(channel, rel, value);
      read_freq_at(channel, rel + SPACING, after_value);
      probes++;
      if (before_value != after_value)
        break;
      tries++;
      if (tries > 4)
        fail_now($sformatf("channel %0d: FREQ did not move between reads %0d cycles apart in %0d frames",
                           channel, 2 * SPACING, tries));
    end
    if (value == before_value)
      past = 1'b0;
    else if (value == after_value)
      past = 1'b1;
    else
      fail_now($sformatf("channel %0d: FREQ reads %08h, between %08h and %08h", channel, value,
                         before_value, after_value));
  endtask

  // Correction boundary of channel c: the first cycle at which a FREQ read returns the value
  // after the correction, searched in the window around the specified cycle
  task automatic find_correction(input int channel, input int ramp, output int boundary, output bit found);
    int specified;
    int low;
    int high;
    int x;
    bit past;
    specified = ramp + (FIRST_CORRECTION_CYCLE - RAMP_CYCLE) + CHANNEL_CYCLES * channel;
    low = specified - WINDOW;
    high = specified + WINDOW;
    found = 1'b0;
    boundary = 0;
    probe(channel, low, past);
    if (past) begin
      report($sformatf("channel %0d: FREQ already holds its correction %0d cycles after the ramp",
                       channel, low - ramp));
      return;
    end
    probe(channel, high, past);
    if (!past) begin
      report($sformatf("channel %0d: FREQ does not yet hold its correction %0d cycles after the ramp",
                       channel, high - ramp));
      return;
    end
    while (high - low > 1) begin
      x = (low + high) / 2;
      probe(channel, x, past);
      if (past)
        high = x;
      else
        low = x;
    end
    boundary = high;
    found = 1'b1;
  endtask

  initial begin : main
    logic [31:0] value;
    int ramp;
    int boundary;
    int measured;
    int specified;
    bit found;
    int frames;

    verbose = $test$plusargs("verbose");
    bring_up();

    // Channel settings: channel c starts at FREQ 0 and SWEEP 1; K_F = 0 makes each correction
    // move FREQ by the whole error, and K_S = 31 keeps SWEEP within one step of 1.
    for (int c = 0; c < channels; c++) begin
      write_now(8'(8'h10 + 8 * c), 32'd0);
      write_now(8'(8'h11 + 8 * c), 32'd1);
      write_now(8'(8'h12 + 8 * c), 32'h0001_1F00);
      write_now(8'(8'h13 + 8 * c), 32'(16'(next_random())));
    end
    access_now(1'b1, ADDR_CTRL, CTRL_RUN, value);
    // Any fixed reg_clk edge serves as the origin, since only differences are compared.
    origin = reg_edge;
    // The run starts at the next branch 0; calibrate once two frames are complete.
    do begin
      access_now(1'b0, ADDR_FRAME, 32'd0, value);
      frames = int'(value);
    end while (frames < 2);
    find_ramp(ramp);
    $display("ramp: first read after the ramp at cycle %0d (%0d of a frame), counted from the origin",
             ramp, ramp % FRAME_CYCLES);

    // Tracking on, then every channel's boundary once the corrections run (frame 8 on)
    write_now(ADDR_CTRL, CTRL_RUN | CTRL_TRACK);
    do begin
      access_now(1'b0, ADDR_FRAME, 32'd0, value);
      frames = int'(value);
    end while (frames < 10);

    for (int c = 0; c < channels; c++) begin
      find_correction(c, ramp, boundary, found);
      if (!found)
        continue;
      measured = boundary - ramp;
      specified = (FIRST_CORRECTION_CYCLE - RAMP_CYCLE) + CHANNEL_CYCLES * c;
      $display("channel %0d: FREQ takes its correction %0d cycles after the ramp, specification %0d",
               c, measured, specified);
      if (measured != specified)
        report($sformatf("channel %0d: correction %0d cycles after the ramp, specification %0d",
                         c, measured, specified));
    end

    if (errors == 0) begin
      $display("TRACKER PASS: %0d channels, %0d probes, ramp and corrections at the specified cycles",
               channels, probes);
      $finish;
    end
    $display("TRACKER FAIL: %0d errors", errors);
    $fatal(1, "correction timing");
  end

endmodule
