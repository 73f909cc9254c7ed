source [file dirname [info script]]/corners.tcl

load_stage $::env(ECO_START) 1
set reports_dir $results_dir/reports
file mkdir $reports_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The patch holds the gates, registers and pins to change, as a dict.
source $::env(ECO_PATCH)

# START STATE
# Every cell of the start keeps its place and master; fill goes now and
# comes back after routing.
remove_fillers
set start_status [dict create]
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Slack of every start load before the patch, from placement estimates, to
# weigh the new loads against below.
estimate_parasitics -placement
set start_slack [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        dict set start_slack [$iterm getName] [get_property $pin slack_max]
      }
    }
  }
}
global_route -start_incremental

# NETS OF THE PATCH
# A net of the new netlist maps to the start net at the same register pin,
# to the port's net past the buffers that carry it alone, or to a new net.
proc buffer_like {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Tree nets are held against repair; a new sink is joined with the hold
# lifted for that one connection.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Names read from a netlist keep their brackets escaped in the database, as
# in u_hostwr.issue\[52\]$_DFF_P_. Registers added by the patch are named the
# same way, so that the DEF, the netlist and the extraction agree.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "func eco: port $name has no net"
  }
  set net [$bterm getNet]
  while {[llength [sinks $net]] == 1 && [llength [$net getBTerms]] == 1} {
    set inst [[lindex [sinks $net] 0] getInst]
    if {![buffer_like $inst]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

set new_nets {}
set net_map [dict create]
proc mapped_net {bit} {
  global block patch net_map new_nets
  if {[dict exists $net_map $bit]} {
    return [dict get $net_map $bit]
  }
  set sources [dict get $patch sources]
  if {[dict exists $sources $bit]} {
    set source [dict get $sources $bit]
    switch [dict get $source kind] {
      inst {
        set inst [find_inst [dict get $source inst]]
        if {$inst eq "NULL"} {
          error "func eco: start cell [dict get $source inst] not found"
        }
        set iterm [$inst findITerm [dict get $source pin]]
        if {$iterm eq "NULL"} {
          error "func eco: [dict get $source inst] has no pin [dict get $source pin]"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "eco_[llength $new_nets]_[dict get $source pin]"]
          lappend new_nets $net
          $iterm connect $net
        }
      }
      port {
        set net [port_net [dict get $source name]]
      }
      const {
        # A tie cell for each load is placed beside it, below.
        return [list const [dict get $source value]]
      }
      new {
        set net [odb::dbNet_create $block "eco_net_[llength $new_nets]"]
        lappend new_nets $net
      }
    }
  } else {
    set net [odb::dbNet_create $block "eco_net_[llength $new_nets]"]
    lappend new_nets $net
  }
  dict set net_map $bit $net
  return $net
}

set new_insts {}
set ties {}
proc connect_pin {inst pin bit} {
  global block db new_insts ties
  set net [mapped_net $bit]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "func eco: [$inst getName] has no pin $pin"
  }
  if {[lindex $net 0] eq "const"} {
    set high [lindex $net 1]
    set master [$db findMaster [expr {$high ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master "eco_tie_[llength $ties]"]
    set net [odb::dbNet_create $block "eco_tie_[llength $ties]_net"]
    [$tie findITerm [expr {$high ? "H" : "L"}]] connect $net
    lappend ties $tie
    lappend new_insts $tie
  }
  join_net $iterm $net
}

# GATES OF THE CHANGED CONES
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    error "func eco: no master [dict get $gate master]"
  }
  set inst [odb::dbInst_create $block $master "eco_[string trim [dict get $gate name] _]"]
  lappend new_insts $inst
  dict for {pin bit} [dict get $gate pins] {
    connect_pin $inst $pin $bit
  }
}

