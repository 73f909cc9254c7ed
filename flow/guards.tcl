# CONSTRAINT NAMES
# The object queries are wrapped while an SDC is read, so that a name that
# matches nothing stops the stage instead of leaving a constraint on no
# object. Each name pattern of a query must match on its own, because a list
# with one typo in it still returns the others. Only queries written in the
# file itself are held to this, and -quiet lets one through.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_checked_sdc {file} {
  global sdc_queries
  foreach query $sdc_queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} "checked_query $query \$args"
  }
  set ::checked_sdc $file
  try {
    read_sdc $file
  } finally {
    foreach query $sdc_queries {
      rename ::$query {}
      rename ::unchecked_$query ::$query
    }
  }
}

proc checked_query {query words} {
  set result [::unchecked_$query {*}$words]
  if {[info level] != 2 || "-quiet" in $words} {
    return $result
  }

  set flags {}
  set patterns {}
  set filter {}
  set objects 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -filter {
        set filter [lindex $words [incr index]]
      }
      -hsc {
        lappend flags $word [lindex $words [incr index]]
      }
      -of_objects {
        incr index
        set objects 1
      }
      default {
        if {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }

  foreach pattern $patterns {
    if {[llength [::unchecked_$query -quiet {*}$flags $pattern]] == 0} {
      error "sdc check: $query $pattern matches nothing in $::checked_sdc"
    }
  }
  if {[llength $result] == 0} {
    if {$objects} {
      error "sdc check: $query -of_objects finds nothing in $::checked_sdc"
    }
    error "sdc check: $query -filter {$filter} $patterns keeps nothing in $::checked_sdc"
  }
  return $result
}

# UNCONSTRAINED ENDPOINTS
# Scan inputs that no net reaches yet are left to the stitch stage, which
# drives them from the scan ports or holds them under case analysis.
proc check_endpoints {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set block [ord::get_db_block]
  set count 0
  set listed {}
  set reading 0
  foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> count]} {
      set reading 1
    } elseif {$reading && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
    } elseif {[string trim $line] ne {}} {
      error "endpoint check: cannot read the line '$line' of check_setup"
    }
  }
  if {[llength $listed] != $count} {
    error "endpoint check: check_setup counts $count unconstrained endpoints and lists [llength $listed]"
  }

  set unstitched 0
  set loose {}
  foreach pin $listed {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$inst ne "NULL" && $term in {SI SE} && [[$inst findITerm $term] getNet] eq "NULL"} {
      incr unstitched
    } else {
      lappend loose $pin
    }
  }
  puts "endpoint check: $unstitched scan inputs wait for stitching"
  if {[llength $loose] > 0} {
    error "endpoint check: [llength $loose] unconstrained endpoints: [join [lrange $loose 0 9] {, }]"
  }
  puts "endpoint check: passed"
}

# MACRO PLACEMENT
# A macro must lie inside the core, on the manufacturing grid, with x on the
# site grid of the rows and y on the M4 pitch, clear of every other macro and
# its halo, and fixed.
proc check_macro_placement {halo} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set row [lindex [$block getRows] 0]
  if {$row eq {}} {
    error "macro check: the block has no rows"
  }
  set row_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set pitch [[$tech findLayer M4] getPitchY]
  set core [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "macro check: the block has no macros"
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {($x - $row_x) % $site_width || $y % $pitch} {
      lappend faults "$name is off the placement grid"
    }
  }

  set count [llength $macros]
  for {set first 0} {$first < $count} {incr first} {
    set inst [lindex $macros $first]
    set box [$inst getBBox]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set other [lindex $macros $second]
      set other_box [$other getBBox]
      if {[$box xMin] >= [$other_box xMax] + $halo || [$other_box xMin] >= [$box xMax] + $halo \
          || [$box yMin] >= [$other_box yMax] + $halo || [$other_box yMin] >= [$box yMax] + $halo} {
        continue
      }
      set pair [lsort [list [$inst getName] [$other getName]]]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[lindex $pair 0] overlaps [lindex $pair 1]"
      } else {
        lappend faults "[lindex $pair 0] lies in the halo of [lindex $pair 1]"
      }
    }
  }

  if {[llength $faults] > 0} {
    error "macro check: [join $faults {; }]"
  }
  puts "macro check: [llength $macros] macros passed"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance, cells and macros alike, must be on VDD
# or VSS, and both grids must hold together.
proc check_supplies {} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set wanted VDD
      } elseif {$type eq "GROUND"} {
        set wanted VSS
      } else {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supply check: [llength $faults] of $pins supply pins are wrong: [join [lrange $faults 0 9] {; }]"
  }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply check: check_power_grid fails on $net ($message)"
    }
  }
  puts "supply check: $pins supply pins on VDD and VSS, both grids connected"
}
