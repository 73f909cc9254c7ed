source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/metal_eco_open.tcl

read_lefs
read_def $::env(METAL_ECO_SPLICED)
set block [ord::get_db_block]
set work_dir $::env(METAL_ECO_WORK)

set handle [open $work_dir/changed_nets.txt]
set changed [regexp -all -inline {\S+} [read $handle]]
close $handle

# CHECKS ON THE SPLICED LAYOUT
# The scratch session held other nets as special wiring, so its own count
# does not show the rules between a branch and the wires it joins. The rules
# are checked again over the changed nets' pins and a 2 um margin.
set open_nets 0
set corners {}
foreach name $changed {
  set net [$block findNet $name]
  set open [open_pins $net]
  if {$open ne {}} {
    puts "metal eco: $name leaves open: $open"
    incr open_nets
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {int(2 * $unit)}]
set x1 [expr {[tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 0}]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 1}]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 2}]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 3}]] + $margin}]
drt::check_drc -output_file $work_dir/final_drc.rpt -box [list $x1 $y1 $x2 $y2]
set violations 0
if {[file exists $work_dir/final_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $work_dir/final_drc.rpt]]]
}
set result "changed nets [llength $changed] open $open_nets violations $violations\
    in ([expr {$x1 / $unit}] [expr {$y1 / $unit}]) ([expr {$x2 / $unit}] [expr {$y2 / $unit}]) um"
puts "metal eco: $result"
set handle [open $work_dir/final_check.txt w]
puts $handle $result
close $handle
if {$open_nets || $violations} {
  error "metal eco: the spliced layout has $open_nets open nets and $violations violations"
}

save_stage 14_metal_eco