# ADDED REGISTERS
# Each becomes the scan twin of its synthesized flop, as in the scan swap.
# The clock, scan enable and chain are joined once it has a place.
set added_registers {}
foreach register [dict get $patch registers_added] {
  set name [dict get $register name]
  set master_name [dict get $register master]
  set skip 0
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern [string map {. /} $name]]} {
      set skip 1
    }
  }
  if {!$skip && [regexp $scan_flop_pattern $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  } elseif {!$skip} {
    error "func eco: added register $name ($master_name) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  lappend new_insts $inst
  lappend added_registers [list $inst $register]
  dict for {pin bit} [dict get $register pins] {
    if {$pin ne [dict get $register clock_pin]} {
      connect_pin $inst $pin $bit
    }
  }
}

# CHANGED PINS
set touched_nets {}
foreach item [dict get $patch changed] {
  set name [dict get $item inst]
  if {$name eq "port"} {
    error "func eco: output port [dict get $item pin] changes, which the patch does not take"
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "func eco: start cell $name not found"
  }
  set iterm [$inst findITerm [dict get $item pin]]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  connect_pin $inst [dict get $item pin] [dict get $item net]
  lappend touched_nets [[$iterm getNet] getName]
}

# REMOVED REGISTERS
# A removed scan flop leaves its chain: its successor takes its scan input.
set removed [dict create]
foreach name [dict get $patch registers_removed] {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "func eco: removed register $name not in the start"
  }
  set scan_in [$inst findITerm SI]
  set scan_in_net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [sinks [$output getNet]] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$scan_in_net eq "NULL"} {
          error "func eco: removed register $name drives a scan input but has none"
        }
        $iterm disconnect
        join_net $iterm $scan_in_net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [signal_pin $iterm]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  dict set removed [$inst getName] [dict get $start_master [$inst getName]]
  odb::dbInst_destroy $inst
}

# GATES LEFT WITHOUT A LOAD
# Cells of the start whose every output drives nothing go, and with them the
# cells that fed only them.
proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [sinks $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set work {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend work $net
  }
}
while {[llength $work] > 0} {
  set next {}
  foreach net $work {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $removed $name] || ![dict exists $start_master $name]} continue
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || ![dead $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input getNet] ne "NULL" && [$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
      dict set removed $name [dict get $start_master $name]
      odb::dbInst_destroy $inst
    }
  }
  set work [lsort -unique $next]
}
set empty_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "func eco: [llength $new_insts] cells added, [dict size $removed] removed, $empty_nets nets left empty"

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the pins that it connects, start pins
# fixed and new ones moving, so a cone settles between its registers. The
# clock and scan enable nets are left out, since they span the block.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set position [dict create]
set moving {}
# A new cell that drives a changed start register input stands beside that
# register. The start path ends there, so the cell adds its own delay and
# no wire to it.
set anchored [dict create]
foreach item [dict get $patch changed] {
  set register [find_inst [dict get $item inst]]
  set net [[$register findITerm [dict get $item pin]] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $is_new [$driver getName]]} {
      dict set anchored [$driver getName] [inst_xy $register]
    }
  }
}
foreach inst $new_insts {
  if {[dict exists $anchored [$inst getName]]} {
    dict set position [$inst getName] [dict get $anchored [$inst getName]]
  } else {
    dict set position [$inst getName] $centre
    lappend moving $inst
  }
}
puts "func eco: [dict size $anchored] new cells stand beside the register inputs that they drive"

