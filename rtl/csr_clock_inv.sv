// Clock inverter
module csr_clock_inv (
  input  logic a,
  output logic y
);

  sky130_fd_sc_hd__clkinv_4 u_cell (
    .A (a),
    .Y (y)
  );

endmodule
