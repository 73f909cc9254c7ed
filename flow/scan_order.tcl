# SCAN ORDER AFTER THE TREE
# The chains were stitched by location before the tree existed. A link into a
# flop that the tree clocks later than the flop before it needs hold buffers
# in shift mode. Inside each run of flops between a chain's ends and its
# lockup latches, neighbours swap places where the chain then runs from later
# to earlier arrivals at little cost in wire. Only SI pins are reconnected.

# Midpoint arrival in ps of a register clock pin in shift mode at FF.
proc shift_arrival {inst} {
  with_output_to_variable text { report_arrival -scene shift_fast -digits 2 [get_pins [$inst getName]/CLK] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan order: no arrival at [$inst getName]/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

# The driver of a net, as {instance pin}, or {} for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Walks a chain back from its scan output to its scan input. Repair may have
# put buffers and inverters on a link. Returns the elements from the input
# on, each as {instance inverters}, the inverters being those on the link
# into the element's successor.
proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set inverters 0
  for {set steps 0} {$net ne $in_net} {incr steps} {
    if {$steps > 200000} {
      error "scan order: chain $index does not end"
    }
    lassign [net_driver $net] inst pin
    if {$inst eq ""} {
      error "scan order: chain $index reaches [$net getName], which no cell drives"
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      set elements [linsert $elements 0 [list $inst $inverters]]
      set inverters 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      set elements [linsert $elements 0 [list $inst $inverters]]
      set inverters 0
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINVDC)x} $master -> kind]} {
      incr inverters [expr {$kind in {INV CKINVDC}}]
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan order: chain $index passes through [$inst getName] ($master)"
    }
  }
  return $elements
}

proc link_cost {from to} {
  global scan_order_wire_weight arrival location
  lassign [dict get $location $from] from_x from_y
  lassign [dict get $location $to] to_x to_y
  set wire [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
  set late [expr {max(0.0, [dict get $arrival $to] - [dict get $arrival $from])}]
  return [expr {$late + $scan_order_wire_weight * $wire}]
}

proc run_cost {run} {
  set cost 0.0
  for {set index 1} {$index < [llength $run]} {incr index} {
    set cost [expr {$cost + [link_cost [lindex $run $index-1] [lindex $run $index]]}]
  }
  return $cost
}

# Swaps of two neighbours inside a run, first and last kept, repeated while
# any swap lowers the cost.
proc order_run {run} {
  set changed 1
  set passes 0
  while {$changed && $passes < 20} {
    set changed 0
    incr passes
    for {set index 1} {$index + 2 < [llength $run]} {incr index} {
      set before [lrange $run $index-1 $index+2]
      lassign $before a b c d
      set after [list $a $c $b $d]
      if {[run_cost $after] < [run_cost $before] - 0.01} {
        set run [lreplace $run $index $index+1 $c $b]
        set changed 1
      }
    }
  }
  return $run
}

set block [ord::get_db_block]
set arrival [dict create]
set location [dict create]
set runs {}
# A run ends at a lockup latch and at a link through an odd number of
# inverters, since a direct link would change the data that the chain shifts.
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set run {}
  foreach element [trace_chain $index] {
    lassign $element inst inverters
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
      lappend runs $run
      set run {}
      continue
    }
    dict set arrival $name [shift_arrival $inst]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict set location $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    lappend run $name
    if {$inverters % 2} {
      lappend runs $run
      set run {}
    }
  }
  lappend runs $run
}
if {[llength $runs] == 0} {
  error "scan order: no chain found"
}

set before 0.0
set after 0.0
set moved 0
foreach run $runs {
  set before [expr {$before + [run_cost $run]}]
  set ordered [order_run $run]
  set after [expr {$after + [run_cost $ordered]}]
  set previous [dict create]
  for {set index 1} {$index < [llength $run]} {incr index} {
    dict set previous [lindex $run $index] [lindex $run $index-1]
  }
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set name [lindex $ordered $index]
    if {[dict get $previous $name] eq [lindex $ordered $index-1]} continue
    set inst [$block findInst $name]
    set net [[[$block findInst [lindex $ordered $index-1]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    incr moved
  }
}
puts [format "scan order: %d runs, %d SI pins moved, cost %.0f before and %.0f after" \
  [llength $runs] $moved $before $after]

# Buffers and inverters that served only a moved link drive nothing now.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "scan order: $removed buffers and inverters left without a load removed"