proc settle {moving rounds} {
  global position is_new
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $moving {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![signal_pin $iterm] || [[$iterm getMTerm] getName] in {CLK SE}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[dict exists $is_new [$peer getName]]} {
            lassign [dict get $position [$peer getName]] x y
          } else {
            lassign [inst_xy $peer] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
}
settle $moving 20

# CLOCK LEAVES
# An added register hangs on the leaf net of a start register that shares
# its clock in the new netlist, and sits beside it, so that the leaf gains a
# pin and no long branch. Each sink already added counts as leaf_sink_cost
# um more distance, and a leaf takes one added sink for every
# leaf_sinks_per_added start sinks, at least one.
set leaf_sink_cost 4.0
set leaf_sinks_per_added 8
set register_names [lmap item $added_registers {[lindex $item 0] getName}]
set leaf_added [dict create]
set leaf_sibling [dict create]
foreach item $added_registers {
  lassign $item inst register
  lassign [dict get $position [$inst getName]] x y
  set leaf_distance [dict create]
  set leaf_register [dict create]
  foreach sibling_name [dict get $register clock_siblings] {
    set sibling [find_inst $sibling_name]
    if {$sibling eq "NULL"} continue
    # Divider and synchronizer flops sit off the ordinary leaves.
    if {[$inst findITerm SE] ne "NULL" && ![string match SDFH* [[$sibling getMaster] getName]]} continue
    set leaf_name [[[$sibling findITerm [dict get $register clock_pin]] getNet] getName]
    lassign [inst_xy $sibling] sibling_x sibling_y
    set span [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
    if {![dict exists $leaf_distance $leaf_name] || $span < [dict get $leaf_distance $leaf_name]} {
      dict set leaf_distance $leaf_name $span
      dict set leaf_register $leaf_name $sibling
    }
  }
  set best {}
  set best_cost {}
  dict for {leaf_name span} $leaf_distance {
    set taken [expr {[dict exists $leaf_added $leaf_name] ? [dict get $leaf_added $leaf_name] : 0}]
    set sinks [expr {[llength [[$block findNet $leaf_name] getITerms]] - 1}]
    if {$taken >= max(1, $sinks / $leaf_sinks_per_added)} continue
    set cost [expr {$span + $taken * $leaf_sink_cost * $dbu}]
    if {$best eq {} || $cost < $best_cost} {
      set best [dict get $leaf_register $leaf_name]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "func eco: no start register to take the clock of [$inst getName] from"
  }
  dict incr leaf_added [[[$best findITerm [dict get $register clock_pin]] getNet] getName]
  dict set leaf_sibling [$inst getName] $best
  dict set position [$inst getName] [inst_xy $best]
}

# The cones settle again between their registers' new places.
set gates_moving [lmap inst $moving {expr {[$inst getName] in $register_names ? [continue] : $inst}}]
settle $gates_moving 20
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Repair may slide a start cell by a site, dont_touch or not. Such a cell
# goes back to its start place, and the placer then clears new cells off it.
proc lock_start {} {
  global block is_new start_place
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
      lassign [dict get $start_place $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  if {$restored > 0} {
    puts "func eco: $restored start cells put back in their start places"
  }
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start {} {
  global block start_status start_place
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} continue
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
    if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "func eco: the placer moved [llength $moved] start cells, first [lindex $moved 0]"
  }
}

lock_start
detailed_placement
unlock_start

# ISOLATION BUFFERS
# A start net takes the new loads on its own wire unless its start loads
# lose more than isolation_margin ps of slack to them. Such a net feeds the
# new cells through a buffer of its own beside its driver, so that its start
# paths see one pin more rather than the wires to the new cones, and repair
# can size and buffer the new side, which the held start net cannot be.
# Both slacks come from placement estimates. A net driven by an input port
# is always buffered, at the pin.
set isolation_margin 2.0
estimate_parasitics -placement
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolated {}
set fed_nets 0
set report [open $reports_dir/13_isolation.rpt w]
puts $report [format "%-50s %6s %10s %10s %s" "start net" "loads" "before" "after" "buffer"]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] ni {SIGNAL}} continue
  set new_sinks {}
  set driver {}
  set loss 0.0
  set worst_before {}
  set worst_after {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [dict exists $is_new [[$iterm getInst] getName]]} {
      lappend new_sinks $iterm
    }
  }
  if {[llength $new_sinks] == 0} continue
  incr fed_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $start_slack [$iterm getName]]} continue
    set before [dict get $start_slack [$iterm getName]]
    set after [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$worst_after eq {} || $after < $worst_after} {
      set worst_before $before
      set worst_after $after
    }
    if {$before - $after > $loss} {
      set loss [expr {$before - $after}]
    }
  }
  # An input port that only new cells read has no port buffer in the start.
  set buffered [expr {$loss > $isolation_margin || $driver eq {}}]
  puts $report [format "%-50s %6d %10s %10s %s" [$net getName] [llength $new_sinks] \
      [expr {$worst_before eq {} ? "-" : [format %.1f $worst_before]}] \
      [expr {$worst_after eq {} ? "-" : [format %.1f $worst_after]}] [expr {$buffered ? "yes" : "no"}]]
  if {!$buffered} continue
  set buffer [odb::dbInst_create $block $isolation_master "eco_isolation_[llength $isolated]"]
  set output [odb::dbNet_create $block "eco_isolation_[llength $isolated]_net"]
  foreach iterm $new_sinks {
    $iterm disconnect
    $iterm connect $output
  }
  join_net [$buffer findITerm A] $net
  [$buffer findITerm Y] connect $output
  if {$driver ne {}} {
    $buffer setLocation {*}[inst_xy $driver]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  lappend isolated $buffer
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  lappend touched_nets [$net getName]
}
close $report
puts "func eco: $fed_nets start nets feed new cells, [llength $isolated] of them through isolation buffers"
if {[llength $isolated] > 0} {
  lock_start
  detailed_placement
  unlock_start
}

