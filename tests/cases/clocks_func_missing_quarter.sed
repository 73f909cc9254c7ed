# quarter clock definition lost in an edit
/-name quarter_clk /,/u_quarter_mux/d
