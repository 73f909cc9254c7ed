# SPARE CELLS
# Spare gates stand in clusters spread over the rows, and spare scan flops
# beside the free-running leaves of each clock tree, so that a later fix can
# be made in metal alone. Every input, a flop's clock included, is tied low
# by the tie cell of its cluster or flop, and the outputs stay open. The
# spares join no scan chain, and dont_touch keeps repair off them. The plan
# is the one that release 1.2's functional ECO followed (flow/func_eco.tcl),
# here added after the tree, ahead of timing repair and legalization.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_insts {}
set spare_leaf [dict create]

proc spare_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc spare_distance {a b} {
  lassign [spare_xy $a] ax ay
  lassign [spare_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Picks count of the points, spread evenly over them: farthest points first,
# then ten rounds that move each pick to the mean of the points nearest to
# it, kept on the nearest point.
proc nearest_index {picks x y} {
  set best 0
  set best_span {}
  set index 0
  foreach pick $picks {
    lassign $pick pick_x pick_y
    set span [expr {abs($x - $pick_x) + abs($y - $pick_y)}]
    if {$best_span eq {} || $span < $best_span} {
      set best $index
      set best_span $span
    }
    incr index
  }
  return $best
}

proc spread {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set picks [list [lindex $points [nearest_index $points {*}$mean]]]
  set spans [lmap point $points {expr {1e18}}]
  while {[llength $picks] < $count} {
    lassign [lindex $picks end] pick_x pick_y
    set far 0
    set index 0
    foreach point $points span $spans {
      lassign $point x y
      set span [expr {min($span, abs($x - $pick_x) + abs($y - $pick_y))}]
      lset spans $index $span
      if {$span > [lindex $spans $far]} {
        set far $index
      }
      incr index
    }
    lappend picks [lindex $points $far]
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set index [nearest_index $picks $x $y]
      lassign [lindex $sums $index] group_x group_y group_count
      lset sums $index [list [expr {$group_x + $x}] [expr {$group_y + $y}] [incr group_count]]
    }
    set moved {}
    foreach pick $picks sum $sums {
      lassign $sum group_x group_y group_count
      if {$group_count == 0} {
        lappend moved $pick
      } else {
        lappend moved [lindex $points [nearest_index $points [expr {$group_x / $group_count}] [expr {$group_y / $group_count}]]]
      }
    }
    set picks $moved
  }
  return $picks
}

proc spare_tie {name x y} {
  global block db spare_vt spare_insts
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L] connect $net
  $net setDoNotTouch 1
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  lappend spare_insts $tie
  return $net
}

proc spare_cell {name master_name x y tie_net} {
  global block db spare_vt spare_insts
  set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_$spare_vt] $name]
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie_net setDoNotTouch 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend spare_insts $inst
  return $inst
}

