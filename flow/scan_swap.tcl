source [file dirname [info script]]/common.tcl

load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS TO SWAP
# A scan flop has two more pins than its plain twin, so swapMaster refuses it:
# each flop is rebuilt under its own name with the same nets.
set swapped 0
set skipped {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ {} . /} [$inst getName]]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master_name]} {
    continue
  }
  set skip 0
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend skipped $name
    continue
  }
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    lappend unscannable "$name ($master_name)"
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set old_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placement [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $old_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$placement ne "NONE"} {
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $placement
  }
  incr swapped
}

puts "SCAN swapped $swapped flops, skipped [llength $skipped]"
foreach name [lsort $skipped] {
  puts "SCAN skipped $name"
}
if {[llength $unscannable] > 0} {
  foreach name $unscannable {
    puts "SCAN no scan twin: $name"
  }
  error "[llength $unscannable] flops have no scan equivalent"
}

# SUPPLIES OF THE NEW FLOPS
global_connect
check_supplies

save_stage 3_scan_swap
