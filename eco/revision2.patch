diff --git a/model/csr_model.py b/model/csr_model.py
index 1e2006b..5323df9 100644
--- a/model/csr_model.py
+++ b/model/csr_model.py
@@ -8,7 +8,7 @@ from model import dechirp, pfb, rotator, tracker
 from model.fixed import MASK16, MASK32, signed
 
 ID_VALUE = 0x52435352
-VERSION = 0x01
+VERSION = 0x02
 
 REG_ID = 0x00
 REG_CONFIG = 0x01
diff --git a/rtl/csr_regs_core.sv b/rtl/csr_regs_core.sv
index 170f17b..cb8d5c6 100644
--- a/rtl/csr_regs_core.sv
+++ b/rtl/csr_regs_core.sv
@@ -47,6 +47,7 @@ module csr_regs_core (
   logic [3:0]  flags;
   logic [3:0]  flags_set;
   logic [3:0]  flags_clear;
+  logic        run_start;
   logic [9:0]  coef_addr;
   logic        coef_rejected;
   logic        coef_access;
@@ -110,6 +111,9 @@ module csr_regs_core (
   assign flags_set = {sat_pulse, coef_access & run, res_drop_pulse, ovr_pulse};
   assign flags_clear = (bus_write && cb_addr == ADDR_FLAGS) ? cb_wdata[3:0] : 4'd0;
 
+  // A run start clears every flag, but a flag set in the same cycle stays set.
+  assign run_start = bus_write && cb_addr == ADDR_CTRL && cb_wdata[0] && !ctrl[0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl <= '0;
@@ -122,7 +126,11 @@ module csr_regs_core (
       coef_wdata <= '0;
     end else begin
       coef_req <= 1'b0;
-      flags <= (flags & ~flags_clear) | flags_set;
+      if (run_start) begin
+        flags <= flags_set;
+      end else begin
+        flags <= (flags & ~flags_clear) | flags_set;
+      end
       if (bus_write && cb_addr == ADDR_CTRL) begin
         ctrl <= {cb_wdata[11:8], 6'd0, cb_wdata[1:0]};
       end
diff --git a/rtl/csr_regs_host.sv b/rtl/csr_regs_host.sv
index c0a4289..f53c4e8 100644
--- a/rtl/csr_regs_host.sv
+++ b/rtl/csr_regs_host.sv
@@ -25,7 +25,7 @@ module csr_regs_host #(
 );
 
   localparam logic [31:0] ID_VALUE = 32'h52435352;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   logic        ack_low;
   logic        ack_seen;
diff --git a/sim/switch/switch_tb.sv b/sim/switch/switch_tb.sv
index 1cebe76..e47128f 100644
--- a/sim/switch/switch_tb.sv
+++ b/sim/switch/switch_tb.sv
@@ -19,6 +19,7 @@ module switch_tb;
   localparam logic [7:0] ADDR_TRK_TARGET = 8'h13;
 
   localparam logic [31:0] ID_VALUE = 32'h5243_5352;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // clocks, in ps so that the periods are exact: the block's, or a speed grade's by define
 `ifndef SWITCH_HIGH_A_PS
@@ -480,6 +481,7 @@ module switch_tb;
     wait_clock_settled();
     reg_expect(ADDR_MODE, {31'd0, select_b}, "after the switches");
     reg_expect(ADDR_ID, ID_VALUE, "after the switches");
+    reg_expect(ADDR_CONFIG, {16'd0, VERSION, 8'(channels)}, "after the switches");
     check_core_registers(1'b0, "after the switches");
     check_coefficients();
     finish_run();
diff --git a/tb/ratnagiri_csr_tb.sv b/tb/ratnagiri_csr_tb.sv
index 4905e9a..63eb120 100644
--- a/tb/ratnagiri_csr_tb.sv
+++ b/tb/ratnagiri_csr_tb.sv
@@ -23,12 +23,15 @@ module ratnagiri_csr_tb;
   localparam logic [7:0] ADDR_SAMPLE    = 8'h16;
 
   localparam logic [31:0] ID_VALUE = 32'h5243_5352;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [31:0] ABORT_WORD = 32'hFE00_0000;
 
   // FLAGS bits
   localparam logic [31:0] FLAG_ADC_OVR = 32'h1;
   localparam logic [31:0] FLAG_RES_DROP = 32'h2;
   localparam logic [31:0] FLAG_COEF_REJECT = 32'h4;
+  localparam logic [31:0] FLAG_PFB_SAT = 32'h8;
+  localparam logic [31:0] FLAG_ALL = 32'hF;
 
   // table sizes
   localparam int MAX_STIMULUS = 1 << 18;
@@ -62,11 +65,12 @@ module ratnagiri_csr_tb;
 
   localparam real PI = 3.141592653589793;
 
-  // case files of the configuration under test
+  // case files of the configuration under test, from revision 2's patched copy of the
+  // sources, since the testbench runs from the project's root
 `ifdef CSR_FOUR_CHANNELS
-  localparam string CASE_FOLDER = "tests/cases/four_channels/";
+  localparam string CASE_FOLDER = "build/r2/src/tests/cases/four_channels/";
 `else
-  localparam string CASE_FOLDER = "tests/cases/";
+  localparam string CASE_FOLDER = "build/r2/src/tests/cases/";
 `endif
 
   // sample sources
@@ -156,6 +160,8 @@ module ratnagiri_csr_tb;
   int          sample_index = -1;
   int          sample_source = SOURCE_ZERO;
   int          ovr_sample = -1;
+  int          full_scale_first = 0;
+  int          full_scale_last = -1;
 
   // result stream
   int          ready_mode = READY_HIGH;
@@ -362,6 +368,8 @@ module ratnagiri_csr_tb;
         hashed = mix(n);
         value = {1'b0, hashed[11:0]};
       end
+      if (n >= full_scale_first && n <= full_scale_last)
+        value = 13'h07FF;
       if (n == ovr_sample)
         value[12] = 1'b1;
     end
@@ -640,17 +648,17 @@ module ratnagiri_csr_tb;
     core_rst_n = 1'b1;
     wait_clock_on();
     reg_read(ADDR_CONFIG, config_value);
-    if (config_value[31:4] !== 28'h0000_010 || (config_value[3:0] != 4'd3 && config_value[3:0] != 4'd4))
-      report_error($sformatf("CONFIG read %08h, expected 0000010N with N = 3 or 4", config_value));
-    else
+    if (config_value[3:0] == 4'd3 || config_value[3:0] == 4'd4)
       channels = int'(config_value[3:0]);
+    if (config_value[31:4] !== {16'd0, VERSION, 4'd0} || channels != int'(config_value[3:0]))
+      report_error($sformatf("CONFIG read %08h, expected 0000%02h0N with N = 3 or 4", config_value, VERSION));
   endtask
 
   // reset values
   function automatic logic [31:0] reset_value(input logic [7:0] address);
     case (address)
       ADDR_ID: return ID_VALUE;
-      ADDR_CONFIG: return 32'h0000_0100 | channels;
+      ADDR_CONFIG: return {16'd0, VERSION, 8'(channels)};
       ADDR_MODE: return {31'd0, select_b};
       ADDR_CLKSTAT: return select_b ? 32'h2 : 32'h1;
       default: return 32'd0;
@@ -1032,6 +1040,8 @@ module ratnagiri_csr_tb;
     reg_expect(ADDR_FREQ, 32'h89AB_CDEF, 32'hFFFF_FFFF, "FREQ with SWEEP = 0");
 
     tracking_overrun();
+    run_start_flags();
+    run_start_same_cycle();
   endtask
 
   // A zero product leaves y at 0, so every CORDIC step adds its A_i.
@@ -1171,6 +1181,161 @@ module ratnagiri_csr_tb;
     end
   endtask
 
+  // FLAGS over writes to CTRL
+  task automatic run_start_flags();
+    localparam int SaturatedFrames = 8;
+    localparam int CheckFrame = 24;
+    logic [31:0] flags;
+    int frame_base;
+
+    // Full-scale taps of branch 0. Taps 4 to 7 use h[2047 - n], which is stored at indices 768,
+    // 512, 256 and 0, and COEF_ADDR wraps from 1023 to 0.
+    for (int index = 255; index < 1024; index += 256) begin
+      reg_write(ADDR_COEF_ADDR, index);
+      reg_write(ADDR_COEF_DATA, 32'h0000_1FFF);
+      reg_write(ADDR_COEF_DATA, 32'h0000_1FFF);
+    end
+
+    // run with res_ready low over two swaps
+    sample_source = SOURCE_ZERO;
+    ready_mode = READY_LOW;
+    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS before the saturating run");
+    wait_sample(((sample_index + 255) / 256) * 256 + 16);
+    frame_base = sample_index - 16 + 256;
+    full_scale_first = frame_base;
+    full_scale_last = frame_base + SaturatedFrames * 256 - 1;
+    reg_write(ADDR_CTRL, 32'h0000_0001);
+    if (sample_index > frame_base - 8)
+      fail_now($sformatf("RUN landed at sample %0d, after branch 0 at %0d", sample_index, frame_base));
+
+    // COEF_REJECT, ADC_OVR and PFB_SAT
+    reg_write(ADDR_COEF_DATA, 32'h0000_0555);
+    ovr_sample = frame_base + 20 * 256 + 100;
+    wait_sample(frame_base + CheckFrame * 256);
+    flags = FLAG_ADC_OVR | FLAG_COEF_REJECT | FLAG_PFB_SAT;
+    reg_expect(ADDR_FLAGS, flags, 32'hFFFF_FFFF, "FLAGS in the saturating run");
+
+    // RUN = 1 written during the run
+    reg_write(ADDR_CTRL, 32'h0000_0301);
+    reg_expect(ADDR_FLAGS, flags, 32'hFFFF_FFFF, "FLAGS after CTRL.RUN = 1 written during a run");
+    reg_write(ADDR_CTRL, 32'h0000_0001);
+    reg_expect(ADDR_FLAGS, flags, 32'hFFFF_FFFF, "FLAGS after the same CTRL written during a run");
+
+    // RES_DROP at the second swap
+    wait_sample(frame_base + 256 * 256 + 128);
+    reg_expect(ADDR_FLAGS, FLAG_ALL, 32'hFFFF_FFFF, "FLAGS after a held spectrum was dropped");
+
+    // RUN = 0 written during the run and while stopped
+    reg_write(ADDR_CTRL, 32'h0000_0300);
+    reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.RUN after the stop");
+    reg_expect(ADDR_FLAGS, FLAG_ALL, 32'hFFFF_FFFF, "FLAGS after CTRL.RUN = 0 written during a run");
+    reg_write(ADDR_CTRL, 32'h0000_0002);
+    reg_expect(ADDR_FLAGS, FLAG_ALL, 32'hFFFF_FFFF, "FLAGS after CTRL.RUN = 0 written while stopped");
+
+    // run start with every flag set
+    reg_write(ADDR_CTRL, 32'h0000_0001);
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.RUN after the run start");
+    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after a run start");
+    reg_write(ADDR_CTRL, 32'h0000_0000);
+
+    // overrange between a W1C clear and the run start
+    reg_write(ADDR_FLAGS, FLAG_ALL);
+    ovr_sample = sample_index + 8;
+    wait_sample(ovr_sample + 8);
+    reg_expect(ADDR_FLAGS, FLAG_ADC_OVR, 32'hFFFF_FFFF, "FLAGS after an overrange while stopped");
+    reg_write(ADDR_CTRL, 32'h0000_0001);
+    reg_expect(ADDR_FLAGS, 32'd0, 32'hFFFF_FFFF, "FLAGS after a run start that followed an overrange");
+    reg_write(ADDR_CTRL, 32'h0000_0000);
+    ovr_sample = -1;
+  endtask
+
+  // A write whose request rises while sample n is on the port, with adc_ovr set on sample n + offset
+  task automatic overrange_write(input logic [7:0] address, input logic [31:0] data, input int offset);
+    int target;
+    target = -1;
+    fork
+      reg_write(address, data);
+      begin
+        @(posedge reg_req);
+        target = sample_index + offset;
+        ovr_sample = target;
+      end
+    join
+    wait_sample(target + 1);
+    ovr_sample = -1;
+  endtask
+
+  // One timed overrange against a W1C of ADC_OVR or against a run start
+  task automatic overrange_trial(input bit start_run, input int offset, output bit kept);
+    logic [31:0] flags;
+    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
+    if (start_run)
+      overrange_write(ADDR_CTRL, 32'h0000_0001, offset);
+    else
+      overrange_write(ADDR_FLAGS, FLAG_ADC_OVR, offset);
+    reg_read(ADDR_FLAGS, flags);
+    if ((flags & ~FLAG_ADC_OVR) !== 32'd0)
+      report_error($sformatf("FLAGS read %08h after an overrange trial, expected at most ADC_OVR", flags));
+    kept = flags[0];
+    if (start_run)
+      reg_write(ADDR_CTRL, 32'h0000_0000);
+  endtask
+
+  // Run start and ADC_OVR in one cycle. The ports show no core cycle, so we take a W1C of
+  // ADC_OVR as the reference, because it is a core write with the same crossing and a flag set
+  // in its cycle stays set. When the W1C clears the overrange at offset o - 1 and keeps it at
+  // offset o, the set at offset o falls in the cycle of the write.
+  task automatic run_start_same_cycle();
+    localparam int LastOffset = 16;
+    localparam int Tries = 4;
+    bit early_before;
+    bit late_before;
+    bit started;
+    bit early_after;
+    bit late_after;
+    int tries;
+    int coincident;
+    string outcome;
+    string reference;
+
+    sample_source = SOURCE_ZERO;
+    reg_write(ADDR_CTRL, 32'h0000_0000);
+    coincident = -1;
+    for (int offset = 2; offset <= LastOffset && (coincident < 0 || offset <= coincident + 2); offset++) begin
+
+      // Repeat a group whose reference moved, because reg_clk drifts against clk_a
+      tries = 0;
+      do begin
+        overrange_trial(1'b0, offset - 1, early_before);
+        overrange_trial(1'b0, offset, late_before);
+        overrange_trial(1'b1, offset, started);
+        overrange_trial(1'b0, offset, late_after);
+        overrange_trial(1'b0, offset - 1, early_after);
+        tries++;
+      end while ((early_before != early_after || late_before != late_after) && tries < Tries);
+      outcome = started ? "kept" : "cleared";
+      reference = late_before ? "kept" : "cleared";
+      if (verbose)
+        $display("overrange offset %0d: W1C at offset %0d kept %0d, W1C kept %0d, run start kept %0d",
+                 offset, offset - 1, early_before, late_before, started);
+
+      if (early_before != early_after || late_before != late_after) begin
+        report_error($sformatf("overrange offset %0d: the W1C reference changed in each of %0d tries", offset, Tries));
+      end else begin
+        if (started != late_before)
+          report_error($sformatf("overrange offset %0d: run start %s ADC_OVR, a W1C of ADC_OVR at the same offset %s it",
+                                 offset, outcome, reference));
+        if (!early_before && late_before && coincident < 0) begin
+          coincident = offset;
+          $display("run start and ADC_OVR set in one core cycle at offset %0d: ADC_OVR %s", offset, outcome);
+        end
+      end
+    end
+    if (coincident < 0)
+      report_error($sformatf("no overrange offset from 2 to %0d fell in the cycle of the run start", LastOffset));
+  endtask
+
   // A loaded prototype keeps the frame samples known in a four-state simulator.
   task automatic load_random_prototype();
     foreach (coefficients[i])
