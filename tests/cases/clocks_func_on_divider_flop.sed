# defined on the divider flop instead of the bypass mux
s|\[get_pins u_clocking.u_half_mux.u_cell/Y\]|[get_pins u_clocking.u_divider.u_half_flop/QN]|
