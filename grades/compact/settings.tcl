# Settings of the compact derivative, read after flow/settings.tcl in every
# stage. Release 1.2's function and netlist at 1.125 GHz in a die of at most
# 27,700 um2; doc/floorplan.rst (Compact derivative) derives every figure.

# OUTLINE
# The widest core on the site grid whose die, with the 2.16 um pin margin on
# every side, stays under the die goal at 1.5 times as tall as wide:
# 132.246 x 198.45 um, die 136.566 x 202.77 um = 27,691.5 um2.
set core_width 132.246
set die_area_max 27700.0
set start_utilization 0.61     ;# (cells + macros) / core for release 1.2's netlist, not a target

# MACROS
# The north row of release 1.2 needs 143.77 um and the core has 132.25, so
# the completion macro leaves it: it stands under the translation macro, its
# pin edge in line with the translation's, facing the east region. The
# descriptors take the north-east corner, 12 um from the translation.
set macro_plan compact
# The row's 3.83 um over the 12 um lookup strip widens the staging channel
# (21 um in release 1.2): in the first two trials the global route's
# tightest spot lay at staging bank 1 (runs/020_compact_floorplan.rst).
set staging_channel 24.83
set completion_orient MY
set descriptor_orient R0
set completion_gap 2.0         ;# translation's south edge to the completion, both halos

# PINS
# Each edge keeps release 1.2's pins, order and layers (views/scad_wbe.lef),
# mapped linearly from their span there onto the region here, along the edge
# in um of the die. North and south keep release 1.2's pitch; the east
# spreads over the edge below the descriptor stack; the west takes the whole
# edge, which at 202.77 um cannot hold release 1.2's 0.701 um pitch.
set pin_regions {
  west  {3.0 199.77}
  east  {3.0 150.0}
  north {55.056 133.452}
  south {1.168 135.44}
}
set pin_pitch_floor {west 0.64 east 0.1916 north 0.2347 south 1.1096}

# SPARE CELLS
# Release 1.2's spares: 24 clusters of the ECO's plan and spare flops per
# clock of at least its own count. The row rule of the base settings would
# give about 19 clusters in this core.
set spare_cells 1
set spare_vt R
set spare_cluster_gates {
  inverter_0 INVx2   inverter_1 INVx2   buffer BUFx2
  nand_0 NAND2x1     nand_1 NAND2x1     nor_0 NOR2x1     nor_1 NOR2x1
  aoi AOI22x1        oai OAI22x1
  mux_andor AO22x1   mux_select INVx1
  delay HB1xp67
}
set spare_cluster_count 24
set spare_leaves_per_flop 8
set spare_flops_minimum 4
set spare_flops_by_clock {core_clk 14 half_clk 6 quarter_clk 4 mgmt_clk 4}

# CLOCK TREE
# Each SRAM clock driver stands beside its macro's clock pin rather than at
# its tap. At the tap, its own wire ran up to 77 um to the pin, and the
# post-tree estimate read the SRAM clocks at FF 8 to 46 ps later than the
# routed layout (registers: 1 to 14 ps), so hold repair padded the SRAM
# inputs for a clock that never came (doc/clocks.rst, SRAM clocks).
set sram_clock_drive_place pin
# The latest core register at SS after the tree; 6.5 ps above the routed
# figure in the first layout, so that the routed insertion stays 5 ps under
# its 350 ps cap.
set core_insertion_aim 351.0
