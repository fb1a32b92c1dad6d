// Dechirp buffer fill and port 0 registers, on the ungated core clock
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
  input  logic [7:0]                    engine_address,
  input  logic [31:0]                   engine_data,
  output logic                          fill_write,
  output logic                          swap,
  output logic                          fill_half,
  output logic [6:0]                    fill_index,
  output logic [15:0]                   spectrum_number,
  output logic [15:0]                   ready_spectrum,
  output logic [NUM_CHANNELS-1:0]       port0_select,
  output logic [NUM_CHANNELS-1:0][7:0]  port0_address,
  output logic [NUM_CHANNELS-1:0][31:0] port0_data
);

  logic       run_delayed;
  logic [8:0] frame_unused;
  logic [6:0] frame_index;
  logic [6:0] fill_address;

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

endmodule
