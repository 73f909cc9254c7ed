source [file dirname [info script]]/corners.tcl

foreach name {PORT_REGISTERS_DB PORT_REGISTERS_OUT} {
  if {![info exists ::env($name)]} {
    error "port registers: $name is not set"
  }
}

# The registers are found on the netlist under each mode's case analysis,
# so the SDCs are read as before the tree and no arrival is computed.
load_stage $::env(PORT_REGISTERS_DB) 0
suppress_message STA 1556

# REGISTER CLOCK PINS
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
if {[dict size $clock_pin] == 0} {
  error "port registers: no register in $::env(PORT_REGISTERS_DB)"
}

# The clock ports drive whole trees and are no data port of any mode.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# PORT REGISTERS
# Each input's first registers are the ends of its fanout, and each output's
# last registers the clock pins at the start of its fanin. Ends that are no
# register (clock gate enables, ports, tie cells) are listed as others.
set out [open $::env(PORT_REGISTERS_OUT) w]
puts $out "# $::env(PORT_REGISTERS_DB)"
foreach mode {func shift} {
  set_mode $mode
  puts $out "mode $mode"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    puts $out "port $mode $name $direction"
    foreach pin $ends {
      if {$pin eq $port} {
        continue
      }
      set pin_name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        puts $out "other $mode $name $pin_name port"
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $clock_pin $cell_name]} {
        puts $out "register $mode $name [dict get $clock_pin $cell_name] [get_property $cell ref_name]"
      } else {
        puts $out "other $mode $name $pin_name [get_property $cell ref_name]"
      }
    }
  }
}
set_mode func
puts $out "done"
close $out
