# Lists every cell of a layout database with what scripts/cell_classes.py
# needs to sort the cells that layout added to the synthesized netlist:
#   cell: NAME MASTER
#   tree: PORT NAME          buffer or inverter on the tree of a test port
#   hold: NAME SCENE SLACK START START_DOMAIN END END_DOMAIN
#   spare: NAME              spare cell, or a tie cell that feeds spares alone
# A hold line gives the worst hold path through the buffer's input at FF in
# either mode; "none" stands where no timed path passes the buffer.
# CELL_CLASSES_DB names the database; CELL_CLASSES_SPEF an extraction of it,
# or is empty for placement estimates.
source [file dirname [file dirname [file normalize [info script]]]]/flow/corners.tcl

foreach name {CELL_CLASSES_DB CELL_CLASSES_SPEF} {
  if {![info exists ::env($name)]} {
    error "cell classes: $name is not set"
  }
}
load_stage $::env(CELL_CLASSES_DB) 1
if {$::env(CELL_CLASSES_SPEF) ne ""} {
  read_spef $::env(CELL_CLASSES_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
suppress_message STA 1556

foreach inst [$block getInsts] {
  puts "cell: [$inst getName] [[$inst getMaster] getName]"
}

# TEST PORT TREES
# Buffers and inverters reached from scan_en or test_mode through buffers
# and inverters alone.
foreach port {scan_en test_mode} {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [$inst getName] in $seen} continue
      lappend seen [$inst getName]
      puts "tree: $port [$inst getName]"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}

# SPARE CELLS
# A spare has every input on a tie cell's net and drives nothing.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set spares [dict create]
foreach inst [$block getInsts] {
  set inputs 0
  set spare 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net eq "NULL" || ![tied $net]} {
        set spare 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [loaded $net]} {
      set spare 0
    }
  }
  if {$spare && $inputs > 0} {
    dict set spares [$inst getName] 1
    puts "spare: [$inst getName]"
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  set spare_loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {[dict exists $spares [[$load getInst] getName]]} {
        incr spare_loads
      }
    }
  }
  if {$loads > 0 && $loads == $spare_loads} {
    puts "spare: [$inst getName]"
  }
}

# HOLD BUFFERS
# A register's domain is the clock that reaches its clock pin in func, since
# shift mode runs every tree from core_clk.
set domains [dict create]
proc domain {pin_name} {
  global domains block
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst_name [string range $pin_name 0 [string last / $pin_name]-1]
  if {[dict exists $domains $inst_name]} {
    return [dict get $domains $inst_name]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cell classes: no instance $inst_name"
  }
  if {[[$inst getMaster] isBlock]} {
    set found sram
  } else {
    set clock_pins [get_pins -of_objects [get_cells $inst_name] -filter "is_register_clock"]
    set found [lsort -unique [lmap clock [get_property [lindex $clock_pins 0] clocks] {get_name $clock}]]
    if {[llength $clock_pins] != 1 || [llength $found] != 1} {
      error "cell classes: $inst_name has clock pins {$clock_pins} and clocks {$found}"
    }
  }
  dict set domains $inst_name $found
  return $found
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set best {}
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -scenes $scene -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$best eq {} || $slack < [lindex $best 1]} {
        set best [list $scene $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  set_mode func
  if {$best eq {}} {
    puts "hold: $name none"
  } else {
    lassign $best scene slack start end
    puts [format "hold: %s %s %.1f %s %s %s %s" $name $scene $slack $start [domain $start] $end [domain $end]]
  }
}
puts "cell classes: done"
