# Settings of the base grade's release 3.2 layout, read after
# flow/settings.tcl in every stage.

# SPARE CELLS
# The plan of release 1.2's functional ECO, added in the regular flow.
set spare_cells 1
set spare_vt R
set spare_cluster_gates {
  inverter_0 INVx2   inverter_1 INVx2   buffer BUFx2
  nand_0 NAND2x1     nand_1 NAND2x1     nor_0 NOR2x1     nor_1 NOR2x1
  aoi AOI22x1        oai OAI22x1
  mux_andor AO22x1   mux_select INVx1
  delay HB1xp67
}
set spare_cluster_area 900.0   ;# um2 of rows for each cluster
set spare_leaves_per_flop 8    ;# free-running leaves of a tree for each spare flop
set spare_flops_minimum 4      ;# spare flops of every tree at least

# CLOCK TREE
# The latest core register at SS after the tree. The first layout, at the
# base aim of 360 ps, came 11.1 ps under the tree's estimate once routed
# (364.8 to 353.7 ps), over the 350 ps cap.
set core_insertion_aim 350.0
