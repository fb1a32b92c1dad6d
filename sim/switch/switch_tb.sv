// Clock-switch testbench of the synthesized netlist, with the cell delays of one corner
`timescale 1ns/1ps

module switch_tb;

  import switch_pulse_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h01;
  localparam logic [7:0] ADDR_MODE       = 8'h02;
  localparam logic [7:0] ADDR_CLKSTAT    = 8'h03;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_COEF_ADDR  = 8'h08;
  localparam logic [7:0] ADDR_COEF_DATA  = 8'h09;
  localparam logic [7:0] ADDR_FREQ       = 8'h10;
  localparam logic [7:0] ADDR_SWEEP      = 8'h11;
  localparam logic [7:0] ADDR_TRK_CFG    = 8'h12;
  localparam logic [7:0] ADDR_TRK_TARGET = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h5243_5352;

  // clocks, in ps so that the periods are exact: the block's, or a speed grade's by define
`ifndef SWITCH_HIGH_A_PS
`define SWITCH_HIGH_A_PS 6667
`define SWITCH_LOW_A_PS 6666
`define SWITCH_HIGH_B_PS 7812
`define SWITCH_LOW_B_PS 7813
`endif
  localparam int HIGH_A_PS = `SWITCH_HIGH_A_PS;
  localparam int LOW_A_PS = `SWITCH_LOW_A_PS;
  localparam int HIGH_B_PS = `SWITCH_HIGH_B_PS;
  localparam int LOW_B_PS = `SWITCH_LOW_B_PS;
  localparam int HALF_REG_PS = 20000;

  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime REG_DRIVE_NS = 3.0;
  localparam int REG_TIMEOUT_CYCLES = 2000;

  // Waits between switches run up to about eight switch times, so most switches finish
  // and some are overtaken by the next MODE write. The core reset falls within about two
  // switch times of its MODE write.
  localparam int SWITCH_WAIT_MAX_PS = 1_200_000;
  localparam int RESET_WAIT_MAX_PS = 300_000;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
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
    .adc_data   (12'd0),
    .adc_ovr    (1'b0),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (1'b1),
    .res_clk    (res_clk),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // measuring points
`ifndef CORE_CLK_PIN
`define CORE_CLK_PIN Y
`endif
  wire core_clk = dut.\u_clk_ctrl.u_core_nand.u_cell .`CORE_CLK_PIN;
  wire gated_a = dut.\u_clk_ctrl.u_gate_a.u_cell .GCLK;
  wire gated_b = dut.\u_clk_ctrl.u_gate_b.u_cell .GCLK;
  wire gate_enable_a = dut.\u_clk_ctrl.u_gate_a.u_cell .GATE;
  wire gate_enable_b = dut.\u_clk_ctrl.u_gate_b.u_cell .GATE;

  switch_pulse_meter #(.POINT(POINT_CORE)) u_core_meter (.clock(core_clk));
  switch_pulse_meter #(.POINT(POINT_RES)) u_res_meter (.clock(res_clk));

  bind sky130_sram_1kbyte_1rw1r_32x256_8 switch_pulse_meter #(.POINT(switch_pulse_pkg::POINT_SRAM)) u_clk0_meter (.clock(clk0));
  bind sky130_sram_1kbyte_1rw1r_32x256_8 switch_pulse_meter #(.POINT(switch_pulse_pkg::POINT_SRAM)) u_clk1_meter (.clock(clk1));
`ifdef CSR_DECHIRP_2K
  bind sky130_sram_2kbyte_1rw1r_32x512_8 switch_pulse_meter #(.POINT(switch_pulse_pkg::POINT_SRAM)) u_clk0_meter (.clock(clk0));
  bind sky130_sram_2kbyte_1rw1r_32x512_8 switch_pulse_meter #(.POINT(switch_pulse_pkg::POINT_SRAM)) u_clk1_meter (.clock(clk1));
