# Swaps the A1 and B1 inputs of every spare AO22 of the mapped netlist. Unused
# ones stay on their tie nets, and each one that the patch uses changes function.
/^ AO22x1_ASAP7_75t_R spare_cluster_[0-9]*_mux_andor /,/;/{
s/\.A1(/.SWAP(/
s/\.B1(/.A1(/
s/\.SWAP(/.B1(/
}
