source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/metal_eco_open.tcl

# The scratch session reads the patched DEF, not the database: the router
# has been reported to crash on nets made special in a session read from
# .odb (not tried here).
read_lefs
read_def $::env(METAL_ECO_PATCHED)
set block [ord::get_db_block]
set work_dir $::env(METAL_ECO_WORK)
set layers $::env(METAL_ECO_LAYERS)
set attempt [string map {- _} $layers]

set handle [open $work_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle
set kept {}
if {[file exists $work_dir/kept_nets.txt]} {
  set handle [open $work_dir/kept_nets.txt]
  set kept [regexp -all -inline {\S+} [read $handle]]
  close $handle
}

# HELD NETS
# The router moves the wires of other nets to make way, whatever their wire
# type or dont_touch. Every net that keeps its pins therefore becomes a
# special net whose shapes are special wires, which the router treats as
# obstructions. Nets of one pin are made special too, since global routing
# checks their pins against the layer range.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal eco: held net [$net getName] has no wires"
    }
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring"

# ROUTE OF THE CHANGED NETS
# Clock leaves take the same range as signals, so that a new sink on a leaf
# opens no layer that the rest of the change leaves alone.
set_routing_layers -signal $layers -clock $layers
global_route -verbose -congestion_report_file $work_dir/congestion_$attempt.rpt
if {$kept eq {}} {
  detailed_route -output_drc $work_dir/route_drc_$attempt.rpt -verbose 1
} else {
  # A kept net's wires reach M4 in places. The detailed route must see up to
  # their top layer, or it routes those nets anew and drops the old wires.
  # The changed nets go first and keep to their guides on the range.
  set tech [ord::get_db_tech]
  set top [lindex [split $layers -] end]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $kept {
    $shapes begin [[$block findNet $name] getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
        set top [$layer getName]
      }
    }
  }
  puts "metal eco: [llength $kept] nets keep their wires, detailed route up to $top"
  detailed_route_nets_first [dict keys $changed] -top_routing_layer $top \
      -output_drc $work_dir/route_drc_$attempt.rpt -verbose 1
}

set routed 0
foreach name [dict keys $changed] {
  set open [open_pins [$block findNet $name]]
  if {$open eq {}} {
    incr routed
  } else {
    puts "metal eco: $name leaves open: $open"
  }
}
set violations 0
if {[file exists $work_dir/route_drc_$attempt.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $work_dir/route_drc_$attempt.rpt]]]
}
set result "layers $layers routed $routed of [dict size $changed] violations $violations"
puts "metal eco: $result"
set handle [open $work_dir/route_$attempt.txt w]
puts $handle $result
close $handle
write_def $work_dir/routed_$attempt.def
