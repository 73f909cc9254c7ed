source [file dirname [info script]]/common.tcl

load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE ROOTS
# A flop's tree is found by walking back from its clock pin through buffers,
# inverters and clock gates; the first other driver, or a port, is the root.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return [list none {}]
}

proc clock_root {net} {
  global clock_pass_pattern
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp $clock_pass_pattern [[$inst getMaster] getName]]} {
      return $net
    }
    set next {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($pin eq "CLK" || $pin eq "A")} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {}} {
      return $net
    }
    set net $next
  }
  error "clock path from [$net getName] does not end"
}

# Chains stay within one family of synchronous clocks, because a path
# between asynchronous clocks cannot be timed in functional mode.
proc root_family {net} {
  global scan_clock_families
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set pin [get_ports $driver]
  } elseif {$kind eq "inst"} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  } else {
    error "clock tree [$net getName] has no driver"
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  foreach family $scan_clock_families {
    set inside [expr {[llength $clocks] > 0}]
    foreach clock $clocks {
      if {$clock ni $family} {
        set inside 0
      }
    }
    if {$inside} {
      return [lindex $family 0]
    }
  }
  error "clock tree [$net getName] carries {$clocks}, which no scan family holds"
}

# SCAN ELEMENTS
set trees [dict create]
set tree_family [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    set root [clock_root $clock_net]
    set root_name [$root getName]
    if {![dict exists $tree_family $root_name]} {
      dict set tree_family $root_name [root_family $root]
    }
    lassign [$inst getLocation] x y
    dict lappend trees $root_name [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# CHAINS PER FAMILY
# Chains are shared out by flop count, largest remainder first, at least one each.
set flop_count 0
set family_count [dict create]
dict for {root members} $trees {
  set family [dict get $tree_family $root]
  puts [format "SCAN tree %-40s %-12s %6d flops" $root $family [llength $members]]
  dict incr family_count $family [llength $members]
  incr flop_count [llength $members]
}
set family_chains [dict create]
set shares {}
set given 0
dict for {family count} $family_count {
  set exact [expr {double($scan_chains) * $count / $flop_count}]
  set whole [expr {max(1, int($exact))}]
  dict set family_chains $family $whole
  incr given $whole
  lappend shares [list $family [expr {$exact - int($exact)}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $scan_chains} {
    break
  }
  dict incr family_chains [lindex $share 0]
  incr given
}
if {$given != $scan_chains} {
  error "$given chains shared out to [dict size $family_count] clock families, $scan_chains wanted"
}

# ORDER WITHIN A TREE
# Columns of equal count, each walked in bands of scan_band_height, so that
# cutting the walk into chain lengths gives compact chains.
proc snake {members columns} {
  global scan_band_height
  set by_x [lsort -real -index 1 $members]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set walk {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set keyed {}
    foreach member $part {
      set band [expr {int([lindex $member 2] / $scan_band_height)}]
      if {$column % 2} {
        set band [expr {-$band}]
      }
      set along [lindex $member 1]
      if {$band % 2} {
        set along [expr {-$along}]
      }
      lappend keyed [list $band $along $member]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
      lappend walk [lindex $item 2]
    }
  }
  return $walk
}

# CHAIN ASSIGNMENT
# Within a family each tree fills whole chains first; the remainders of its
# trees share the last chains, which cross trees through lockup latches.
set chains {}
set longest 0
dict for {family count} $family_count {
  set wanted [dict get $family_chains $family]
  set chain_length [expr {($count + $wanted - 1) / $wanted}]
  set roots {}
  dict for {root members} $trees {
    if {[dict get $tree_family $root] eq $family} {
      lappend roots [list $root [llength $members]]
    }
  }
  set leftovers {}
  set built 0
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $roots]] {
    set root [lindex $item 0]
    set members [dict get $trees $root]
    set full [expr {[llength $members] / $chain_length}]
    set walk [snake $members [expr {max(1, $full + ([llength $members] % $chain_length ? 1 : 0))}]]
    for {set index 0} {$index < $full} {incr index} {
      set part [lrange $walk [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
      lappend chains [lmap member $part {list [lindex $member 0] $root}]
      incr built
    }
    foreach member [lrange $walk [expr {$full * $chain_length}] end] {
      lappend leftovers [list [lindex $member 0] $root]
    }
  }
  for {set start 0} {$start < [llength $leftovers]} {incr start $chain_length} {
    lappend chains [lrange $leftovers $start [expr {$start + $chain_length - 1}]]
    incr built
  }
  if {$built != $wanted} {
    error "$built chains built for $count flops of family $family, $wanted wanted"
  }
  set longest [expr {max($longest, $chain_length)}]
}

# CHAIN SHAPE AND PORTS
# A chain of one tree runs up its left half and down its right half, so both
# ends sit low, and the chains take the south scan pin pairs in x order.
proc element_xy {element} {
  global dbu
  lassign [[lindex $element 0] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc u_shape {chain} {
  set keyed [lmap element $chain {concat [list $element] [element_xy $element]}]
  set by_x [lsort -real -index 1 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] {lindex $item 0}]
}

set shaped {}
foreach chain $chains {
  set roots [lsort -unique [lmap element $chain {lindex $element 1}]]
  if {[llength $roots] == 1} {
    set chain [u_shape $chain]
  }
  set middle [expr {([lindex [element_xy [lindex $chain 0]] 0] + [lindex [element_xy [lindex $chain end]] 0]) / 2}]
  lappend shaped [list $middle $chain]
}
set chains [lmap item [lsort -real -index 0 $shaped] {lindex $item 1}]

# SCAN ENABLE
set enable_net [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach element $chain {
    [[lindex $element 0] findITerm SE] connect $enable_net
  }
}

# STITCHING
set lockup_master_db [$db findMaster $lockup_master]
set lockups 0
set index 0
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  set previous_root {}
  set previous_clock {}
  foreach element $chain {
    lassign $element inst root
    if {$previous_root ne {} && $root ne $previous_root} {
      # Low-transparent latch on the launching clock holds the shifted bit
      # for half a cycle, so the skew between the two trees is covered.
      set latch [odb::dbInst_create $block $lockup_master_db "scan_lockup_${index}_$lockups"]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # The RTL ties scan_out low until insertion; the tie is taken off first.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_term connect $net
  puts [format "SCAN chain %2d %5d flops, first %s, last %s" $index [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}
puts "SCAN $flop_count flops in [llength $chains] chains of at most $longest, $lockups lockup latches"

global_connect

save_stage 5_scan_stitch