# CLOCK AND SCAN ENABLE
# The register joins its sibling's leaf and takes its scan enable.
proc distance {a b} {
  lassign [inst_xy $a] ax ay
  lassign [inst_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clock_joins {}
foreach item $added_registers {
  lassign $item inst register
  set best [dict get $leaf_sibling [$inst getName]]
  set leaf [[$best findITerm [dict get $register clock_pin]] getNet]
  join_net [$inst findITerm [dict get $register clock_pin]] $leaf
  lappend touched_nets [$leaf getName]
  lappend clock_joins "[$inst getName] [$leaf getName] [$best getName] [format %.1f [expr {double([distance $inst $best]) / $dbu}]]"
  if {[$inst findITerm SE] ne "NULL"} {
    set enable [$best findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      error "func eco: [$best getName] has no scan enable for [$inst getName]"
    }
    join_net [$inst findITerm SE] [$enable getNet]
    lappend touched_nets [[$enable getNet] getName]
  }
}

# SCAN CHAINS
# A chain is read from its scan input port, each scan input traced back
# through buffers to the flop or lockup that drives it.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $net]
        }
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      error "func eco: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return [list tie [$inst getName] $net]
    }
    if {![regexp {^(BUFx|HB[0-9]|INVx|CKINV)} [[$inst getMaster] getName]]} {
      return [list inst [$inst getName] $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "func eco: scan path to [[$iterm getInst] getName] does not end"
}

# A scan flop whose scan input is tied is a spare and in no chain.
proc scan_chains {} {
  global block scan_chains scan_spares
  set next [dict create]
  set scan_spares 0
  foreach inst [$block getInsts] {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pin eq "D" || [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_source $iterm] kind from
      if {$kind eq "tie"} {
        incr scan_spares
        continue
      }
      dict set next $kind:$from [$inst getName]
    }
  }
  set chains {}
  set chained 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set chain {}
    set key "port:scan_in\[$index\]"
    while {[dict exists $next $key]} {
      set name [dict get $next $key]
      lappend chain $name
      set key inst:$name
    }
    lappend chains $chain
    incr chained [llength $chain]
  }
  # Every scan flop and lockup but the spares must sit in a chain, or the
  # trace went wrong.
  if {$chained != [dict size $next]} {
    error "func eco: $chained of [dict size $next] scan elements traced into chains"
  }
  return $chains
}

set tree_roots [dict create]
proc clock_tree_root {inst} {
  global clock_pass_pattern tree_roots
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {[dict exists $tree_roots $leaf]} {
    return [dict get $tree_roots $leaf]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![regexp $clock_pass_pattern [[[$driver getInst] getMaster] getName]]} {
      dict set tree_roots $leaf [$net getName]
      return [$net getName]
    }
    set clock_in [[$driver getInst] findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [[$driver getInst] findITerm A]
    }
    set net [$clock_in getNet]
  }
  error "func eco: clock path of [$inst getName] does not end"
}

