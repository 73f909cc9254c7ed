// Divide-by-two and divide-by-four flops on the core clock.
module wbe_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic half_div,
  output logic quarter_div,
  output logic bypass_clk
);

  logic half_d_n;
  logic quarter_d_n;

  // NEXT STATE
  // The flops store the complement of the next state, so that QN drives
  // the clock with no inverter after the flop.
  assign half_d_n = ~(rst_n & ~half_div);
  assign quarter_d_n = ~(rst_n & (quarter_div ^ ~half_div));

  // DIVIDER FLOPS
  DFFHQNx1_ASAP7_75t_R u_half_flop (
    .QN  (half_div),
    .D   (half_d_n),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_quarter_flop (
    .QN  (quarter_div),
    .D   (quarter_d_n),
    .CLK (clk)
  );

  // BYPASS DELAY
  // Matches the clock-to-output of the divider flops, so that the divided
  // trees keep their latency when the muxes pass the core clock.
  HB4xp67_ASAP7_75t_R u_delay (
    .Y (bypass_clk),
    .A (clk)
  );

endmodule
