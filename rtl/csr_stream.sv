// Result stream output stage. The port is driven from registers, and a one-word skid
// register lets st_ready come from a register too, so no word is lost or repeated.
module csr_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_valid,
  input  logic [31:0] st_data,
  input  logic        st_last,
  output logic        st_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,
  output logic        res_clk
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        st_take;
  logic        out_free;

  assign st_take = st_valid & st_ready;
  assign out_free = ~res_valid | res_ready;

  // Output and skid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      st_ready <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          res_valid <= 1'b1;
          res_data <= skid_data;
          res_last <= skid_last;
          skid_valid <= 1'b0;
          st_ready <= 1'b1;
        end else begin
          res_valid <= st_take;
          if (st_take) begin
            res_data <= st_data;
            res_last <= st_last;
          end
          st_ready <= 1'b1;
        end
      end else if (st_take) begin
        skid_valid <= 1'b1;
        skid_data <= st_data;
        skid_last <= st_last;
        st_ready <= 1'b0;
      end else begin
        st_ready <= ~skid_valid;
      end
    end
  end

  // Forwarded clock for the receiver
  csr_clock_buf u_res_clk_buf (
    .a (clk),
    .x (res_clk)
  );

endmodule
