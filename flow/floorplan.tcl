source [file dirname [info script]]/common.tcl

read_lefs
read_verilog $netlist
link_design $design_name

# CONSTRAINTS
# Placement times func alone, so the shift SDC is read only here, in a mode
# of its own without a scene, to hold its names and clocks to the same checks.
# The first mode made replaces the default one and drops its constraints, so
# shift is read before func.
set_mode shift
read_checked_sdc $shift_sdc
set ::env(MODE) shift
source $flow_dir/check_clocks.tcl
set ::env(MODE) func
set_mode func
read_constraints
source $platform_dir/setRC.tcl

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# MACRO ROWS
set staging [block_macros $staging_master]
set descriptors [block_macros $descriptor_master]
set translation [block_macros $translation_master]
set completion [block_macros $completion_master]
if {[llength $staging] != 8 || [llength $descriptors] != 2 || [llength $translation] != 1 || [llength $completion] != 1} {
  error "expected 8, 2, 1 and 1 macros of $staging_master, $descriptor_master, $translation_master, $completion_master"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size [lindex $staging 0]] staging_w staging_h
lassign [master_size [lindex $descriptors 0]] descriptor_w descriptor_h
lassign [master_size $translation] translation_w translation_h
lassign [master_size $completion] completion_w completion_h

# The east row needs the two non-pin edges of bank 1 and translation to share
# one halo gap, and a pin strip in front of the completion macro.
set completion_strip [expr {2 * $macro_halo + $pin_edge_room}]
set row_width [expr {$ingress_strip + 2 * $staging_w + $staging_channel + 2 * $macro_halo \
  + $translation_w + $lookup_strip + $descriptor_w + $completion_strip + $completion_w}]
set column_height [expr {4 * $staging_h + 3 * $stack_gap}]

# OUTLINE
# A speed grade takes the die and the core of release 1.2's abstract.
set site_width 0.054
if {[info exists ::env(PNR_OUTLINE)]} {
  source $::env(PNR_OUTLINE)
  lassign $outline_core core_llx core_lly core_urx core_ury
  set width [expr {$core_urx - $core_llx}]
} elseif {$core_width eq {}} {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set width [expr {sqrt($core_area / $aspect_ratio)}]

  # The north macro row sets a floor on the width. Where the cell area alone
  # gives less, the core is widened to the row and starts just under 52%.
  if {$width < $row_width} {
    set width [expr {ceil($row_width / $site_width) * $site_width}]
  }
} else {
  set width $core_width
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($aspect_ratio * $width / $row_height) * $row_height}]
if {[info exists ::env(PNR_OUTLINE)] && (abs($width - ($core_urx - $core_llx)) > 1e-6 || abs($height - ($core_ury - $core_lly)) > 1e-6)} {
  error "floorplan: the abstract's core [expr {$core_urx - $core_llx}] x [expr {$core_ury - $core_lly}] um is off the site and row grid"
}
puts [format "FLOORPLAN cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um, start utilization %.1f %%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
# The compact plan takes the completion macro out of the north row, which
# then needs the staging columns, translation, lookup strip and descriptors.
set compact_plan [expr {[info exists macro_plan] && $macro_plan eq "compact"}]
if {$compact_plan} {
  set row_width [expr {$ingress_strip + 2 * $staging_w + $staging_channel + 2 * $macro_halo \
    + $translation_w + $lookup_strip + $descriptor_w}]
}
puts [format "FLOORPLAN north row needs %.2f um, staging column %.2f um" $row_width $column_height]
if {$width < $row_width || $height < $column_height + $pin_edge_room} {
  error [format "core %.2f x %.2f um cannot hold the macro rows (%.2f x %.2f um)" \
    $width $height $row_width $column_height]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $width}]
