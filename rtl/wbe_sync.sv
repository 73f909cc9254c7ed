// Two-flop synchronizer built from kit flip-flops.
module wbe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic d_n;  // first stage holds the complement

  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .QN  (d_n),
    .D   (d),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .QN  (q),
    .D   (d_n),
    .CLK (clk)
  );

endmodule
