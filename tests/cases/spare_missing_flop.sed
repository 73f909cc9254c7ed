# Deletes the spare flop spare_half_clk_2 from the final netlist.
/^ *SDFHx1_ASAP7_75t_R spare_half_clk_2 (/,/;$/d
