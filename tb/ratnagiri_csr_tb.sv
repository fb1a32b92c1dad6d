// Self-checking top-level testbench of ratnagiri_csr, and of ratnagiri_csr4 with CSR_FOUR_CHANNELS
`timescale 1ns/1ps

module ratnagiri_csr_tb;

  // register map
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONFIG    = 8'h01;
  localparam logic [7:0] ADDR_MODE      = 8'h02;
  localparam logic [7:0] ADDR_CLKSTAT   = 8'h03;
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_FLAGS     = 8'h06;
  localparam logic [7:0] ADDR_FRAME     = 8'h07;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h08;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h09;
  localparam logic [7:0] ADDR_FREQ      = 8'h10;
  localparam logic [7:0] ADDR_SWEEP     = 8'h11;
  localparam logic [7:0] ADDR_TRK_CFG   = 8'h12;
  localparam logic [7:0] ADDR_TRK_TARGET = 8'h13;
  localparam logic [7:0] ADDR_TRK_STEP  = 8'h14;
  localparam logic [7:0] ADDR_FPHASE    = 8'h15;
  localparam logic [7:0] ADDR_SAMPLE    = 8'h16;

  localparam logic [31:0] ID_VALUE = 32'h5243_5352;
  localparam logic [31:0] ABORT_WORD = 32'hFE00_0000;

  // FLAGS bits
  localparam logic [31:0] FLAG_ADC_OVR = 32'h1;
  localparam logic [31:0] FLAG_RES_DROP = 32'h2;
  localparam logic [31:0] FLAG_COEF_REJECT = 32'h4;

  // table sizes
  localparam int MAX_STIMULUS = 1 << 18;
  localparam int MAX_STREAM = 1 << 14;
  localparam int MAX_REGS = 1 << 12;
  localparam int MAX_SETUP = 1 << 10;

  // minimum reset lengths
  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime REG_RESET_NS = 120.0;

  // the ADC and the host launch this long after their clock edge
  localparam realtime SAMPLE_DRIVE_NS = 2.0;
  localparam realtime REG_DRIVE_NS = 3.0;

  // reg_ack and reg_rdata change only this soon after a rising edge of reg_clk
  localparam realtime REG_LAUNCH_NS = 10.0;

  // window before reg_ack in which a core access may already have taken effect, three reg_clk periods
  localparam realtime ACK_TAKE_NS = 121.0;

  // core edge 1 after a core reset, in rising edges of the selected sample clock, one late allowed
  localparam int RESTART_A_FIRST = 5;
  localparam int RESTART_A_LAST = 6;
  localparam int RESTART_B_FIRST = 7;
  localparam int RESTART_B_LAST = 9;

  // stream sizes
  localparam int SWAP_CYCLES = 32768;
  localparam int PACKET_WORDS = 133;

  localparam real PI = 3.141592653589793;

  // case files of the configuration under test
`ifdef CSR_FOUR_CHANNELS
  localparam string CASE_FOLDER = "tests/cases/four_channels/";
