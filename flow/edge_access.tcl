# PIN ACCESS AT THE EDGES
# Routes a copy of the global route for the detailed router's first
# iteration alone, and counts its violations in a strip along each die edge,
# where the pins are, by type. Nothing is saved.
source [file dirname [info script]]/corners.tcl

load_stage $::env(EDGE_DB) 1
read_guides $::env(EDGE_GUIDES)
set report $::env(EDGE_REPORT)
set strip [expr {[info exists ::env(EDGE_STRIP)] ? $::env(EDGE_STRIP) : 5.0}]
file delete $report.drc
detailed_route -output_drc $report.drc -droute_end_iter 1 -verbose 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set counts [dict create]
set total 0
set type ""
set handle [open $report.drc]
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> found]} {
    set type [string trim $found]
  } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {$type eq ""} { error "edge access: a box without a violation type in $report.drc" }
    incr total
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set edge core
    if {$x < $strip} { set edge west } elseif {$x > $width - $strip} { set edge east } \
      elseif {$y < $strip} { set edge south } elseif {$y > $height - $strip} { set edge north }
    dict incr counts "$edge\t$type on $layer"
    set type ""
  } elseif {![regexp {^\s*srcs:} $line] && [string trim $line] ne ""} {
    error "edge access: cannot read '$line' in $report.drc"
  }
}
close $handle
set out [open $report w]
puts $out "first iteration of the detailed route: $total violations, by place ($strip um strips along the die edges) and type"
foreach key [lsort [dict keys $counts]] {
  puts $out [format "%-6s %-40s %6d" {*}[split $key "\t"] [dict get $counts $key]]
}
foreach edge {west east north south core} {
  set sum 0
  dict for {key value} $counts { if {[lindex [split $key "\t"] 0] eq $edge} { incr sum $value } }
  puts $out [format "%-6s %-40s %6d" $edge all $sum]
}
close $out
puts "edge access: $total violations in the first iteration, see $report"
