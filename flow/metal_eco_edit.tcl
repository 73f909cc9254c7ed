source [file dirname [info script]]/common.tcl

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]
set work_dir $::env(METAL_ECO_WORK)

proc lookup {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  return $object
}

proc drivers {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# START CELLS
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Each line moves one pin of a start cell onto a start net or a new net.
set changed [dict create]
set losing [dict create]
set handle [open $::env(METAL_ECO_EDITS)]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    new {
      set name [lindex $words 1]
      if {[lookup Net $name] ne "NULL"} {
        error "metal eco: new net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    connect {
      lassign $words - inst_name pin_name net_name
      set inst [lookup Inst $inst_name]
      if {$inst eq "NULL"} {
        error "metal eco: no cell $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal eco: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin_name"
      }
      set net [lookup Net $net_name]
      if {$net eq "NULL"} {
        error "metal eco: no net $net_name for $inst_name/$pin_name"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal eco: $net_name is a supply net"
      }
      set old [$iterm getNet]
      if {$old eq $net} {
        error "metal eco: $inst_name/$pin_name is on $net_name already"
      }
      # Spares and tree nets are dont_touch, which is lifted for the one
      # connection and then set again.
      set held_inst [$inst isDoNotTouch]
      set held_net [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict set losing [$old getName] 1
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
      }
      $iterm connect $net
      $net setDoNotTouch $held_net
      $inst setDoNotTouch $held_inst
      dict set changed [$net getName] 1
    }
    {} {}
    default {
      error "metal eco: edit line '$line' not understood"
    }
  }
}

# CHECKS
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[drivers $net] > 1} {
    error "metal eco: $name has [drivers $net] drivers after the edits"
  }
  if {[$net getSWires] ne {}} {
    error "metal eco: $name has special wiring"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "metal eco: cell $name added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "metal eco: start cell $name changed master or place"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal eco: the edits removed cells"
}

# WIRES OF THE CHANGED NETS
# With METAL_ECO_KEEP_WIRES=1 a net that only gains pins keeps its wires, and
# only the branches to its new pins are routed. A net that loses a pin is
# routed whole, so that no dead stub is left on it.
set keep_wires [expr {[info exists ::env(METAL_ECO_KEEP_WIRES)] && $::env(METAL_ECO_KEEP_WIRES) eq "1"}]
set changed_names [lsort [dict keys $changed]]
set kept_names {}
foreach name $changed_names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  if {$keep_wires && ![dict exists $losing $name]} {
    lappend kept_names $name
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $changed_names] nets changed pins, [llength $kept_names] of them keep their wires"

write_def $work_dir/patched.def
set handle [open $work_dir/changed_nets.txt w]
puts $handle [join $changed_names "\n"]
close $handle
set handle [open $work_dir/kept_nets.txt w]
puts -nonewline $handle [join [concat $kept_names {{}}] "\n"]
close $handle
