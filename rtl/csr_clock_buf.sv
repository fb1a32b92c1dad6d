// Clock buffer
module csr_clock_buf (
  input  logic a,
  output logic x
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A (a),
    .X (x)
  );

endmodule
