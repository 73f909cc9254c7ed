// AND gate that holds a port handshake low while its logic is in reset.
module wbe_port_gate (
  input  logic d,
  input  logic en,
  output logic q
);

  AND2x2_ASAP7_75t_R u_cell (
    .Y (q),
    .A (d),
    .B (en)
  );

endmodule