# GATE CLUSTERS
set row_points {}
set row_area 0.0
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {(([$box yMin] - [$core yMin]) / [$box dy]) % 8 != 0} continue
  set step [expr {8 * [$box dy]}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend row_points [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
# A layout may fix the count in its settings; otherwise the rows set it.
if {[info exists spare_cluster_count] && $spare_cluster_count ne {}} {
  set cluster_count $spare_cluster_count
} else {
  set cluster_count [expr {max(1, round($row_area / $spare_cluster_area))}]
}
set clusters [spread $row_points $cluster_count]
set index 0
foreach point $clusters {
  lassign $point x y
  set tie_net [spare_tie spare_cluster_${index}_tie $x $y]
  foreach {kind master_name} $spare_cluster_gates {
    spare_cell spare_cluster_${index}_$kind $master_name $x $y $tie_net
  }
  incr index
}

# FLOPS BY CLOCK TREE
# A free-running leaf passes no clock gate on its way up to the root. Its
# tree is the clock that reaches its flops in func. Each spare flop is put
# beside the flop nearest the centre of its leaf.
proc leaf_gated {net} {
  global clock_pass_pattern
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp $clock_pass_pattern [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set clock_in [$driver findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$driver findITerm A]
    }
    set net [$clock_in getNet]
  }
  error "spares: clock path of [$net getName] does not end"
}

set_mode func
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    dict lappend leaf_flops [$clock_net getName] $inst
  }
}
set tree_leaves [dict create]
dict for {leaf_name flops} $leaf_flops {
  if {[leaf_gated [$block findNet $leaf_name]]} continue
  set clocks [lsort -unique [lmap clock [get_property [get_pins [[lindex $flops 0] getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "spares: leaf $leaf_name carries clocks {$clocks} in func"
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [spare_xy $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict lappend tree_leaves $clocks [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $leaf_name]
}

set flop_counts [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $tree_leaves $clock]} {
    error "spares: $clock has no free-running leaf for a spare flop"
  }
  set leaves [dict get $tree_leaves $clock]
  set count [expr {max($spare_flops_minimum, int(ceil(double([llength $leaves]) / $spare_leaves_per_flop)))}]
  if {[info exists spare_flops_by_clock] && [dict exists $spare_flops_by_clock $clock]} {
    set count [expr {max($count, [dict get $spare_flops_by_clock $clock])}]
  }
  dict set flop_counts $clock $count
  # A tree with fewer leaves than flops gets a second flop at a leaf.
  set picks [spread $leaves [expr {min($count, [llength $leaves])}]]
  while {[llength $picks] < $count} {
    lappend picks [lindex $picks [expr {[llength $picks] % [llength $leaves]}]]
  }
  set index 0
  foreach leaf $picks {
    lassign $leaf centre_x centre_y leaf_name
    set beside [lindex [dict get $leaf_flops $leaf_name] 0]
    foreach flop [dict get $leaf_flops $leaf_name] {
      lassign [spare_xy $flop] x y
      lassign [spare_xy $beside] beside_x beside_y
      if {abs($x - $centre_x) + abs($y - $centre_y) < abs($beside_x - $centre_x) + abs($beside_y - $centre_y)} {
        set beside $flop
      }
    }
    lassign [spare_xy $beside] x y
    set name spare_${clock}_$index
    set tie_net [spare_tie ${name}_tie $x $y]
    spare_cell $name SDFHx1 $x $y $tie_net
    if {[llength [$tie_net getITerms]] != 5} {
      error "spares: $name has [expr {[llength [$tie_net getITerms]] - 1}] tied inputs, not 4"
    }
    dict set spare_leaf $name [list $clock $leaf_name]
    incr index
  }
}

# PLACEMENT
# The spares take free sites near their spots while every other cell stays,
# and stay locked, so that later legalization goes round them.
set is_spare [dict create]
foreach inst $spare_insts {
  dict set is_spare [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_spare [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spare_insts {
  $inst setPlacementStatus LOCKED
}

# REPORT
set spares_report [open $results_dir/reports/spares.rpt w]
puts $spares_report "spare gate clusters (cluster, tie cell x and y in um)"
for {set index 0} {$index < $cluster_count} {incr index} {
  lassign [spare_xy [$block findInst spare_cluster_${index}_tie]] x y
  puts $spares_report [format "  %3d %8.2f %8.2f" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $spares_report "\nspare flops by clock (clock, free-running leaves, flops)"
dict for {clock count} $flop_counts {
  puts $spares_report [format "  %-12s %4d %4d" $clock [llength [dict get $tree_leaves $clock]] $count]
}
puts $spares_report "\nspare flops (flop, clock, free-running leaf, um to its nearest flop)"
dict for {name item} $spare_leaf {
  lassign $item clock leaf_name
  set flop [$block findInst $name]
  set span {}
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set to_sink [spare_distance $flop [$iterm getInst]]
      if {$span eq {} || $to_sink < $span} {
        set span $to_sink
      }
    }
  }
  puts $spares_report [format "  %-24s %-12s %-40s %6.1f" $name $clock $leaf_name [expr {double($span) / $dbu}]]
}
close $spares_report
set flop_count [tcl::mathop::+ {*}[dict values $flop_counts]]
puts "spares: [expr {$cluster_count * [llength $spare_cluster_gates] / 2}] spare gates in $cluster_count clusters,\
  $flop_count spare flops ([join [lmap {clock count} $flop_counts {string cat "$clock $count"}] {, }]),\
  [expr {$cluster_count + $flop_count}] tie cells"