# Each added flop goes after the nearest flop of its own tree, so that no
# lockup is needed, in a chain no more than chain_length_slack longer than
# the shortest chain that holds such a flop. The chains stay balanced and
# the new scan links short.
set chain_length_slack 8
set chains [scan_chains]
puts "func eco: [llength $chains] chains, [lmap chain $chains {llength $chain}] elements"
set scan_joins {}
foreach item $added_registers {
  lassign $item inst register
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_tree_root $inst]
  set members {}
  set shortest {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position 0
    set found 0
    foreach name [lindex $chains $index] {
      set member [$block findInst $name]
      if {[string match SDFH* [[$member getMaster] getName]] && [clock_tree_root $member] eq $root} {
        lappend members [list $index $position $member]
        set found 1
      }
      incr position
    }
    if {$found && ($shortest eq {} || [llength [lindex $chains $index]] < $shortest)} {
      set shortest [llength [lindex $chains $index]]
    }
  }
  if {$shortest eq {}} {
    error "func eco: no chain holds a flop of the tree $root of [$inst getName]"
  }
  set best_chain -1
  set best {}
  set best_distance {}
  foreach entry $members {
    lassign $entry index position member
    if {[llength [lindex $chains $index]] > $shortest + $chain_length_slack} continue
    set span [distance $inst $member]
    if {$best eq {} || $span < $best_distance} {
      set best_chain $index
      set best $position
      set best_distance $span
    }
  }
  set chain [lindex $chains $best_chain]
  # The scan output port keeps its net, so a flop that would follow the
  # chain's last goes in ahead of it.
  if {$best == [llength $chain] - 1 && $best > 0} {
    incr best -1
  }
  set before [$block findInst [lindex $chain $best]]
  set after_name [lindex $chain [expr {$best + 1}]]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  if {$after_name eq {}} {
    # The last flop of the chain drives the scan output port.
    set out_term [$block findBTerm "scan_out\[$best_chain\]"]
    set link [$out_term getNet]
    join_net [$inst findITerm SI] $link
    $out_term disconnect
    $out_term connect [$output getNet]
    set port_name [$link getName]
    $link rename "[$before getName]_scan_q"
    [$output getNet] rename $port_name
  } else {
    set after [$block findInst $after_name]
    set pin [expr {[string match scan_lockup_* $after_name] ? "D" : "SI"}]
    set link [[$after findITerm $pin] getNet]
    join_net [$inst findITerm SI] $link
    [$after findITerm $pin] disconnect
    join_net [$after findITerm $pin] [$output getNet]
  }
  lappend touched_nets [$link getName] [[$output getNet] getName]
  lset chains $best_chain [linsert $chain [expr {$best + 1}] [$inst getName]]
  lappend scan_joins "[$inst getName] chain $best_chain after [$before getName]"
}
puts "func eco: chains now [lmap chain $chains {llength $chain}] elements"

set report [open $reports_dir/13_joins.rpt w]
puts $report "clock leaf joins (register, leaf net, nearest start register, um)"
foreach line $clock_joins {
  puts $report "  $line"
}
puts $report "\nscan joins"
foreach line $scan_joins {
  puts $report "  $line"
}
close $report

# SPARE CELLS
# Spare gates stand in clusters spread over the rows, and spare scan flops
# beside the free-running leaves of each clock tree, so that a later fix can
# be made in metal alone. Every input, a flop's clock included, is tied low
# by the tie cell of its cluster or flop, and the outputs stay open. The
# spares join no scan chain, and dont_touch keeps repair off them.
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
set spare_insts {}
set spare_leaf [dict create]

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
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      join_net $iterm $tie_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend spare_insts $inst
  return $inst
}

# Gate clusters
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
set cluster_count [expr {max(1, round($row_area / $spare_cluster_area))}]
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

# Flops by clock tree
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
  error "func eco: clock path of [$net getName] does not end"
}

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
    error "func eco: leaf $leaf_name carries clocks {$clocks} in func"
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [inst_xy $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict lappend tree_leaves $clocks [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $leaf_name]
}

set flop_counts [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $tree_leaves $clock]} {
    error "func eco: $clock has no free-running leaf for a spare flop"
  }
  set leaves [dict get $tree_leaves $clock]
  set count [expr {max($spare_flops_minimum, int(ceil(double([llength $leaves]) / $spare_leaves_per_flop)))}]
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
      lassign [inst_xy $flop] x y
      lassign [inst_xy $beside] beside_x beside_y
      if {abs($x - $centre_x) + abs($y - $centre_y) < abs($beside_x - $centre_x) + abs($beside_y - $centre_y)} {
        set beside $flop
      }
    }
    lassign [inst_xy $beside] x y
    set name spare_${clock}_$index
    set tie_net [spare_tie ${name}_tie $x $y]
    spare_cell $name SDFHx1 $x $y $tie_net
    if {[llength [$tie_net getITerms]] != 5} {
      error "func eco: $name has [expr {[llength [$tie_net getITerms]] - 1}] tied inputs, not 4"
    }
    dict set spare_leaf $name [list $clock $leaf_name]
    incr index
  }
}

# Every other cell is locked while the placer puts the spares on free sites,
# so no cell of the start or of the patch moves. The spares stay locked, and
# later legalization goes round them.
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

# The trace must find the joined chains unchanged, with every spare flop
# outside them.
set flop_count [tcl::mathop::+ {*}[dict values $flop_counts]]
if {[scan_chains] ne $chains || $scan_spares != $flop_count} {
  error "func eco: the scan trace lost the chains or took $scan_spares spare flops for $flop_count"
}

