// Core side of the register block. A synchronized request from the register port becomes
// a one-cycle cb_req on the core bus, and every access takes effect at the edge that
// raises its acknowledge, four cycles after a read's bus cycle: a read's data is sampled
// there, and a write's bus cycle is placed so that the write lands there. The block's own
// control, status, flag and coefficient registers answer on the same bus timing.
module csr_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_rst_n,
  input  logic        xfer_req,
  input  logic        xfer_we,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        run,
  output logic        track_en,
  output logic [3:0]  out_shift,
  output logic        cb_req,
  output logic        cb_we,
  output logic [7:0]  cb_addr,
  output logic [31:0] cb_wdata,
  input  logic [31:0] cb_rdata,
  output logic        coef_req,
  output logic        coef_we,
  output logic [9:0]  coef_index,
  output logic [13:0] coef_wdata,
  input  logic [13:0] coef_rdata,
  input  logic        ovr_pulse,
  input  logic        sat_pulse,
  input  logic        res_drop_pulse,
  input  logic        fill_half,
  input  logic [6:0]  fill_index,
  input  logic [15:0] spectrum_number,
  input  logic [31:0] frame_count
);

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_FLAGS = 8'h06;
  localparam logic [7:0] ADDR_FRAME = 8'h07;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h08;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h09;

  logic        req_seen;
  logic        busy;
  logic [2:0]  count;
  logic [2:0]  write_slot;
  logic [11:0] ctrl;
  logic [3:0]  flags;
  logic [3:0]  flags_set;
  logic [3:0]  flags_clear;
  logic [9:0]  coef_addr;
  logic        coef_rejected;
  logic        coef_access;
  logic        bus_write;
  logic [31:0] own_rdata;

  // The request's synchronizer and the acknowledge are cleared by the register reset alone.
  // A core reset after the acknowledge rose then leaves the access done, and one before it
  // leaves the request waiting, to be performed once after the restart.
  csr_sync u_req_sync (
    .clk   (clk),
    .rst_n (xfer_rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge xfer_rst_n) begin
    if (!xfer_rst_n) begin
      xfer_ack <= 1'b0;
    end else if (xfer_ack) begin
      if (!req_seen) begin
        xfer_ack <= 1'b0;
      end
    end else if (busy && req_seen && count == 3'd4) begin
      xfer_ack <= 1'b1;
    end
  end

  // Crossing sequence
  // A write's bus cycle is the last before the acknowledge, and a coefficient write's two
  // cycles earlier, so that its SRAM write falls on the same edge. A request withdrawn
  // before its acknowledge (register reset) is dropped without one.
  assign write_slot = cb_addr == ADDR_COEF_DATA ? 3'd1 : 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      cb_req <= 1'b0;
      cb_we <= 1'b0;
      cb_addr <= '0;
      cb_wdata <= '0;
    end else begin
      cb_req <= 1'b0;
      if (busy) begin
        count <= count + 3'd1;
        if (!req_seen || count == 3'd4) begin
          busy <= 1'b0;
        end else if (cb_we && count == write_slot) begin
          cb_req <= 1'b1;
        end
      end else if (req_seen && !xfer_ack) begin
        busy <= 1'b1;
        count <= '0;
        cb_req <= !xfer_we;
        cb_we <= xfer_we;
        cb_addr <= xfer_addr;
        cb_wdata <= xfer_wdata;
      end
    end
  end

  // Read data, held behind the acknowledge; no reset, so a core reset cannot change it
  // while the register port is still taking it.
  always_ff @(posedge clk) begin
    if (busy && req_seen && count == 3'd4) begin
      xfer_rdata <= cb_rdata | own_rdata;
    end
  end

  // Own registers
  assign bus_write = cb_req & cb_we;
  assign coef_access = cb_req & (cb_addr == ADDR_COEF_DATA);
  assign flags_set = {sat_pulse, coef_access & run, res_drop_pulse, ovr_pulse};
  assign flags_clear = (bus_write && cb_addr == ADDR_FLAGS) ? cb_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      flags <= '0;
      coef_addr <= '0;
      coef_rejected <= 1'b0;
      coef_req <= 1'b0;
      coef_we <= 1'b0;
      coef_index <= '0;
      coef_wdata <= '0;
    end else begin
      coef_req <= 1'b0;
      flags <= (flags & ~flags_clear) | flags_set;
      if (bus_write && cb_addr == ADDR_CTRL) begin
        ctrl <= {cb_wdata[11:8], 6'd0, cb_wdata[1:0]};
      end
      if (bus_write && cb_addr == ADDR_COEF_ADDR) begin
        coef_addr <= cb_wdata[9:0];
      end
      if (coef_access) begin
        coef_rejected <= run;
        if (!run) begin
          coef_req <= 1'b1;
          coef_we <= cb_we;
          coef_index <= coef_addr;
          coef_wdata <= cb_wdata[13:0];
          coef_addr <= coef_addr + 10'd1;
        end
      end
    end
  end

  assign run = ctrl[0];
  assign track_en = ctrl[1];
  assign out_shift = ctrl[11:8];

  always_comb begin
    case (cb_addr)
      ADDR_CTRL: own_rdata = {20'd0, ctrl};
      ADDR_STATUS: own_rdata = {spectrum_number, 1'b0, fill_index, 6'd0, fill_half, run};
      ADDR_FLAGS: own_rdata = {28'd0, flags};
      ADDR_FRAME: own_rdata = frame_count;
      ADDR_COEF_ADDR: own_rdata = {22'd0, coef_addr};
      ADDR_COEF_DATA: own_rdata = coef_rejected ? '0 : {{18{coef_rdata[13]}}, coef_rdata};
      default: own_rdata = '0;
    endcase
  end

  // checks
  a_core_bus_pulse: assert property (@(posedge clk) !(rst_n && cb_req && $past(cb_req)));
  a_core_bus_once: assert property (@(posedge clk) !(rst_n && cb_req && xfer_ack));
  a_coef_only_stopped: assert property (@(posedge clk) !(rst_n && coef_req && run));

endmodule
