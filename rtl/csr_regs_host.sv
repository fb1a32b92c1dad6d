// Register port side of the register block. Local registers are answered at once. Every
// other address is handed to the core over a four-phase request and acknowledge: the
// transfer registers are loaded with the request and stay unchanged until the acknowledge
// has been seen, and the next core access waits until the acknowledge has returned to 0.
module csr_regs_host #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        sel_b,
  input  logic        clk_a_on,
  input  logic        clk_b_on,
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h52435352;
  localparam logic [7:0] VERSION = 8'h01;

  logic        ack_low;
  logic        ack_seen;
  logic [1:0]  clk_on;
  logic        local_access;
  logic [31:0] local_rdata;

  // The acknowledge is synchronized inverted, so that after a register reset it reads as
  // high until its real value has passed both stages, and no core access starts early.
  csr_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~xfer_ack),
    .q     (ack_low)
  );

  assign ack_seen = ~ack_low;

  csr_sync #(
    .WIDTH (2)
  ) u_clk_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({clk_b_on, clk_a_on}),
    .q     (clk_on)
  );

  // Local registers
  assign local_access = (reg_addr[7:2] == 6'd0);

  always_comb begin
    case (reg_addr[1:0])
      2'd0: local_rdata = ID_VALUE;
      2'd1: local_rdata = {16'd0, VERSION, 4'd0, 4'(NUM_CHANNELS)};
      2'd2: local_rdata = {31'd0, sel_b};
      default: local_rdata = {30'd0, clk_on};
    endcase
  end

  // Port handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      sel_b <= 1'b0;
      xfer_req <= 1'b0;
    end else if (xfer_req) begin
      if (ack_seen) begin
        xfer_req <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= xfer_we ? '0 : xfer_rdata;
      end
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (reg_req) begin
      if (local_access) begin
        reg_ack <= 1'b1;
        reg_rdata <= reg_we ? '0 : local_rdata;
        if (reg_we && reg_addr[1:0] == 2'd2) begin
          sel_b <= reg_wdata[0];
        end
      end else if (!ack_seen) begin
        xfer_req <= 1'b1;
      end
    end
  end

  // Transfer registers, held while a request is out, so they need no reset
  always_ff @(posedge clk) begin
    if (!xfer_req && !reg_ack && reg_req && !local_access && !ack_seen) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // checks
  // Sampling the reset here is reported by lint as a synchronous use of it.
  /* verilator lint_off SYNCASYNCNET */
  a_reg_ack_idle_in_reset: assert property (@(posedge reg_ack) rst_n);
  /* verilator lint_on SYNCASYNCNET */

endmodule
