// Dechirp buffer fill and port 0 registers, on the ungated core clock.
// A frame sample is written while RUN is 1, at the bit-reversed fill index of the filling
// half, and the halves swap after fill index 127. With CSR_DECHIRP_2K each half is one SRAM
// that holds all four channels. The frame is then decided once when its sample arrives, its
// four words follow on port 0 in four consecutive cycles, and the swap comes with the fourth.
module csr_dechirp_fill #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic                          fs_valid,
  input  logic [31:0]                   fs_frame,
  input  logic [NUM_CHANNELS-1:0][15:0] fs_i,
  input  logic [NUM_CHANNELS-1:0][15:0] fs_q,
  input  logic                          engine_write,
  input  logic [1:0]                    engine_channel,
`ifdef CSR_DECHIRP_2K
  input  logic [6:0]                    engine_address,
`else
  input  logic [7:0]                    engine_address,
`endif
  input  logic [31:0]                   engine_data,
  output logic                          fill_write,
  output logic                          swap,
  output logic                          fill_half,
  output logic [6:0]                    fill_index,
  output logic [15:0]                   spectrum_number,
  output logic [15:0]                   ready_spectrum,
`ifdef CSR_DECHIRP_2K
  output logic                          work_half,
  output logic [1:0]                    port0_select,
  output logic [1:0][8:0]               port0_address,
  output logic [1:0][31:0]              port0_data
`else
  output logic [NUM_CHANNELS-1:0]       port0_select,
  output logic [NUM_CHANNELS-1:0][7:0]  port0_address,
  output logic [NUM_CHANNELS-1:0][31:0] port0_data
`endif
);

  logic       run_delayed;
  logic [8:0] frame_unused;
  logic [6:0] frame_index;
  logic [6:0] fill_address;
`ifdef CSR_DECHIRP_2K
  logic        fill_last;
  logic        filling;
  logic        burst_next;
  logic [1:0]  burst_channel;
  logic [15:0] burst_spectrum;
`endif

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6 - i];
    end
    return result;
  endfunction

  assign frame_index = fs_frame[6:0];
  assign frame_unused = fs_frame[31:23];
  assign fill_address = bitrev7(frame_index);
  assign fill_write = fs_valid & run;