`else
  localparam string CASE_FOLDER = "tests/cases/";
`endif

  // sample sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;

  // res_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD_AFTER = 3;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [11:0] adc_data = 12'd0;
  logic        adc_ovr = 1'b0;
  logic        res_ready = 1'b0;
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

  // run selection
  string test_name = "";
  int    seed = 1;
  bit    verbose = 1'b0;
  real   period_a = 13.333;

  // Every bench variable starts from its initializer, so a random start reaches only the design.
  int          errors = 0;
  int          error_prints = 0;
  bit          monitors_on = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  int unsigned ready_state = 32'h0000_0001;
  bit          select_b = 1'b0;
  int          channels = 4;
  realtime     deadline = 0.0;

  // core edge and sample counting
  int          core_edges = 0;
  int          sample_index = -1;
  int          sample_source = SOURCE_ZERO;
  int          ovr_sample = -1;

  // result stream
  int          ready_mode = READY_HIGH;
  int          hold_after = 0;
  bit          snap_valid = 1'b0;
  bit          snap_ready = 1'b0;
  bit          snap_last = 1'b0;
  logic [31:0] snap_data = 32'd0;
  int          want_count = 0;
  int          want_index = 0;
  int          got_count = 0;
  int          header_edge = -1;
  int          header_spectrum = -1;
  int          spectrum_interval = -1;
  bit          check_offers = 1'b0;
  int          offer_edge = -1;
  int          offer_spectrum = -1;

  // a cut whose position is free: one abort word may replace want_stream[cut_first .. cut_resume - 1]
  int          cut_first = -1;
  int          cut_resume = -1;
  int          cut_index = -1;

  // register port
  bit          host_cut = 1'b0;
  int          reg_timeout_cycles = 1000;
  realtime     ack_rise_time = 0.0;
  realtime     reg_rise_time = 0.0;
  realtime     request_time = 0.0;
  realtime     core_reset_fall_time = 0.0;

  // restart watch
  bit          restart_pending = 1'b0;
  int          restart_base_a = 0;
  int          restart_base_b = 0;
  int          restart_worst = 0;
  int          clk_a_rises = 0;
  int          clk_b_rises = 0;

  // case tables
  logic [31:0] params [0:9];
  logic [12:0] stimulus [0:MAX_STIMULUS-1];
  logic [15:0] coefficients [0:1023];
  logic [39:0] setup_writes [0:MAX_SETUP-1];
  logic [32:0] expected_stream [0:MAX_STREAM-1];
  logic [39:0] expected_regs [0:MAX_REGS-1];
  logic [32:0] want_stream [0:MAX_STREAM-1];

  int          run_start = 0;
  int          stop_frame = 0;
  int          stimulus_count = 0;
  int          stream_count = 0;
  int          regs_count = 0;
  int          setup_count = 0;
  logic [31:0] case_ctrl = 32'd0;
  int          start_mode = 0;
  int          switch_sample = 0;
  int unsigned ready_pattern = 0;

  // clocks
  initial begin : clock_a_source
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_a));
    high = $floor(period_a * 500.0 + 0.5) / 1000.0;
    low = period_a - high;
    #(1.7);
    forever begin
      clk_a_rises++;
      clk_a = 1'b1;
      #(high);
      clk_a = 1'b0;
      #(low);
    end
  end

  initial begin : clock_b_source
    #(5.3);
    forever begin
      clk_b_rises++;
      clk_b = 1'b1;
      #(7.812);
      clk_b = 1'b0;
      #(7.813);
    end
  end

  // scan_clk toggles only in the regs run, with test_mode low, to show that it disturbs nothing.
  initial begin : scan_clock_source
    if ($test$plusargs("test=regs")) begin
      #(23.1);
      forever begin
        scan_clk = 1'b1;
        #(25.0);
        scan_clk = 1'b0;
        #(25.0);
      end
    end
  end

  initial begin : reg_clock_source
    #(11.9);
    forever begin
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #(20.0);
      reg_clk = 1'b0;
      #(20.0);
    end
  end

  // random numbers and formats
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x ^= x >> 15;
    x *= 32'h85EB_CA6B;
    x ^= x >> 13;
    return x;
  endfunction

  function automatic logic [31:0] sext14(input logic [15:0] value);
    return {{18{value[13]}}, value[13:0]};
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      error_prints++;
    end
  endtask

  task automatic fail_now(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // watchdog
  initial begin : watchdog
    forever begin
      #(1000.0);
      if (deadline > 0.0 && $realtime > deadline)
        fail_now($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    end
  end

  task automatic set_watchdog(input realtime span);
    deadline = $realtime + span;
  endtask

  // core edges, samples and the stream, driven shortly after each res_clk rise
  always @(negedge core_rst_n) begin
    core_edges = 0;
    sample_index = -1;
    snap_valid = 1'b0;
    snap_ready = 1'b0;
    offer_spectrum = -1;
    core_reset_fall_time = $realtime;
  end

  always @(posedge res_clk) begin
    if (monitors_on && !core_rst_n)
      report_error("res_clk rose while core_rst_n was low");
  end

  always @(posedge res_clk) begin : core_edge
    bit counted;
    counted = core_rst_n;
    #(SAMPLE_DRIVE_NS);
    if (counted && core_rst_n) begin
      core_edges++;
      stream_edge();
      drive_sample(core_edges - 2);
    end
  end

  task automatic drive_sample(input int n);
    logic [12:0] value;
    int unsigned hashed;
    value = 13'd0;
    if (n >= 0) begin
      if (sample_source == SOURCE_CASE) begin
        if (n >= run_start && n - run_start < stimulus_count)
          value = stimulus[n - run_start];
      end else if (sample_source == SOURCE_RANDOM) begin
        hashed = mix(n);
        value = {1'b0, hashed[11:0]};
      end
      if (n == ovr_sample)
        value[12] = 1'b1;
    end
    adc_ovr = value[12];
    adc_data = value[11:0];
    sample_index = n;
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: begin
        ready_state ^= ready_state << 13;
        ready_state ^= ready_state >> 17;
        ready_state ^= ready_state << 5;
        return ready_state[7];
      end
      READY_HOLD_AFTER: return got_count < hold_after;
      default: return 1'b1;
    endcase
  endfunction

  task automatic stream_edge();
    if (snap_valid && snap_ready)
      accept_word({snap_last, snap_data});
    if (monitors_on && snap_valid && !snap_ready) begin
      if (res_valid !== 1'b1 || res_data !== snap_data || res_last !== snap_last)
        report_error($sformatf("stream word %08h (last %0d) changed or vanished before it was taken, now valid %0b data %08h",
                               snap_data, snap_last, res_valid, res_data));
    end
    if (monitors_on && res_valid === 1'b1 && !(snap_valid && snap_data === res_data) && res_last === 1'b0 &&
        res_data[31:24] == 8'hA5 && res_data[17:16] == 2'd0)
      header_offered(int'(res_data[15:0]));
    res_ready = next_ready();
    snap_valid = monitors_on && res_valid === 1'b1;
    snap_data = res_data;
    snap_last = res_last;
    snap_ready = res_ready;
  endtask

  // Swaps come every 32,768 cycles and the transforms take a fixed time, so in the case runs channel 0's
  // headers are offered exactly that far apart, also after a swap that cut a held spectrum.
  task automatic header_offered(input int spectrum);
    if (check_offers && offer_spectrum >= 0 && spectrum == offer_spectrum + 1 && core_edges - offer_edge != SWAP_CYCLES)
      report_error($sformatf("header of spectrum %0d offered %0d core edges after that of spectrum %0d, expected %0d",
                             spectrum, core_edges - offer_edge, offer_spectrum, SWAP_CYCLES));
    if (verbose)
      $display("header of spectrum %0d offered at core edge %0d, sample %0d", spectrum, core_edges, sample_index);
    offer_spectrum = spectrum;
    offer_edge = core_edges;
  endtask

  task automatic accept_word(input logic [32:0] word);
    // abort word of a cut whose position is free, allowed only after a word without res_last
    if (cut_resume >= 0 && cut_index < 0 && want_index >= cut_first && want_index < cut_resume &&
        !want_stream[want_index - 1][32] && word === {1'b1, ABORT_WORD}) begin
      cut_index = want_index;
      want_index = cut_resume;
      got_count++;
      return;
    end
    if (want_index >= want_count) begin
      report_error($sformatf("unexpected stream word %0d: %09h", want_index, word));
    end else if (word !== want_stream[want_index]) begin
      report_error($sformatf("stream word %0d: got %09h, expected %09h (bit 32 is res_last)",
                             want_index, word, want_stream[want_index]));
    end
    if (word[31:24] == 8'hA5 && word[17:16] == 2'd0 && !word[32]) begin
      if (header_edge >= 0 && spectrum_interval < 0 && int'(word[15:0]) == header_spectrum + 1)
        spectrum_interval = core_edges - header_edge;
      header_edge = core_edges;
      header_spectrum = int'(word[15:0]);
    end
    got_count++;
    want_index++;
  endtask

  task automatic wait_sample(input int n);
    while (sample_index < n) begin
      @(posedge res_clk);
      #(SAMPLE_DRIVE_NS + 0.5);
    end
  endtask

  task automatic wait_edges(input int count);
    int target;
    target = core_edges + count;
    while (core_edges < target) begin
      @(posedge res_clk);
      #(SAMPLE_DRIVE_NS + 0.5);
    end
  endtask

  // register port monitors
  always @(reg_ack or reg_rdata) begin
    if (monitors_on && reg_rst_n === 1'b1 && $realtime - reg_rise_time > REG_LAUNCH_NS)
      report_error($sformatf("reg_ack %0b or reg_rdata %08h changed %0.3f ns after the rising edge of reg_clk",
                             reg_ack, reg_rdata, $realtime - reg_rise_time));
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (monitors_on && !reg_rst_n)
      report_error("reg_ack rose while reg_rst_n was low");
    if (monitors_on && !reg_req)
      report_error("reg_ack rose with no request");
  end

  // res_clk restart after a core reset
  always @(posedge core_rst_n) begin
    restart_pending = 1'b1;
    restart_base_a = clk_a_rises;
    restart_base_b = clk_b_rises;
  end

  always @(posedge res_clk) begin
    if (restart_pending && core_rst_n)
      restart_check(1'b1);
    restart_pending = 1'b0;
  end

  always @(posedge clk_a) begin
    if (restart_pending && !select_b && core_rst_n)
      restart_check(1'b0);
  end

  always @(posedge clk_b) begin
    if (restart_pending && select_b && core_rst_n)
      restart_check(1'b0);
  end

  // The generators count their own rising edges, so an edge that res_clk shares is always counted.
  task automatic restart_check(input bit restarted);
    int edges;
    int earliest;
    int latest;
    edges = select_b ? clk_b_rises - restart_base_b : clk_a_rises - restart_base_a;
    earliest = select_b ? RESTART_B_FIRST : RESTART_A_FIRST;
    latest = select_b ? RESTART_B_LAST : RESTART_A_LAST;
    if (!monitors_on)
      return;
    if (restarted) begin
      if (edges > restart_worst)
        restart_worst = edges;
      if (verbose)
        $display("res_clk restarted at rising edge %0d of %s", edges, select_b ? "clk_b" : "clk_a");
      if (edges < earliest)
        report_error($sformatf("res_clk restarted at rising edge %0d of %s after core_rst_n rose, expected edge %0d to %0d",
                               edges, select_b ? "clk_b" : "clk_a", earliest, latest));
    end else if (edges > latest) begin
      report_error($sformatf("res_clk did not restart by rising edge %0d of %s after core_rst_n rose",
                             latest, select_b ? "clk_b" : "clk_a"));
      restart_pending = 1'b0;
    end
  endtask

  // register port driver, four-phase on reg_clk
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int cycles;
    done = 1'b0;
    rdata = 32'd0;
    host_cut = 1'b0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (host_cut || !reg_rst_n)
      return;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (host_cut)
        return;
      cycles++;
      if (cycles > reg_timeout_cycles)
        fail_now($sformatf("no reg_ack within %0d reg_clk cycles, %s of address %02h",
                           reg_timeout_cycles, write ? "write" : "read", address));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (host_cut)
        return;
      cycles++;
      if (cycles > reg_timeout_cycles)
        fail_now($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell, address %02h",
                           reg_timeout_cycles, address));
    end
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done)
      fail_now($sformatf("write of %08h to %02h was cut", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
    if (!done)
      fail_now($sformatf("read of %02h was cut", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string label);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: address %02h read %08h, expected %08h (mask %08h)",
                             label, address, data, expected, mask));
  endtask

  // resets
  task automatic pulse_core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input realtime length);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    host_cut = 1'b1;
    select_b = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_clock_on();
    logic [31:0] status;
    logic [31:0] wanted;
    int tries;
    wanted = select_b ? 32'h2 : 32'h1;
    tries = 0;
    reg_read(ADDR_CLKSTAT, status);
    while (status !== wanted) begin
      tries++;
      if (tries > 40)
        fail_now($sformatf("CLKSTAT read %08h, expected %08h after the clock select settled", status, wanted));
      reg_read(ADDR_CLKSTAT, status);
    end
  endtask

  task automatic set_mode(input bit use_b);
    reg_write(ADDR_MODE, {31'd0, use_b});
    select_b = use_b;
  endtask

  // bring-up with MODE set before the core starts
  task automatic bring_up(input bit use_b);
    logic [31:0] config_value;

    // Resets fall after time 0, so that a random start state sees an asynchronous reset edge.
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(300.0);
    reg_rst_n = 1'b1;
    monitors_on = 1'b1;
    #(100.0);
    if (use_b)
      set_mode(1'b1);
    #(100.0);
    core_rst_n = 1'b1;
    wait_clock_on();
    reg_read(ADDR_CONFIG, config_value);
    if (config_value[31:4] !== 28'h0000_010 || (config_value[3:0] != 4'd3 && config_value[3:0] != 4'd4))
      report_error($sformatf("CONFIG read %08h, expected 0000010N with N = 3 or 4", config_value));
    else
      channels = int'(config_value[3:0]);
  endtask

  // reset values
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return 32'h0000_0100 | channels;
      ADDR_MODE: return {31'd0, select_b};
      ADDR_CLKSTAT: return select_b ? 32'h2 : 32'h1;
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_core_register(input logic [7:0] address);
    return address >= ADDR_CTRL;
  endfunction

  // writable bits
  function automatic logic [31:0] write_mask(input logic [7:0] address);
    int channel;
    case (address)
      ADDR_MODE: return 32'h0000_0001;
      ADDR_CTRL: return 32'h0000_0F03;
      ADDR_COEF_ADDR: return 32'h0000_03FF;
      default: ;
    endcase
    if (address >= 8'h10 && address < 8'h10 + 8 * channels) begin
      channel = (int'(address) - 16) / 8;
      case (address[2:0])
        3'd0: return 32'hFFFF_FFFF;
        3'd1: return 32'hFFFF_FFFF;
        3'd2: return 32'h0001_1F1F;
        3'd3: return 32'h0000_FFFF;
        default: return 32'd0;
      endcase
    end
    return 32'd0;
  endfunction

  task automatic check_all_reset_values(input string label);
    for (int address = 0; address < 256; address++) begin
      if (address == ADDR_COEF_DATA)
        continue;
      reg_expect(8'(address), reset_value(8'(address)), 32'hFFFF_FFFF, label);
    end
  endtask

  task automatic check_core_reset_values(input string label);
    for (int address = ADDR_CTRL; address < 8'h10 + 8 * channels; address++) begin
      if (address == ADDR_COEF_DATA)
        continue;
      reg_expect(8'(address), 32'd0, 32'hFFFF_FFFF, label);
    end
  endtask

  // case files
  task automatic read_case(input string name);
    string folder;
    folder = {CASE_FOLDER, name, "/"};
    foreach (params[i])
      params[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "params.hex"}, params);
    if (params[9] === 32'hFFFF_FFFF || $isunknown(params[9]))
      fail_now({"cannot read ", folder, "params.hex"});
    run_start = int'(params[0]);
    stop_frame = int'(params[1]);
    stimulus_count = int'(params[2]);
    stream_count = int'(params[3]);
    regs_count = int'(params[4]);
    setup_count = int'(params[5]);
    case_ctrl = params[6] & ~32'h1;
    start_mode = int'(params[7]);
    switch_sample = int'(params[8]);
    ready_pattern = params[9];
    if (stimulus_count > MAX_STIMULUS || stream_count > MAX_STREAM || regs_count > MAX_REGS || setup_count > MAX_SETUP)
      fail_now({"case ", name, " is larger than the bench's tables"});
    if (run_start % 256 != 0)
      fail_now({"case ", name, ": run_start is not a multiple of 256"});
    coefficients[1023] = 16'hDEAD;
    $readmemh({folder, "coef.hex"}, coefficients);
    if (coefficients[1023] === 16'hDEAD || $isunknown(coefficients[1023]))
      fail_now({"cannot read ", folder, "coef.hex"});
    if (stimulus_count > 0)
      $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    if (setup_count > 0)
      $readmemh({folder, "setup.hex"}, setup_writes, 0, setup_count - 1);
    if (stream_count > 0)
      $readmemh({folder, "expected_stream.hex"}, expected_stream, 0, stream_count - 1);
    if (regs_count > 0)
      $readmemh({folder, "expected_regs.hex"}, expected_regs, 0, regs_count - 1);
    if ((stimulus_count > 0 && $isunknown(stimulus[stimulus_count - 1])) ||
        (setup_count > 0 && $isunknown(setup_writes[setup_count - 1])) ||
        (stream_count > 0 && $isunknown(expected_stream[stream_count - 1])) ||
        (regs_count > 0 && $isunknown(expected_regs[regs_count - 1])))
      fail_now({"a file of case ", name, " is shorter than params.hex says"});
    $display("case %s: run_start %0d, stop_frame %0d, %0d samples, %0d stream words, %0d register reads, start_mode %0d, switch_sample %0d, ready_pattern %0d",
             name, run_start, stop_frame, stimulus_count, stream_count, regs_count, start_mode, switch_sample, ready_pattern);
  endtask

  task automatic load_coefficients();
    reg_write(ADDR_COEF_ADDR, 32'd0);
    for (int i = 0; i < 1024; i++)
      reg_write(ADDR_COEF_DATA, sext14(coefficients[i]));
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++)
      reg_write(setup_writes[i][39:32], setup_writes[i][31:0]);
  endtask

  task automatic check_expected_regs(input string label, input logic [31:0] flags_extra);
    for (int i = 0; i < regs_count; i++) begin
      // A COEF_ADDR line is written, since it moves the index for the COEF_DATA reads after it.
      if (expected_regs[i][39:32] == ADDR_COEF_ADDR) begin
        reg_write(ADDR_COEF_ADDR, expected_regs[i][31:0]);
        reg_expect(ADDR_COEF_ADDR, expected_regs[i][31:0], 32'hFFFF_FFFF, label);
      end else if (expected_regs[i][39:32] == ADDR_FLAGS)
        reg_expect(ADDR_FLAGS, expected_regs[i][31:0] | flags_extra, 32'hFFFF_FFFF, label);
      else
        reg_expect(expected_regs[i][39:32], expected_regs[i][31:0], 32'hFFFF_FFFF, label);
    end
  endtask

  // first header of a spectrum
  function automatic int header_index(input int spectrum);
    for (int i = 0; i < stream_count; i++)
      if (expected_stream[i][32:24] == 9'h0A5 && expected_stream[i][17:16] == 2'd0 && int'(expected_stream[i][15:0]) == spectrum)
        return i;
    return -1;
  endfunction

  // case runs
  task automatic run_case(input string name, input bit overrun);
    int frame_base;
    int stop_sample;
    int stop_edge;
    int spectrum_one;
    int taken_before_hold;
    logic [31:0] flags;

    read_case(name);
    set_watchdog((real'(run_start) + 256.0 * real'(stop_frame + 40) + 60000.0) * 16.0 + 2.0e6);
    sample_source = SOURCE_CASE;
    check_offers = 1'b1;

    // expected words
    // After the hold, the words in the output stage (port, skid and the offered word) still come, then the abort word.
    taken_before_hold = 40;
    if (overrun) begin
      spectrum_one = header_index(1);
      if (stop_frame < 257 || spectrum_one < 0 || spectrum_one <= taken_before_hold + 3)
        fail_now({"case ", name, " has no second spectrum to overrun the first"});
      for (int i = 0; i < taken_before_hold + 3; i++)
        want_stream[i] = expected_stream[i];
      want_stream[taken_before_hold + 3] = {1'b1, ABORT_WORD};
      want_count = taken_before_hold + 4;
      for (int i = spectrum_one; i < stream_count; i++) begin
        want_stream[want_count] = expected_stream[i];
        want_count++;
      end
      hold_after = taken_before_hold;
      ready_mode = READY_HOLD_AFTER;
    end else begin
      for (int i = 0; i < stream_count; i++)
        want_stream[i] = expected_stream[i];
      want_count = stream_count;
      ready_mode = ready_pattern == 0 ? READY_HIGH : READY_RANDOM;
      ready_state = ready_pattern == 0 ? 32'd1 : ready_pattern;
    end

    bring_up(start_mode != 0);
    load_coefficients();
    apply_setup();

    // run start
    if (sample_index > run_start - 192)
      fail_now($sformatf("case %s: the set-up ended at sample %0d, too late for run_start %0d", name, sample_index, run_start));
    wait_sample(run_start - 192);
    reg_write(ADDR_CTRL, case_ctrl | 32'h1);
    if (sample_index > run_start - 8)
      fail_now($sformatf("case %s: RUN landed at sample %0d, too close to run_start %0d", name, sample_index, run_start));

    // rate switch
    if (switch_sample != 0) begin
      wait_sample(switch_sample);
      set_mode(start_mode == 0);
    end

    // res_ready released after the swap that follows frame 255
    if (overrun) begin
      wait_sample(run_start + 256 * 256 + 128);
      if (got_count != taken_before_hold)
        report_error($sformatf("overrun: %0d words taken before the hold, expected %0d", got_count, taken_before_hold));
      ready_state = 32'h2468_ACE1 ^ seed;
      ready_mode = READY_RANDOM;
    end

    // stop
    frame_base = run_start + 256 * stop_frame;
    wait_sample(frame_base + 32);
    reg_write(ADDR_CTRL, case_ctrl);
    stop_sample = sample_index;
    stop_edge = core_edges;
    if (stop_sample > frame_base + 250)
      fail_now($sformatf("case %s: the stop landed at sample %0d, after frame %0d", name, stop_sample, stop_frame));

    // remaining words and settled registers
    while (got_count < want_count) begin
      wait_edges(256);
      if (core_edges - stop_edge > 80000)
        fail_now($sformatf("case %s: %0d of %0d stream words arrived", name, got_count, want_count));
    end
    if (overrun) begin
      reg_read(ADDR_FLAGS, flags);
      if (!flags[1])
        report_error($sformatf("FLAGS read %08h after the overrun, RES_DROP not set", flags));
      reg_write(ADDR_FLAGS, FLAG_RES_DROP);
    end
    if (core_edges - stop_edge < 2000)
      wait_edges(2000 - (core_edges - stop_edge));
    wait_edges(256);
    check_expected_regs({"case ", name}, 32'd0);
    wait_edges(1024);
    if (got_count != want_count)
      report_error($sformatf("case %s: %0d stream words, expected %0d", name, got_count, want_count));
    if (name == "workload" && !overrun) begin
      if (spectrum_interval < 0)
        report_error("no two consecutive spectra seen on channel 0");
      else
        $display("FIGURE spectrum_interval_cycles %0d", spectrum_interval);
    end
  endtask

  // coefficient port
  task automatic run_coef();
    logic [15:0] saved [0:2];

    set_watchdog(3.0e6);
    read_case("coef");

    bring_up(1'b0);
    load_coefficients();
    apply_setup();
    check_expected_regs("case coef", 32'd0);
    reg_write(ADDR_COEF_ADDR, 32'd0);
    for (int i = 0; i < 1024; i++)
      reg_expect(ADDR_COEF_DATA, sext14(coefficients[i]), 32'hFFFF_FFFF, $sformatf("coefficient %0d", i));
    reg_expect(ADDR_COEF_ADDR, 32'd0, 32'hFFFF_FFFF, "COEF_ADDR after 1024 reads");

    // index wraps from 1023 to 0
    for (int i = 0; i < 3; i++)
      saved[i] = 16'(sext14(16'(next_random())));
    reg_write(ADDR_COEF_ADDR, 32'hFFFF_FC00 | 32'd1022);
    reg_expect(ADDR_COEF_ADDR, 32'd1022, 32'hFFFF_FFFF, "COEF_ADDR write");
    for (int i = 0; i < 3; i++)
      reg_write(ADDR_COEF_DATA, sext14(saved[i]) ^ 32'hFFFF_C000);
    reg_expect(ADDR_COEF_ADDR, 32'd1, 32'hFFFF_FFFF, "COEF_ADDR after the wrap");
    reg_write(ADDR_COEF_ADDR, 32'd1022);
    for (int i = 0; i < 3; i++)
      reg_expect(ADDR_COEF_DATA, sext14(saved[i]), 32'hFFFF_FFFF, $sformatf("coefficient %0d after the wrap", (1022 + i) % 1024));
    reg_expect(ADDR_COEF_ADDR, 32'd1, 32'hFFFF_FFFF, "COEF_ADDR after reads over the wrap");
    reg_expect(ADDR_COEF_DATA, sext14(coefficients[1]), 32'hFFFF_FFFF, "coefficient 1 after the wrap");

    // COEF_DATA is refused while RUN = 1
    reg_write(ADDR_COEF_ADDR, 32'd5);
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.RUN");
    reg_write(ADDR_COEF_DATA, ~sext14(coefficients[5]));
    reg_expect(ADDR_COEF_ADDR, 32'd5, 32'hFFFF_FFFF, "COEF_ADDR after a refused write");
    reg_expect(ADDR_FLAGS, FLAG_COEF_REJECT, 32'hFFFF_FFFF, "FLAGS after a refused write");
    reg_write(ADDR_FLAGS, FLAG_COEF_REJECT);
    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after W1C");
    reg_expect(ADDR_COEF_DATA, 32'd0, 32'hFFFF_FFFF, "COEF_DATA read while RUN = 1");
    reg_expect(ADDR_COEF_ADDR, 32'd5, 32'hFFFF_FFFF, "COEF_ADDR after a refused read");
    reg_expect(ADDR_FLAGS, FLAG_COEF_REJECT, 32'hFFFF_FFFF, "FLAGS after a refused read");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after W1C of every bit");
    reg_expect(ADDR_COEF_DATA, sext14(coefficients[5]), 32'hFFFF_FFFF, "coefficient 5 after the refused write");
    reg_expect(ADDR_COEF_ADDR, 32'd6, 32'hFFFF_FFFF, "COEF_ADDR after the read");
  endtask

  // register map
  task automatic run_regs();
    logic [31:0] written [0:255];
    logic [31:0] data;
    logic [31:0] freq [0:3];
    logic [31:0] sweep [0:3];
    logic [31:0] phase;
    logic [31:0] ramp;
    int frame_base;

    set_watchdog(3.0e6);
    bring_up(1'b0);
    check_all_reset_values("reset value");

    // every address, two patterns
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < 256; address++) begin
        written[address] = next_random();
        if (pass == 1)
          written[address] = ~written[address];
        if (address == ADDR_CTRL)
          written[address][0] = 1'b0;
        if (address == ADDR_MODE)
          written[address] = 32'd0;
        if (address == ADDR_MODE || address == ADDR_COEF_DATA)
          continue;
        reg_write(8'(address), written[address]);
      end
      for (int address = 0; address < 256; address++) begin
        if (address == ADDR_COEF_DATA)
          continue;
        reg_expect(8'(address), (written[address] & write_mask(8'(address))) | (reset_value(8'(address)) & ~write_mask(8'(address))),
                   32'hFFFF_FFFF, $sformatf("pass %0d readback", pass));
      end
    end

    // clock select
    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
    select_b = 1'b1;
    reg_expect(ADDR_MODE, 32'h1, 32'hFFFF_FFFF, "MODE");
    wait_clock_on();
    reg_expect(ADDR_FREQ, written[ADDR_FREQ], 32'hFFFF_FFFF, "FREQ on clk_b");
    reg_write(ADDR_MODE, 32'hFFFF_FFFE);
    select_b = 1'b0;
    reg_expect(ADDR_MODE, 32'h0, 32'hFFFF_FFFF, "MODE");
    wait_clock_on();

    // A zero prototype keeps the frame samples known in a four-state simulator.
    reg_write(ADDR_CTRL, 32'h0);
    foreach (coefficients[i])
      coefficients[i] = 16'd0;
    load_coefficients();
    for (int c = 0; c < channels; c++) begin
      freq[c] = next_random();
      sweep[c] = next_random();
      reg_write(ADDR_FREQ + 8 * c, freq[c]);
      reg_write(ADDR_SWEEP + 8 * c, sweep[c]);
      reg_write(ADDR_TRK_CFG + 8 * c, 32'h0001_0305);
      reg_write(ADDR_TRK_TARGET + 8 * c, next_random());
    end
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS before the run");
    wait_sample(((sample_index + 255) / 256) * 256 + 16);
    frame_base = sample_index - 16 + 256;
    reg_write(ADDR_CTRL, 32'h0000_0301);
    if (sample_index > frame_base - 8)
      fail_now($sformatf("RUN landed at sample %0d, after branch 0 at %0d", sample_index, frame_base));
    ovr_sample = frame_base + 300;
    wait_sample(frame_base + 2 * 256 + 16);
    reg_write(ADDR_COEF_DATA, 32'h0000_1234);
    wait_sample(frame_base + 3 * 256 + 16);
    reg_expect(ADDR_FRAME, 32'd3, 32'hFFFF_FFFF, "FRAME in frame 3");
    reg_expect(ADDR_STATUS, 32'h1, 32'hFFFF_0003, "STATUS in a run");
    reg_write(ADDR_CTRL, 32'h0000_0300);
    if (sample_index > frame_base + 3 * 256 + 250)
      fail_now($sformatf("the stop landed at sample %0d, after frame 3", sample_index));
    wait_edges(600);
    reg_expect(ADDR_FRAME, 32'd3, 32'hFFFF_FFFF, "FRAME after the stop in frame 3");
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_0003, "STATUS after the stop");
    for (int c = 0; c < channels; c++) begin
      phase = 32'd0;
      ramp = freq[c];
      for (int f = 0; f < 3; f++) begin
        phase = (phase + ramp) & 32'h00FF_FFFF;
        ramp = ramp + sweep[c];
      end
      reg_expect(ADDR_FREQ + 8 * c, ramp, 32'hFFFF_FFFF, $sformatf("FREQ %0d after three ramps", c));
      reg_expect(ADDR_SWEEP + 8 * c, sweep[c], 32'hFFFF_FFFF, $sformatf("SWEEP %0d", c));
      reg_expect(ADDR_FPHASE + 8 * c, phase, 32'hFFFF_FFFF, $sformatf("FPHASE %0d after three frames", c));
      reg_expect(ADDR_SAMPLE + 8 * c, 32'd0, 32'hFFFF_FFFF, $sformatf("SAMPLE %0d of zero input", c));
      reg_expect(ADDR_TRK_STEP + 8 * c, 32'd0, 32'hFFFF_FFFF, $sformatf("TRK_STEP %0d before frame 8", c));
    end

    // FLAGS W1C
    reg_expect(ADDR_FLAGS, FLAG_ADC_OVR | FLAG_COEF_REJECT, 32'hFFFF_FFFF, "FLAGS after the run");
    reg_write(ADDR_FLAGS, FLAG_ADC_OVR);
    reg_expect(ADDR_FLAGS, FLAG_COEF_REJECT, 32'hFFFF_FFFF, "FLAGS after clearing ADC_OVR");
    reg_write(ADDR_FLAGS, ~FLAG_COEF_REJECT);
    reg_expect(ADDR_FLAGS, FLAG_COEF_REJECT, 32'hFFFF_FFFF, "FLAGS after writing zero to COEF_REJECT");
    reg_write(ADDR_FLAGS, FLAG_COEF_REJECT);
    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after clearing COEF_REJECT");
    reg_write(ADDR_FREQ, 32'h89AB_CDEF);
    reg_write(ADDR_SWEEP, 32'd0);
    reg_expect(ADDR_FREQ, 32'h89AB_CDEF, 32'hFFFF_FFFF, "FREQ with SWEEP = 0");

    tracking_overrun();
  endtask

  // A zero product leaves y at 0, so every CORDIC step adds its A_i.
  function automatic logic [15:0] zero_product_step();
    logic [15:0] angle;
    angle = 16'd0;
    for (int i = 0; i < 16; i++)
      angle += 16'($rtoi($floor(65536.0 * $atan(2.0 ** (-i)) / (2.0 * PI) + 0.5)));
    return angle;
  endfunction

  // spectrum of zero input: no bin is a peak
  task automatic add_zero_spectrum(input int spectrum);
    for (int c = 0; c < channels; c++) begin
      want_stream[want_count++] = {1'b0, 8'hA5, 6'd0, 2'(c), 16'(spectrum)};
      for (int i = 0; i < 128; i++)
        want_stream[want_count++] = {2'b00, 7'(i), 24'd0};
      for (int r = 0; r < 4; r++)
        want_stream[want_count++] = {r == 3, 32'h8000_0000};
    end
  endtask

  // Loop corrections on every channel over 258 frames of zero input, and an overrun that finds
  // res_ready high, so the swap cuts channel 1's packet while its words are flowing.
  task automatic tracking_overrun();
    localparam int StopFrame = 258;
    localparam int Hold = 40;
    logic [31:0] freq [0:3];
    logic [31:0] sweep [0:3];
    logic [31:0] delta_freq [0:3];
    logic [31:0] delta_sweep [0:3];
    logic [15:0] step;
    logic [15:0] target;
    logic [15:0] error;
    logic [31:0] phase;
    logic [4:0]  shift_freq;
    logic [4:0]  shift_sweep;
    int frame_base;
    int stop_edge;

    // loop settings
    sample_source = SOURCE_ZERO;
    step = zero_product_step();
    for (int c = 0; c < channels; c++) begin
      freq[c] = next_random();
      sweep[c] = next_random();
      target = 16'(next_random());
      error = step - target;
      shift_freq = 5'(2 + c);
      shift_sweep = 5'(8 + c);
      delta_freq[c] = $signed({{8{error[15]}}, error, 8'd0}) >>> shift_freq;
      delta_sweep[c] = $signed({{8{error[15]}}, error, 8'd0}) >>> shift_sweep;
      reg_write(ADDR_FREQ + 8 * c, freq[c]);
      reg_write(ADDR_SWEEP + 8 * c, sweep[c]);
      reg_write(ADDR_TRK_CFG + 8 * c, {15'd0, 1'b1, 3'd0, shift_sweep, 3'd0, shift_freq});
      reg_write(ADDR_TRK_TARGET + 8 * c, {16'd0, target});
    end

    // expected words, with the cut free in spectrum 0 after the words held in the output stage
    want_count = 0;
    want_index = 0;
    got_count = 0;
    add_zero_spectrum(0);
    add_zero_spectrum(1);
    cut_first = Hold + 3;
    cut_resume = channels * PACKET_WORDS;
    cut_index = -1;
    hold_after = Hold;
    ready_mode = READY_HOLD_AFTER;

    // run with TRACK
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    wait_sample(((sample_index + 255) / 256) * 256 + 16);
    frame_base = sample_index - 16 + 256;
    reg_write(ADDR_CTRL, 32'h0000_0003);
    if (sample_index > frame_base - 8)
      fail_now($sformatf("RUN landed at sample %0d, after branch 0 at %0d", sample_index, frame_base));
    if (verbose)
      $display("tracking run from sample %0d", frame_base);

    // COEF_REJECT in a run
    reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL in the tracking run");
    reg_expect(ADDR_FLAGS, 32'd0, FLAG_COEF_REJECT, "COEF_REJECT after other accesses in a run");
    reg_expect(ADDR_COEF_DATA, 32'd0, 32'hFFFF_FFFF, "COEF_DATA read in a run");
    reg_expect(ADDR_FLAGS, FLAG_COEF_REJECT, FLAG_COEF_REJECT, "COEF_REJECT after a refused read");
    reg_write(ADDR_FLAGS, FLAG_COEF_REJECT);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.RUN after W1C of COEF_REJECT");
    reg_expect(ADDR_FLAGS, 32'd0, FLAG_COEF_REJECT, "COEF_REJECT after W1C");

    // res_ready falls after word 40 and rises again 200 cycles before frame 255 ends
    wait_sample(frame_base + 256 * 256 - 200);
    if (got_count != Hold)
      report_error($sformatf("overrun with res_ready high: %0d words taken before the hold, expected %0d", got_count, Hold));
    ready_mode = READY_HIGH;

    // stop
    wait_sample(frame_base + StopFrame * 256 + 32);
    reg_write(ADDR_CTRL, 32'h0000_0002);
    if (sample_index > frame_base + StopFrame * 256 + 250)
      fail_now($sformatf("the stop landed at sample %0d, after frame %0d", sample_index, StopFrame));
    stop_edge = core_edges;
    while (want_index < want_count) begin
      wait_edges(256);
      if (core_edges - stop_edge > 20000)
        fail_now($sformatf("overrun with res_ready high: %0d of %0d stream words arrived", want_index, want_count));
    end
    wait_edges(1024);
    if (cut_index < 0)
      report_error("overrun with res_ready high: no abort word closed the cut packet");
    else
      $display("overrun with res_ready high: abort word after word %0d of spectrum 0", cut_index - 1);
    if (want_index != want_count)
      report_error($sformatf("overrun with res_ready high: stream ended at word %0d, expected %0d", want_index, want_count));
    reg_expect(ADDR_FLAGS, FLAG_RES_DROP, 32'hFFFF_FFFF, "FLAGS after the overrun with res_ready high");
    reg_write(ADDR_FLAGS, FLAG_RES_DROP);
    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after clearing RES_DROP");

    // The correction for frame f lands in frame f + 1 ahead of its ramp, and frame StopFrame - 1's still lands.
    reg_expect(ADDR_FRAME, StopFrame, 32'hFFFF_FFFF, "FRAME after the tracking run");
    for (int c = 0; c < channels; c++) begin
      phase = 32'd0;
      for (int f = 0; f <= StopFrame; f++) begin
        if (f >= 9) begin
          freq[c] += delta_freq[c];
          sweep[c] += delta_sweep[c];
        end
        if (f < StopFrame) begin
          phase = (phase + freq[c]) & 32'h00FF_FFFF;
          freq[c] += sweep[c];
        end
      end
      reg_expect(ADDR_FREQ + 8 * c, freq[c], 32'hFFFF_FFFF, $sformatf("FREQ %0d after the tracking run", c));
      reg_expect(ADDR_SWEEP + 8 * c, sweep[c], 32'hFFFF_FFFF, $sformatf("SWEEP %0d after the tracking run", c));
      reg_expect(ADDR_FPHASE + 8 * c, phase, 32'hFFFF_FFFF, $sformatf("FPHASE %0d after the tracking run", c));
      reg_expect(ADDR_TRK_STEP + 8 * c, {{16{step[15]}}, step}, 32'hFFFF_FFFF, $sformatf("TRK_STEP %0d of zero input", c));
      reg_expect(ADDR_SAMPLE + 8 * c, 32'd0, 32'hFFFF_FFFF, $sformatf("SAMPLE %0d of zero input", c));
    end
  endtask

  // A loaded prototype keeps the frame samples known in a four-state simulator.
  task automatic load_random_prototype();
    foreach (coefficients[i])
      coefficients[i] = 16'(sext14(16'(next_random())));
    load_coefficients();
  endtask

  // reset traffic
  task automatic start_traffic();
    sample_source = SOURCE_RANDOM;
    reg_write(ADDR_CTRL, 32'h0000_0103);
  endtask

  // core reset alone
  task automatic core_reset_alone(input bit use_b);
    logic [31:0] data;
    if (select_b != use_b) begin
      set_mode(use_b);
      wait_clock_on();
    end
    start_traffic();
    reg_write(ADDR_FREQ + 8, 32'hA5A5_0F0F);
    wait_edges(300 + int'(next_random() % 256));
    #(real'(next_random() % 13000) / 1000.0);
    pulse_core_reset(CORE_RESET_NS);
    reg_read(ADDR_CTRL, data);
    if (data !== 32'd0)
      report_error($sformatf("first access after the core reset: CTRL read %08h, expected 0", data));
    reg_expect(ADDR_MODE, {31'd0, use_b}, 32'hFFFF_FFFF, "MODE kept over a core reset");
    check_core_reset_values(use_b ? "core register after a core reset on clk_b" : "core register after a core reset on clk_a");
    wait_clock_on();
  endtask

  // core reset sweep over a transfer
  task automatic core_reset_sweep(input bit write);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit done;
    bit replayed;
    bit either;
    realtime span;
    int steps;

    // transfer length
    reg_write(ADDR_TRK_TARGET, 32'h0000_1111);
    reg_read(ADDR_TRK_TARGET, data);
    span = ack_rise_time - request_time;
    steps = int'(span / period_a) + 4;
    for (int step = 0; step < steps; step++) begin
      value = next_random() & 32'h0000_FFFF;
      if (!write)
        reg_write(ADDR_TRK_TARGET, value);
      @(negedge reg_clk);
      fork
        begin
          #(20.0 + REG_DRIVE_NS + real'(step - 1) * period_a);
          pulse_core_reset(CORE_RESET_NS);
        end
        begin
          reg_access(write, ADDR_TRK_TARGET, value, data, done);
        end
      join
      if (!done)
        report_error($sformatf("core reset step %0d: the transfer did not complete", step));
      // An access takes effect two to three reg_clk periods before reg_ack rises, so a reset in that window may
      // end the access either way.
      replayed = core_reset_fall_time < ack_rise_time;
      either = replayed && core_reset_fall_time > ack_rise_time - ACK_TAKE_NS;
      if (!write && data !== (replayed ? 32'd0 : value) && !(either && data === value))
        report_error($sformatf("core reset step %0d: read returned %08h, expected %08h (reset at %0.3f ns, reg_ack at %0.3f ns)",
                               step, data, replayed ? 32'd0 : value, core_reset_fall_time, ack_rise_time));
      expected = write && replayed ? value : 32'd0;
      reg_read(ADDR_TRK_TARGET, data);
      if (data !== expected && !(either && write && data === 32'd0))
        report_error($sformatf("TRK_TARGET read %08h after a core reset at step %0d of a %s, expected %08h (reset at %0.3f ns, reg_ack at %0.3f ns)",
                               data, step, write ? "write" : "read", expected, core_reset_fall_time, ack_rise_time));
    end
  endtask

  // core reset sweep over a coefficient write, which must take effect exactly once
  task automatic core_reset_sweep_coef();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] at_index;
    logic [31:0] at_zero;
    logic [9:0]  index;
    bit done;
    bit replayed;
    bit either;
    bit landed_before;
    bit landed_after;
    realtime access_ack_time;
    realtime reset_fall_time;
    realtime span;
    int steps;

    // transfer length
    reg_write(ADDR_COEF_ADDR, 32'd0);
    reg_write(ADDR_COEF_DATA, 32'd0);
    span = ack_rise_time - request_time;
    steps = int'(span / period_a) + 4;
    for (int step = 0; step < steps; step++) begin
      value = sext14(16'(next_random()));
      index = 10'(1 + next_random() % 1023);

      // h[0] and h[index] each hold a value that differs from the write's
      reg_write(ADDR_COEF_ADDR, 32'd0);
      reg_write(ADDR_COEF_DATA, value ^ 32'h1);
      reg_write(ADDR_COEF_ADDR, {22'd0, index});
      reg_write(ADDR_COEF_DATA, value ^ 32'h2);
      reg_write(ADDR_COEF_ADDR, {22'd0, index});

      @(negedge reg_clk);
      fork
        begin
          #(20.0 + REG_DRIVE_NS + real'(step - 1) * period_a);
          pulse_core_reset(CORE_RESET_NS);
        end
        begin
          reg_access(1'b1, ADDR_COEF_DATA, value, data, done);
        end
      join
      access_ack_time = ack_rise_time;
      reset_fall_time = core_reset_fall_time;
      if (!done)
        report_error($sformatf("coefficient core reset step %0d: the transfer did not complete", step));

      // Before the reset it writes h[index], after it h[0] (COEF_ADDR as reset), never both.
      reg_write(ADDR_COEF_ADDR, {22'd0, index});
      reg_read(ADDR_COEF_DATA, at_index);
      reg_write(ADDR_COEF_ADDR, 32'd0);
      reg_read(ADDR_COEF_DATA, at_zero);
      landed_before = at_index === value;
      landed_after = at_zero === value;
      replayed = reset_fall_time < access_ack_time;
      either = replayed && reset_fall_time > access_ack_time - ACK_TAKE_NS;
      if (landed_before && landed_after)
        report_error($sformatf("coefficient core reset step %0d: write of %08h to h[%0d] took effect twice, at h[%0d] and at h[0] (reset at %0.3f ns, reg_ack at %0.3f ns)",
                               step, value, index, index, reset_fall_time, access_ack_time));
      else if (!landed_before && !landed_after)
        report_error($sformatf("coefficient core reset step %0d: write of %08h to h[%0d] lost, h[%0d] read %08h and h[0] %08h (reset at %0.3f ns, reg_ack at %0.3f ns)",
                               step, value, index, index, at_index, at_zero, reset_fall_time, access_ack_time));
      else if (landed_before && replayed && !either)
        report_error($sformatf("coefficient core reset step %0d: write took effect before a reset that fell %0.3f ns before reg_ack, expected after it only",
                               step, access_ack_time - reset_fall_time));
      else if (landed_after && !replayed)
        report_error($sformatf("coefficient core reset step %0d: write performed again after a reset that fell after reg_ack", step));
      if (landed_before && !landed_after && at_zero !== (value ^ 32'h1))
        report_error($sformatf("coefficient core reset step %0d: h[0] read %08h, expected %08h", step, at_zero, value ^ 32'h1));
      if (landed_after && !landed_before && at_index !== (value ^ 32'h2))
        report_error($sformatf("coefficient core reset step %0d: h[%0d] read %08h, expected %08h", step, index, at_index, value ^ 32'h2));
    end
  endtask

  // register reset sweep over a transfer
  task automatic reg_reset_sweep();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit done;
    int steps;

    reg_write(ADDR_FREQ + 16, 32'h1357_9BDF);
    previous = 32'h1357_9BDF;
    steps = int'(480.0 / period_a) + 2;
    for (int step = 0; step < steps; step++) begin
      value = next_random();
      if (step % 3 == 0) begin
        set_mode(1'b1);
        wait_clock_on();
      end
      @(negedge reg_clk);
      fork
        begin
          #(20.0 + REG_DRIVE_NS + real'(step - 1) * period_a);
          pulse_reg_reset(REG_RESET_NS);
        end
        begin
          reg_access(1'b1, ADDR_FREQ + 16, value, data, done);
        end
      join
      reg_read(ADDR_FREQ + 16, data);
      if (done && data !== value)
        report_error($sformatf("register reset step %0d: FREQ 2 read %08h after a completed write of %08h", step, data, value));
      else if (data !== value && data !== previous)
        report_error($sformatf("register reset step %0d: FREQ 2 read %08h, expected %08h or %08h", step, data, value, previous));
      previous = data;
      reg_expect(ADDR_MODE, 32'd0, 32'hFFFF_FFFF, "MODE after a register reset");
      reg_expect(ADDR_FREQ + 8, 32'h0246_8ACE, 32'hFFFF_FFFF, "FREQ 1 kept over a register reset");
      wait_clock_on();
    end
  endtask

  task automatic run_reset_core();
    set_watchdog(3.0e6);
    bring_up(1'b0);
    load_random_prototype();
    core_reset_alone(1'b0);
    core_reset_alone(1'b1);
    core_reset_alone(1'b0);
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    core_reset_sweep_coef();
    $display("res_clk restarted at most %0d sample-clock edges after core_rst_n rose", restart_worst);
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    set_watchdog(3.0e6);
    bring_up(1'b0);
    load_random_prototype();
    start_traffic();
    reg_write(ADDR_FREQ + 8, 32'h0246_8ACE);
    reg_write(ADDR_COEF_ADDR, 32'h0000_0123);

    // register reset alone
    fork
      begin
        #(40.0 * 2.0 + 7.0);
        pulse_reg_reset(REG_RESET_NS);
      end
      begin
        bit done;
        reg_access(1'b0, ADDR_COEF_ADDR, 32'd0, data, done);
      end
    join
    reg_read(ADDR_FREQ + 8, data);
    if (data !== 32'h0246_8ACE)
      report_error($sformatf("first access after a register reset: FREQ 1 read %08h, expected 02468ace", data));
    reg_expect(ADDR_COEF_ADDR, 32'h123, 32'hFFFF_FFFF, "COEF_ADDR kept over a register reset");
    reg_expect(ADDR_CTRL, 32'h0000_0103, 32'hFFFF_FFFF, "CTRL kept over a register reset");
    reg_expect(ADDR_MODE, 32'd0, 32'hFFFF_FFFF, "MODE after a register reset");
    reg_reset_sweep();
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    set_watchdog(3.0e6);
    bring_up(1'b0);
    load_random_prototype();
    for (int round = 0; round < 4; round++) begin
      set_mode(round[0]);
      wait_clock_on();
      start_traffic();
      reg_write(ADDR_FREQ, 32'hCAFE_0000 | round);
      wait_edges(200 + int'(next_random() % 200));
      fork
        begin
          #(real'(next_random() % 40000) / 1000.0);
          fork
            pulse_core_reset(round < 2 ? CORE_RESET_NS : REG_RESET_NS);
            pulse_reg_reset(REG_RESET_NS);
          join
        end
        begin
          bit done;
          reg_access(1'b1, ADDR_FREQ + 8, 32'h5555_0000 | round, data, done);
        end
      join
      reg_read(ADDR_CTRL, data);
      if (data !== 32'd0)
        report_error($sformatf("first access after both resets: CTRL read %08h, expected 0", data));
      reg_expect(ADDR_MODE, 32'd0, 32'hFFFF_FFFF, "MODE after both resets");
      check_core_reset_values("core register after both resets");
      wait_clock_on();
    end
    check_all_reset_values("reset value after both resets");
    $display("res_clk restarted at most %0d sample-clock edges after core_rst_n rose", restart_worst);
  endtask

  // run selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = mix(seed) | 32'h1;
    set_watchdog(1.0e6);
    case (test_name)
      "workload": run_case("workload", 1'b0);
      "mode_b": run_case("mode_b", 1'b0);
      "switch": run_case("switch", 1'b0);
      "offbin": run_case("offbin", 1'b0);
      "backpressure": run_case("workload", 1'b1);
      "coef": run_coef();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      default: fail_now({"unknown run '", test_name, "': give +test=NAME"});
    endcase
    finish_run();
  end

endmodule