set core_ury [expr {$core_margin + $height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PLACEMENT
# Macro y stays on the M4 pitch so that every macro pin lands on an M4 track.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_block {inst x y orientation} {
  set x [snap_down $x 0.054]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Staging: bank 0 mirrored so that both banks face the channel.
set bank0_x [expr {$core_llx + $ingress_strip}]
set bank1_x [expr {$bank0_x + $staging_w + $staging_channel}]
foreach inst $staging index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$core_ury - ($row + 1) * $staging_h - $row * $stack_gap}]
  if {$index < 4} {
    place_block $inst $bank0_x $y [lindex $staging_orient 0]
  } else {
    place_block $inst $bank1_x $y [lindex $staging_orient 1]
  }
}

# Translation and descriptors face each other across the lookup strip.
set translation_x [expr {$bank1_x + $staging_w + 2 * $macro_halo}]
place_block $translation $translation_x [expr {$core_ury - $translation_h}] $translation_orient
if {$compact_plan} {
  # Descriptors in the north-east corner, the lookup strip taking what the
  # row leaves; the completion macro under the translation's pin edge.
  set descriptor_x [expr {$core_urx - $descriptor_w}]
  set completion_x [expr {$translation_x + $translation_w - $completion_w}]
  set completion_y [expr {$core_ury - $translation_h - $completion_gap - $completion_h}]
} else {
  set descriptor_x [expr {$translation_x + $translation_w + $lookup_strip}]
  set completion_x [expr {$core_urx - $completion_w}]
  set completion_y [expr {$core_ury - $completion_h}]
}
foreach inst $descriptors row {0 1} {
  set y [expr {$core_ury - ($row + 1) * $descriptor_h - $row * $stack_gap}]
  place_block $inst $descriptor_x $y $descriptor_orient
}

# Completion in the north-east corner, or where the plan puts it.
place_block $completion $completion_x $completion_y $completion_orient

foreach inst [concat $staging $translation $descriptors $completion] {
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
check_macro_placement $macro_halo

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die_urx [expr {$core_urx + $core_margin}]
set completion_lly [expr {double([[$completion getBBox] yMin]) / $dbu}]
set east_region_x [expr {double([[[lindex $staging 4] getBBox] xMax]) / $dbu}]
set die_centre [expr {$die_urx / 2.0}]

if {[info exists ::env(PNR_PIN_PLAN)]} {
  source $::env(PNR_PIN_PLAN)
} else {
  set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
  set_io_pin_constraint -pin_names [get_ports $east_ports] \
    -region right:$pin_corner_avoidance-[expr {$completion_lly - $macro_halo}]
  set_io_pin_constraint -pin_names [get_ports $north_ports] \
    -region top:$east_region_x-[expr {$die_urx - $pin_corner_avoidance}]
  set_io_pin_constraint -pin_names [get_ports reg_*] \
    -region bottom:[expr {$die_centre - 30}]-[expr {$die_centre - 4}]
  set_io_pin_constraint -pin_names [get_ports {div_rst_n core_rst_n mgmt_rst_n test_mode scan_en}] \
    -region bottom:[expr {$die_centre + 2}]-[expr {$die_centre + 12}]

  # Clock pins at the south centre, where the dividers and the three core-family trees start.
  place_pin -pin_name core_clk -layer M5 -location [list $die_centre 0] -force_to_die_boundary
  place_pin -pin_name mgmt_clk -layer M5 -location [list [expr {$die_centre - 2}] 0] -force_to_die_boundary

  # Scan pins in pairs spread along the south edge, in index order from the
  # west; the stitch stage gives each pair the chain above it.
  set scan_pitch [expr {($die_urx - 2 * $pin_corner_avoidance) / $scan_chains}]
  for {set index 0} {$index < $scan_chains} {incr index} {
    set x [expr {$pin_corner_avoidance + ($index + 0.5) * $scan_pitch}]
    place_pin -pin_name "scan_in\[$index\]" -layer $scan_pin_layer -location [list [expr {$x - 0.5}] 0] \
      -force_to_die_boundary
    place_pin -pin_name "scan_out\[$index\]" -layer $scan_pin_layer -location [list [expr {$x + 0.5}] 0] \
      -force_to_die_boundary
  }

  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -corner_avoidance $pin_corner_avoidance
}

save_stage 1_floorplan