`ifdef CSR_DECHIRP_2K
  assign fill_last = fill_write & (frame_index == 7'd127);
  assign filling = ~work_half;

  // The filling SRAM's port 0 address carries the burst's channel in bits 1:0, so the burst
  // needs no counter of its own. Its port 0 serves no one else.
  assign burst_next = port0_select[filling] && port0_address[filling][1:0] != 2'd3;
  assign burst_channel = port0_address[filling][1:0] + 2'd1;
  assign swap = port0_select[filling] && port0_address[filling] == {7'd127, 2'd3};

  // STATUS fields, from the frame decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
      fill_half <= 1'b0;
      fill_index <= '0;
      spectrum_number <= '0;
      burst_spectrum <= '0;
    end else begin
      run_delayed <= run;
      if (!run) begin
        fill_index <= '0;
      end else if (fill_write) begin
        fill_index <= frame_index + 7'd1;
      end
      if (run & ~run_delayed) begin
        spectrum_number <= '0;
      end else if (fill_last) begin
        spectrum_number <= spectrum_number + 16'd1;
      end
      if (fill_last) begin
        fill_half <= ~fill_half;
      end
      if (fill_write) begin
        burst_spectrum <= spectrum_number;
      end
    end
  end

  // engine and stream half, at the swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_half <= 1'b1;
      ready_spectrum <= '0;
    end else if (swap) begin
      work_half <= ~work_half;
      ready_spectrum <= burst_spectrum;
    end
  end

  // port 0 registers of each SRAM
  // The fill writes channel 0 of the frame decided and then channels 1 to 3 whatever RUN
  // does. The rotators hold their frame samples for the whole frame, so the words are taken
  // from them as each is written.
  for (genvar h = 0; h < 2; h++) begin : g_port0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_select[h] <= 1'b0;
        port0_address[h] <= '0;
        port0_data[h] <= '0;
      end else if (fill_write && filling == 1'(h)) begin
        port0_select[h] <= 1'b1;
        port0_address[h] <= {fill_address, 2'd0};
        port0_data[h] <= {fs_i[0], fs_q[0]};
      end else if (burst_next && filling == 1'(h)) begin
        port0_select[h] <= 1'b1;
        port0_address[h][1:0] <= burst_channel;
        port0_data[h] <= {fs_i[burst_channel], fs_q[burst_channel]};
      end else if (engine_write && work_half == 1'(h)) begin
        port0_select[h] <= 1'b1;
        port0_address[h] <= {engine_address, engine_channel};
        port0_data[h] <= engine_data;
      end else begin
        port0_select[h] <= 1'b0;
      end
    end
  end

  // checks
  // The assertions stop during reset, which lint reports as a synchronous use
  // of the asynchronous reset. A check that looks back k cycles also skips a
  // reset inside that time, because the core clock stops during a core reset.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 1; k <= 4; k++) begin : g_check
    a_burst_word: assert property (
      @(posedge clk) disable iff (!rst_n)
      !($past(fill_write, k) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
        || (port0_select[$past(filling, k)]
          && port0_address[$past(filling, k)] == {bitrev7($past(frame_index, k)), 2'(k - 1)}
          && port0_data[$past(filling, k)] == $past({fs_i[k - 1], fs_q[k - 1]}, k))
    );
  end

  a_burst_only: assert property (
    @(posedge clk) disable iff (!rst_n)
    !port0_select[filling]
      || $past(fill_write, 1) || $past(fill_write, 2) || $past(fill_write, 3) || $past(fill_write, 4)
  );

  a_swap_last_word: assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
      || swap == ($past(fill_write, 4) && $past(frame_index, 4) == 7'd127)
  );

  a_fill_in_order: assert property (
    @(posedge clk) disable iff (!rst_n)
    !fill_write || (frame_index == fill_index && fs_frame[22:7] == spectrum_number)
  );
  /* verilator lint_on SYNCASYNCNET */
`else
  assign swap = fill_write & (frame_index == 7'd127);

  // half, index and spectrum counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
      fill_half <= 1'b0;
      fill_index <= '0;
      spectrum_number <= '0;
      ready_spectrum <= '0;
    end else begin
      run_delayed <= run;
      if (!run) begin
        fill_index <= '0;
      end else if (fill_write) begin
        fill_index <= frame_index + 7'd1;
      end
      if (run & ~run_delayed) begin
        spectrum_number <= '0;
      end else if (swap) begin
        spectrum_number <= spectrum_number + 16'd1;
      end
      if (swap) begin
        fill_half <= ~fill_half;
        ready_spectrum <= spectrum_number;
      end
    end
  end

  // port 0 registers
  // A fill write wins the port. The engine holds its own write back for that
  // cycle, so a frame sample is never lost or delayed.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_port0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_select[c] <= 1'b0;
        port0_address[c] <= '0;
        port0_data[c] <= '0;
      end else if (fill_write) begin
        port0_select[c] <= 1'b1;
        port0_address[c] <= {fill_half, fill_address};
        port0_data[c] <= {fs_i[c], fs_q[c]};
      end else if (engine_write && engine_channel == 2'(c)) begin
        port0_select[c] <= 1'b1;
        port0_address[c] <= engine_address;
        port0_data[c] <= engine_data;
      end else begin
        port0_select[c] <= 1'b0;
      end
    end
  end

  // checks
  // The assertions stop during reset, which lint reports as a synchronous use
  // of the asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_check
    a_fill_write_lands: assert property (
      @(posedge clk) disable iff (!rst_n)
      !$past(fill_write)
        || (port0_select[c]
          && port0_address[c] == {$past(fill_half), bitrev7($past(frame_index))}
          && port0_data[c] == $past({fs_i[c], fs_q[c]}))
    );

    a_engine_write_half: assert property (
      @(posedge clk) disable iff (!rst_n)
      !port0_select[c] || $past(fill_write) || port0_address[c][7] == ~fill_half
    );
  end

  a_fill_in_order: assert property (
    @(posedge clk) disable iff (!rst_n)
    !fill_write || (frame_index == fill_index && fs_frame[22:7] == spectrum_number)
  );
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