`endif

  // run settings
  int      seed = 1;
  int      switch_count = 1000;
  real     min_pulse_ns = 6.5;
  string   corner = "";
  string   sdf_file = "";
  int      reset_switch = 0;
  int      channels = 0;

  int          errors = 0;
  int unsigned random_state = 32'h1234_5678;
  bit          select_b = 1'b0;
  int          switches_done = 0;

  // written values
  logic [31:0] coefficients [0:1023];
  logic [31:0] ctrl_value;
  logic [31:0] coef_addr_value;
  logic [31:0] channel_values [0:3][0:3];

  // Seeds and offsets come from the plusargs alone, so that no start-up order matters.
  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x ^= x >> 15;
    x *= 32'h85EB_CA6B;
    x ^= x >> 13;
    return x;
  endfunction

  function automatic int unsigned start_offset_ps(input int salt, input int unsigned range_ps);
    int run_seed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    return mix(mix(run_seed) ^ salt) % range_ps;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic realtime random_wait(input int unsigned max_ps);
    return real'(next_random() % (max_ps + 1)) / 1000.0;
  endfunction

  // clocks
  initial begin : clock_a_source
    #(real'(start_offset_ps(1, HIGH_A_PS + LOW_A_PS)) / 1000.0);
    forever begin
      clk_a = 1'b1;
      #(real'(HIGH_A_PS) / 1000.0);
      clk_a = 1'b0;
      #(real'(LOW_A_PS) / 1000.0);
    end
  end

  initial begin : clock_b_source
    #(real'(start_offset_ps(2, HIGH_B_PS + LOW_B_PS)) / 1000.0);
    forever begin
      clk_b = 1'b1;
      #(real'(HIGH_B_PS) / 1000.0);
      clk_b = 1'b0;
      #(real'(LOW_B_PS) / 1000.0);
    end
  end

  initial begin : reg_clock_source
    #(real'(start_offset_ps(3, 2 * HALF_REG_PS)) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(HALF_REG_PS) / 1000.0);
      reg_clk = 1'b0;
      #(real'(HALF_REG_PS) / 1000.0);
    end
  end

  // Cell delays: the SDF is required, and the clock root delay shows that it was applied.
  initial begin : annotate
    if (!$value$plusargs("sdf=%s", sdf_file) || !$value$plusargs("corner=%s", corner)) begin
      $error("switch_tb needs +sdf=FILE and +corner=NAME");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Which gated clock makes each core_clk edge, and how late after its source edge
  realtime last_rise_a = 0.0;
  realtime last_rise_b = 0.0;
  int      edge_source = -1;
  int      a_to_b = 0;
  int      b_to_a = 0;
  realtime root_delay [2] = '{0.0, 0.0};

  always @(posedge clk_a) last_rise_a = $realtime;
  always @(posedge clk_b) last_rise_b = $realtime;

  always @(posedge core_clk) begin : source_watch
    int source;
    if (armed) begin
      if (gated_a === 1'b1 && gated_b === 1'b1)
        report_error("core_clk rose with both gated clocks high");
      source = gated_a === 1'b1 ? 0 : gated_b === 1'b1 ? 1 : -1;
      if (source < 0)
        report_error("core_clk rose with neither gated clock high");
      else begin
        if (root_delay[source] == 0.0)
          root_delay[source] = $realtime - (source == 0 ? last_rise_a : last_rise_b);
        if (edge_source == 0 && source == 1)
          a_to_b++;
        if (edge_source == 1 && source == 0)
          b_to_a++;
        edge_source = source;
      end
    end
  end

  // The run stops, failed, if simulated time runs far past what the switches need.
  initial begin : watchdog
    realtime limit;
    #1;
    limit = 2.0e6 + real'(switch_count) * 4000.0;
    #(limit);
    report_error($sformatf("watchdog: the run took over %0.0f ns", limit));
    finish_run();
  end

  // register port, four-phase on reg_clk. Inputs change REG_DRIVE_NS after a rising edge,
  // and reg_ack and reg_rdata are taken at the next rising edge, as a receiver within the
  // port's 18 ns output budget takes them. Taken 3 ns after the edge, they raced the
  // derivative's outputs, which settle 2.8 to 2.9 ns after the pin's edge at tt.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      rdata = reg_rdata;
      cycles++;
      if (cycles > REG_TIMEOUT_CYCLES) begin
        report_error($sformatf("no reg_ack within %0d reg_clk cycles, address %02h", REG_TIMEOUT_CYCLES, address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > REG_TIMEOUT_CYCLES) begin
        report_error($sformatf("reg_ack stayed high after reg_req fell, address %02h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    if (data !== expected)
      report_error($sformatf("%s: address %02h read %08h, expected %08h", label, address, data, expected));
  endtask

  task automatic wait_clock_settled();
    logic [31:0] status;
    int tries;
    tries = 0;
    reg_access(1'b0, ADDR_CLKSTAT, 32'd0, status);
    while (status !== (select_b ? 32'h2 : 32'h1)) begin
      tries++;
      if (tries > 50) begin
        report_error($sformatf("CLKSTAT read %08h, the mux did not settle on %s", status, select_b ? "clk_b" : "clk_a"));
        finish_run();
      end
      reg_access(1'b0, ADDR_CLKSTAT, 32'd0, status);
    end
  endtask

  // Known values for the core registers, within their writable bits
  task automatic choose_values();
    ctrl_value = {20'd0, 4'(next_random()), 6'd0, 2'b10};
    coef_addr_value = {22'd0, 10'(next_random())};
    for (int channel = 0; channel < channels; channel++) begin
      channel_values[channel][0] = next_random();
      channel_values[channel][1] = next_random();
      channel_values[channel][2] = next_random() & 32'h0001_1F1F;
      channel_values[channel][3] = next_random() & 32'h0000_FFFF;
    end
  endtask

  task automatic write_core_registers();
    reg_write(ADDR_CTRL, ctrl_value);
    reg_write(ADDR_COEF_ADDR, coef_addr_value);
    for (int channel = 0; channel < channels; channel++)
      for (int offset = 0; offset < 4; offset++)
        reg_write(ADDR_FREQ + 8'(8 * channel + offset), channel_values[channel][offset]);
  endtask

  task automatic check_core_registers(input bit after_reset, input string label);
    reg_expect(ADDR_CTRL, after_reset ? 32'd0 : ctrl_value, label);
    reg_expect(ADDR_COEF_ADDR, after_reset ? 32'd0 : coef_addr_value, label);
    for (int channel = 0; channel < channels; channel++)
      for (int offset = 0; offset < 4; offset++)
        reg_expect(ADDR_FREQ + 8'(8 * channel + offset), after_reset ? 32'd0 : channel_values[channel][offset], label);
  endtask

  // 14-bit coefficients, read back sign-extended
  task automatic load_coefficients();
    logic [13:0] value;
    for (int index = 0; index < 1024; index++) begin
      value = 14'(next_random());
      coefficients[index] = {{18{value[13]}}, value};
    end
    reg_write(ADDR_COEF_ADDR, 32'd0);
    for (int index = 0; index < 1024; index++)
      reg_write(ADDR_COEF_DATA, coefficients[index]);
  endtask

  task automatic check_coefficients();
    logic [31:0] data;
    int wrong;
    wrong = 0;
    reg_write(ADDR_COEF_ADDR, 32'd0);
    for (int index = 0; index < 1024; index++) begin
      reg_access(1'b0, ADDR_COEF_DATA, 32'd0, data);
      if (data !== coefficients[index]) begin
        wrong++;
        report_error($sformatf("coefficient %0d read %08h, expected %08h", index, data, coefficients[index]));
      end
    end
    $display("coefficients: %0d of 1024 read back unchanged", 1024 - wrong);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    bit failed;
    string points;
    failed = errors > 0;
    points = "";
    for (int point = 0; point < POINTS; point++) begin
      $display("%s: %0d meters, %0d pulses, shortest high %0.3f ns at %0.3f ns (%s), shortest low %0.3f ns at %0.3f ns (%s), %0d unknown",
               point_name(point), meters[point], pulses[point],
               shortest_high[point], shortest_high_time[point], shortest_high_where[point],
               shortest_low[point], shortest_low_time[point], shortest_low_where[point], unknowns[point]);
      if (meters[point] == 0 || pulses[point] == 0) begin
        failed = 1'b1;
        $display("ERROR: no pulses measured at %s", point_name(point));
      end
      if (shortest_high[point] < min_pulse_ns || shortest_low[point] < min_pulse_ns) begin
        failed = 1'b1;
        $display("ERROR: a pulse at %s is under %0.3f ns", point_name(point), min_pulse_ns);
      end
      if (unknowns[point] > 0) begin
        failed = 1'b1;
        $display("ERROR: %s went unknown %0d times", point_name(point), unknowns[point]);
      end
      points = {points, $sformatf(", %s %0.3f/%0.3f", point_name(point), shortest_high[point], shortest_low[point])};
    end
    $display("clock root delay: %0.3f ns from clk_a, %0.3f ns from clk_b; source changes: %0d A to B, %0d B to A; %0d errors",
             root_delay[0], root_delay[1], a_to_b, b_to_a, errors);

    // A root without delay means that the SDF did not reach the cells.
    if (root_delay[0] < 0.1 || root_delay[1] < 0.1) begin
      failed = 1'b1;
      $display("ERROR: the clock root shows no cell delay, so the SDF was not applied");
    end
    if (2 * (a_to_b + b_to_a) < switches_done || a_to_b == 0 || b_to_a == 0) begin
      failed = 1'b1;
      $display("ERROR: core_clk changed source only %0d times in %0d switches", a_to_b + b_to_a, switches_done);
    end
    $display("SWITCH %s corner %s, %0d switches, shortest high/low in ns%s",
             failed ? "FAIL" : "PASS", corner, switches_done, points);
    if (failed)
      $error("switch simulation failed");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switch_count));
    void'($value$plusargs("min_pulse_ns=%f", min_pulse_ns));
    random_state = mix(seed) | 32'h1;
    reset_switch = switch_count / 4 + int'(next_random() % (switch_count / 2 + 1));
    $display("seed %0d, %0d switches, core reset after switch %0d, bound %0.3f ns",
             seed, switch_count, reset_switch, min_pulse_ns);

    // Bring-up in mode A. The meters count from the first release of the core reset, so
    // the first restart of core_clk is measured too.
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(300.0);
    reg_rst_n = 1'b1;
    #(100.0 + random_wait(20_000));
    armed = 1'b1;
    core_rst_n = 1'b1;
    wait_clock_settled();
    reg_expect(ADDR_ID, ID_VALUE, "bring-up");
    begin
      logic [31:0] config_value;
      reg_access(1'b0, ADDR_CONFIG, 32'd0, config_value);
      channels = int'(config_value[3:0]);
      if (channels < 3 || channels > 4) begin
        report_error($sformatf("CONFIG read %08h, expected 3 or 4 channels", config_value));
        finish_run();
      end
    end

    // Configuration
    load_coefficients();
    choose_values();
    write_core_registers();
    check_core_registers(1'b0, "before the switches");
    $display("configured at %0.0f ns: %0d channels, 1024 coefficients", $realtime, channels);

    // Switches, each a MODE write to the other clock after a random wait
    for (int count = 0; count < switch_count; count++) begin
      #(random_wait(SWITCH_WAIT_MAX_PS));
      select_b = !select_b;

      // One core reset at the minimum length, timed from the MODE write so that it can fall
      // before, inside or after the switch. The core registers must read their reset
      // values after it, and are then written again.
      if (count == reset_switch) begin
        fork
          reg_write(ADDR_MODE, {31'd0, select_b});
          begin
            #(random_wait(RESET_WAIT_MAX_PS));
            $display("core reset at %0.3f ns, in switch %0d to %s, gate enables a %b b %b",
                     $realtime, count, select_b ? "clk_b" : "clk_a", gate_enable_a, gate_enable_b);
            pulse_core_reset();
          end
        join
        wait_clock_settled();
        check_core_registers(1'b1, "after the core reset");
        write_core_registers();
      end else begin
        reg_write(ADDR_MODE, {31'd0, select_b});
      end
      switches_done++;
      if (count % 100 == 99)
        $display("%0d switches at %0.0f ns", count + 1, $realtime);
    end

    // Read-back
    wait_clock_settled();
    reg_expect(ADDR_MODE, {31'd0, select_b}, "after the switches");
    reg_expect(ADDR_ID, ID_VALUE, "after the switches");
    check_core_registers(1'b0, "after the switches");
    check_coefficients();
    finish_run();
  end

endmodule
