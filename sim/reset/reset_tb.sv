// Four-state reset check: no control output of the block is unknown after reset
`timescale 1ns/1ps

module reset_tb;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5243_5352;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0000;

  // clocks, in ps so that the periods are exact
  localparam int HIGH_A_PS = 6667;
  localparam int LOW_A_PS = 6666;
  localparam int HIGH_B_PS = 7812;
  localparam int LOW_B_PS = 7813;
  localparam int HALF_REG_PS = 20000;

  // resets at their minimum lengths
  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime REG_RESET_NS = 120.0;
  localparam realtime CHECK_NS = 5000.0;

  // The core clock restarts after a few clk_a edges (core edge 1 is 53 to 80 ns after the
  // release). Ten clk_a periods are allowed, because latency is the main testbench's check.
  localparam realtime RESTART_LIMIT_NS = 133.3;
  localparam realtime RES_CLK_PERIOD_LIMIT_NS = 14.0;
  localparam int ACK_LIMIT_CYCLES = 20;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [11:0] adc_data = 'x;
  logic        adc_ovr = 1'bx;
  logic        res_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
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

  // error log
  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clock sources, each from a random phase
  initial begin : clock_a_source
    #(real'($urandom_range(HIGH_A_PS + LOW_A_PS - 1)) / 1000.0);
    forever begin
      clk_a = 1'b1;
      #(real'(HIGH_A_PS) / 1000.0);
      clk_a = 1'b0;
      #(real'(LOW_A_PS) / 1000.0);
    end
  end

  initial begin : clock_b_source
    #(real'($urandom_range(HIGH_B_PS + LOW_B_PS - 1)) / 1000.0);
    forever begin
      clk_b = 1'b1;
      #(real'(HIGH_B_PS) / 1000.0);
      clk_b = 1'b0;
      #(real'(LOW_B_PS) / 1000.0);
    end
  end

  initial begin : reg_clock_source
    #(real'($urandom_range(2 * HALF_REG_PS - 1)) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(HALF_REG_PS) / 1000.0);
      reg_clk = 1'b0;
      #(real'(HALF_REG_PS) / 1000.0);
    end
  end

  // check windows, open from each reset's release to the end
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;

  // core side: res_clk and the stream's controls
  int res_clk_edges = 0;
  int res_clk_rises = 0;
  realtime restart_ns = -1.0;
  realtime last_rise_ns = 0.0;

  always @(res_clk) begin
    if (core_checking) begin
      res_clk_edges++;
      if ($isunknown(res_clk)) begin
        report($sformatf("res_clk is %b", res_clk));
      end
      if ($isunknown({res_valid, res_last})) begin
        report($sformatf("at a res_clk edge res_valid is %b and res_last is %b", res_valid, res_last));
      end
    end
  end

  always @(posedge res_clk) begin
    if (core_checking && res_clk === 1'b1) begin
      if (res_clk_rises == 0) begin
        restart_ns = $realtime;
      end else if ($realtime - last_rise_ns > RES_CLK_PERIOD_LIMIT_NS) begin
        report($sformatf("res_clk rose %0.3f ns after its previous rise", $realtime - last_rise_ns));
      end
      last_rise_ns = $realtime;
      res_clk_rises++;
    end
  end

  always @(res_valid or res_last) begin
    if (core_checking && $isunknown({res_valid, res_last})) begin
      report($sformatf("res_valid changed to %b and res_last to %b", res_valid, res_last));
    end
  end

  // register port: reg_ack, and reg_rdata while reg_ack is high
  int reg_clk_edges = 0;
  int ack_high_checks = 0;

  always @(reg_clk) begin
    if (reg_checking) begin
      reg_clk_edges++;
      if ($isunknown(reg_ack)) begin
        report($sformatf("at a reg_clk edge reg_ack is %b", reg_ack));
      end
      if (reg_ack === 1'b1) begin
        ack_high_checks++;
      end
    end
  end

  always @(reg_ack) begin
    if (reg_checking && $isunknown(reg_ack)) begin
      report($sformatf("reg_ack changed to %b", reg_ack));
    end
  end

  always @(reg_clk or reg_ack or reg_rdata) begin
    if (reg_checking && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      report($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
  end

  // Once scan is inserted, scan_out shows the last register of each chain, which in
  // operation is data: +scan_out_data leaves it out of the control outputs.
  bit scan_out_data = $test$plusargs("scan_out_data");

  // scan outputs, at any time
  always @(scan_out) begin
    if (core_checking && !scan_out_data && $isunknown(scan_out)) begin
      report($sformatf("scan_out changed to %b", scan_out));
    end
  end

  // One read in the port's four-phase handshake, driven and sampled at the falling edge of
  // reg_clk. The address is made unknown again as soon as the request drops.
  logic [31:0] read_values [$];

  task automatic register_read(input logic [7:0] address, input logic [31:0] expected);
    int cycles;

    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT_CYCLES);
    if (reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack within %0d reg_clk cycles for a read of 0x%02h", ACK_LIMIT_CYCLES, address));
    end else if (reg_rdata !== expected) begin
      report($sformatf("read of 0x%02h gave %h, expected %h", address, reg_rdata, expected));
    end
    read_values.push_back(reg_rdata);
    reg_req = 1'b0;
    reg_addr = 'x;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT_CYCLES);
    if (reg_ack !== 1'b0) begin
      report($sformatf("reg_ack did not fall within %0d reg_clk cycles after a read of 0x%02h", ACK_LIMIT_CYCLES, address));
    end
  endtask

  // reset sequence, checks and the closing line
  initial begin : main
    // Both resets fall at time 0 once every process waits on its events, so that each
    // asynchronous clear sees the edge. A variable that starts at 0 gives no edge.
    #0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // The block must see the unknown inputs as unknown, or this run proves nothing.
    #1;
    if (!$isunknown(dut.adc_data) || !$isunknown(dut.reg_wdata)) begin
      report("the data inputs are known inside the block, so the run is not four-state");
    end

    #(CORE_RESET_NS - 1.0);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    if ($isunknown({res_clk, res_valid, res_last}) || !scan_out_data && $isunknown(scan_out)) begin
      report($sformatf("at the core release res_clk is %b, res_valid %b, res_last %b, scan_out %b",
                       res_clk, res_valid, res_last, scan_out));
    end

    #(REG_RESET_NS - CORE_RESET_NS);
    reg_rst_n = 1'b1;
    reg_checking = 1'b1;
    if ($isunknown(reg_ack)) begin
      report($sformatf("at the register release reg_ack is %b", reg_ack));
    end

    register_read(ADDR_ID, ID_VALUE);
    register_read(ADDR_CTRL, CTRL_RESET);

    #(REG_RESET_NS + CHECK_NS - $realtime);

    if (res_clk_rises == 0) begin
      report("res_clk never rose after the core release");
    end else if (restart_ns - CORE_RESET_NS > RESTART_LIMIT_NS) begin
      report($sformatf("res_clk first rose %0.3f ns after the core release", restart_ns - CORE_RESET_NS));
    end else if ($realtime - last_rise_ns > RES_CLK_PERIOD_LIMIT_NS) begin
      report($sformatf("res_clk stopped, last rising %0.3f ns before the end", $realtime - last_rise_ns));
    end
    if (ack_high_checks == 0) begin
      report("reg_ack was never seen high at a reg_clk edge");
    end
    if (read_values.size() != 2) begin
      report($sformatf("%0d reads finished, expected 2", read_values.size()));
    end

    if (errors == 0) begin
      $display("RESET PASS: %0d res_clk edges and %0d reg_clk edges checked, core edge 1 at %0.3f ns after the release, ID %h, CTRL %h",
               res_clk_edges, reg_clk_edges, restart_ns - CORE_RESET_NS, read_values[0], read_values[1]);
      $finish;
    end
    $display("RESET FAIL: %0d errors", errors);
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
