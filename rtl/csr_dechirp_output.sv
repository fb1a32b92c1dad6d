// Four-word output queue of the dechirp stream, with the abort at an overrun swap.
// Words shift toward the head, which drives the stream directly. An abort keeps
// the word on offer, empties the rest, and queues one abort word behind it when
// the packet that reaches the port would otherwise stay open.
module csr_dechirp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [32:0] push_word,
  input  logic        abort,
  input  logic        st_ready,
  output logic        st_valid,
  output logic [31:0] st_data,
  output logic        st_last,
  output logic [2:0]  pending,
  output logic        leftover
);

  localparam logic [32:0] ABORT_WORD = {1'b1, 8'hfe, 24'h0};

  logic [3:0]       valid;
  logic [3:0][32:0] word;
  logic             packet_open;
  logic             pop;
  logic             kept;
  logic             abort_needed;
  logic [2:0]       count;

  assign pop = valid[0] & st_ready;
  assign count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
  assign pending = count - 3'(pop);
  assign kept = valid[0] & ~pop;
  assign abort_needed = valid[0] ? ~word[0][32] : packet_open;
  assign leftover = valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      word <= '0;
      packet_open <= 1'b0;
    end else begin
      if (pop) begin
        packet_open <= ~word[0][32];
      end

      if (abort) begin
        valid <= {2'b00, kept & abort_needed, kept | abort_needed};
        if (kept) begin
          word[1] <= ABORT_WORD;
        end else begin
          word[0] <= ABORT_WORD;
        end
      end else begin
        if (pop) begin
          valid <= {1'b0, valid[3:1]};
          word[2:0] <= word[3:1];
        end
        if (push) begin
          valid[pending[1:0]] <= 1'b1;
          word[pending[1:0]] <= push_word;
        end
      end
    end
  end

  assign st_valid = valid[0];
  assign st_data = word[0][31:0];
  assign st_last = word[0][32];

  /* verilator lint_off SYNCASYNCNET */
  a_push_has_room: assert property (@(posedge clk) disable iff (!rst_n) !push || abort || pending < 3'd4);
  /* verilator lint_on SYNCASYNCNET */

endmodule