set report [open $reports_dir/13_spares.rpt w]
puts $report "spare gate clusters (cluster, tie cell x and y in um)"
for {set index 0} {$index < $cluster_count} {incr index} {
  lassign [inst_xy [$block findInst spare_cluster_${index}_tie]] x y
  puts $report [format "  %3d %8.2f %8.2f" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "\nspare flops by clock (clock, free-running leaves, flops)"
dict for {clock count} $flop_counts {
  puts $report [format "  %-12s %4d %4d" $clock [llength [dict get $tree_leaves $clock]] $count]
}
puts $report "\nspare flops (flop, clock, free-running leaf, um to its nearest flop)"
dict for {name item} $spare_leaf {
  lassign $item clock leaf_name
  set flop [$block findInst $name]
  set span {}
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isInputSignal]} {
      set to_sink [distance $flop [$iterm getInst]]
      if {$span eq {} || $to_sink < $span} {
        set span $to_sink
      }
    }
  }
  puts $report [format "  %-24s %-12s %-40s %6.1f" $name $clock $leaf_name [expr {double($span) / $dbu}]]
}
close $report
puts "func eco: [expr {$cluster_count * [llength $spare_cluster_gates] / 2}] spare gates in $cluster_count clusters,\
  $flop_count spare flops ([join [lmap {clock count} $flop_counts {string cat "$clock $count"}] {, }]),\
  [expr {$cluster_count + $flop_count}] tie cells"

# ROUTES OF THE CHANGED NETS
proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [signal_pin $iterm]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc nets_named {names} {
  global block
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set rerouted [destroy_wires [concat [nets_named $touched_nets] [nets_of $new_insts]]]
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/13_congestion.rpt
estimate_parasitics -global_routing
report_stage 13_before_repair

# REPAIR OF THE NEW LOGIC
# Start cells and nets are held, so that sizes and buffers go only to new
# cells and the nets that they drive.
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_setup_and_hold $hold_margin
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    dict set is_new $name 1
    if {![dict exists $before_repair $name]} {
      lappend new_insts $inst
    }
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "func eco: repair added or resized [llength $repaired] cells"
lock_start
detailed_placement
unlock_start
incr rerouted [destroy_wires [nets_of $repaired]]
global_route -end_incremental -allow_congestion
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/13_route_drc.rpt -verbose 1

# HOLD ON THE ROUTED WIRES
# Routing moves hold a few ps from the global-route estimate. New ends that
# fall under the margin get buffers on new nets, with the start held as in
# the repair above, and only the nets of those buffers are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/13_routed.spef
read_spef $results_dir/13_routed.spef
proc hold_misses {} {
  global hold_margin
  set ends {}
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $path endpoint]] $scene [get_property $path slack]]
    }
  }
  set_mode func
  return $ends
}
set hold_before [hold_misses]
set report [open $reports_dir/13_hold_routed.rpt w]
foreach end $hold_before {
  puts $report [format "%-60s %-10s %6.1f ps" {*}$end]
}
close $report
puts "func eco: [llength $hold_before] hold ends under the margin of $hold_margin ps after routing"
if {[llength $hold_before] > 0} {
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  set before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_hold $hold_margin
  set hold_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_hold $name] || [dict get $before_hold $name] ne [[$inst getMaster] getName]} {
      lappend hold_cells $inst
      dict set is_new $name 1
    }
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts "func eco: hold repair on the routed wires added or resized [llength $hold_cells] cells"
  lock_start
  detailed_placement
  unlock_start
  incr rerouted [destroy_wires [nets_of $hold_cells]]
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports_dir/13_route_drc.rpt -verbose 1
}

# FILL
set fill_cells {}
foreach vt {R L SL} {
  foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${width}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGES AGAINST THE START
set added 0
set resized 0
set moved 0
set report [open $reports_dir/13_changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *FILLER* $master] || [string match *DECAP* $master]} continue
  if {![dict exists $start_master $name]} {
    puts $report "added   $name $master"
    incr added
  } elseif {[dict get $start_master $name] ne $master} {
    puts $report "resized $name [dict get $start_master $name] -> $master"
    incr resized
  }
}
foreach name [lsort [dict keys $removed]] {
  puts $report "removed $name [dict get $removed $name]"
}
close $report
puts "func eco: $added cells added, [dict size $removed] removed, $resized resized, $rerouted routed nets opened"

# ROUTING CHECK
drt::check_drc -output_file $reports_dir/13_drc.rpt

save_stage 13_func_eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/13_func_eco.spef
read_spef $results_dir/13_func_eco.spef
report_stage 13
