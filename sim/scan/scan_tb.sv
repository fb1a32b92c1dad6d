// Scan shift through every chain of the placed netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  // Ports
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [11:0] adc_data = '0;
  logic        adc_ovr = 1'b0;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         res_last;
  logic        res_ready = 1'b0;
  wire         res_clk;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // Resets stay high: the synchronizers' own flops clear from the reset pins directly and
  // would cut their chains.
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

  int length [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Whether the chain's output repeats its input after the given number of flops
  function automatic bit repeats(int chain, int delay);
    for (int shift = delay - 1; shift < shifts; shift++) begin
      if (observed[chain][shift] !== pattern[chain][shift - delay + 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;

    // Lengths from the stitcher's report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $fatal(1, "scan shift failed");
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    shifts = 2 * longest + MARGIN;

    // The clock gates' latches settle while scan_clk is low.
    #50;

    // One shift a period: data in after the falling edge, out late in the high phase
    for (int shift = 0; shift < shifts; shift++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom_range(1)));
        scan_in[chain] = pattern[chain][shift];
      end
      #20 scan_clk = 1'b1;
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
      #5 scan_clk = 1'b0;
    end

    // Every bit out after the chain has filled, in order
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int measured;

      wrong = 0;
      unknown = 0;
      for (int shift = length[chain] - 1; shift < shifts; shift++) begin
        if ($isunknown(observed[chain][shift])) begin
          unknown++;
        end else if (observed[chain][shift] !== pattern[chain][shift - length[chain] + 1]) begin
          wrong++;
        end
      end

      // The length at which the output repeats the input, 0 if none does
      measured = 0;
      for (int delay = 1; delay <= shifts - MARGIN; delay++) begin
        if (repeats(chain, delay)) begin
          measured = delay;
          break;
        end
      end

      $display("SCAN chain %0d: length %0d, measured %0d, %0d bits checked, %0d wrong, %0d unknown",
               chain, length[chain], measured, shifts - length[chain] + 1, wrong, unknown);
      if (wrong != 0 || unknown != 0 || measured != length[chain]) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains, %0d shifts", failures, CHAINS, shifts);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
