read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)

# ABSTRACT
# Every layer in use is blocked over the whole die. The blockage on M9 is
# taken out again, since it would cover the supply pins there, and so are
# those on the threshold implants, which the top does not route.
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set blocked {}
set skip 0
foreach line $lines {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && [info exists in_obs]} {
    set skip [expr {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}}]
    if {!$skip} {
      lappend blocked $layer
    }
  }
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {[regexp {^  END} $line]} {
    unset -nocomplain in_obs
    set skip 0
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  error "handoff: the abstract blocks $blocked, not M1 to M8"
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

# NETLISTS
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v
