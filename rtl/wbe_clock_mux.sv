// Clock select between a functional clock and the test clock.
module wbe_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_sel;

  INVx1_ASAP7_75t_R u_sel_inv (
    .Y (func_sel),
    .A (test_mode)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (clk),
    .A1 (func_clk),
    .A2 (func_sel),
    .B1 (test_clk),
    .B2 (test_mode)
  );

endmodule
