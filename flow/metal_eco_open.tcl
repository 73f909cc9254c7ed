# OPEN NETS
# A net counts as routed when its wire shapes and pins form one connected
# piece: shapes on one layer join where they overlap or abut, a via joins its
# own layers, and a pin joins the shapes on its layer that touch its box. The
# router's wire alone says nothing about branches that stop short.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set group 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr group
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list $group [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend boxes [list $group [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc touching {first second} {
  lassign $first - layer x1 y1 x2 y2
  lassign $second - other u1 v1 u2 v2
  expr {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

proc find_root {parents item} {
  upvar $parents parent
  while {$parent($item) ne $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

# Returns the pins of the net that are not joined to its first pin.
proc open_pins {net} {
  set items {}
  foreach box [wire_boxes $net] {
    lappend items $box
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      set layer [[$box getTechLayer] getName]
      break
    }
    set bbox [$iterm getBBox]
    lappend pins $name
    lappend items [list pin:$name $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins port:[$bterm getName]
        lappend items [list pin:port:[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pins] < 2} {
    return {}
  }

  # Union of the items, by shape group and by touch
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
    set group([lindex $items $index 0]) $index
  }
  for {set index 0} {$index < $count} {incr index} {
    set item [lindex $items $index]
    set root [find_root parent $index]
    set other [find_root parent $group([lindex $item 0])]
    set parent($other) $root
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      if {[touching $item [lindex $items $next]]} {
        set parent([find_root parent $next]) [find_root parent $index]
      }
    }
  }

  set first [find_root parent $group(pin:[lindex $pins 0])]
  set open {}
  foreach name $pins {
    if {[find_root parent $group(pin:$name)] ne $first} {
      lappend open $name
    }
  }
  return $open
}
