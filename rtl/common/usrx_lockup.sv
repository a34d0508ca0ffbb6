// Scan lockup latch, transparent while clk is low
module usrx_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dllrq_1 u_cell (
    .D(d),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(q)
  );

endmodule
