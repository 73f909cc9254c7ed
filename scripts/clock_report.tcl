# TARGETS
# Insertion delay is the late arrival of the rising edge at each register
# clock pin, from the core_clk port. Skew is taken on the midpoint of the
# early and late arrival, so that the derates do not count as tree skew.
set insertion_limit {core 350.0 half 420.0 quarter 420.0}    ;# ps
set skew_limit 80.0                                           ;# ps
set slvt_limit 35.0                                           ;# percent of cells
set domain_clock {core core_clk half half_clk quarter quarter_clk mgmt mgmt_clk}

foreach name {CLOCK_REPORT_DB CLOCK_REPORT_SDC CLOCK_REPORT_MODE CLOCK_REPORT_CORNER CLOCK_REPORT_SPEF} {
  if {![info exists ::env($name)]} {
    error "clock report: $name is not set"
  }
}
set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
if {$mode ni {func shift capture} || $corner ni {SS FF}} {
  error "clock report: mode $mode or corner $corner unknown"
}
set failures 0
proc result {item value limit} {
  global mode corner failures
  if {$value eq ""} {
    puts [format "clock report: %-6s %-3s %-36s %10s %10s FAIL (not computed)" $mode $corner $item - $limit]
    incr failures
    return
  }
  set state [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    incr failures
  }
  puts [format "clock report: %-6s %-3s %-36s %10.1f %10.1f %s" $mode $corner $item $value $limit $state]
}
proc info_line {item value} {
  global mode corner
  puts [format "clock report: %-6s %-3s %-36s %10.1f %10s info" $mode $corner $item $value -]
}

# ONE CORNER
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(CLOCK_REPORT_DB)
set clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# A routed layout is extracted. A placed one is estimated with clock wire
# on M5, as the clock tree stage does.
source $platform_dir/setRC.tcl
if {[design_is_routed]} {
  set spef $::env(CLOCK_REPORT_SPEF)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
puts "clock report: $mode $corner on $::env(CLOCK_REPORT_DB), $parasitics parasitics"

# DOMAINS
# A register belongs to the tree that drives its clock pin: the net is
# followed back through buffers, inverters and clock gates to the bypass or
# test mux that starts the tree, or to the core_clk port.
set block [ord::get_db_block]
set tree_roots {
  u_clocking.u_half_mux.u_cell half
  u_clocking.u_quarter_mux.u_cell quarter
  u_clocking.u_mgmt_mux.u_cell mgmt
}
array set net_domain {}
proc net_domain {net} {
  global tree_roots net_domain
  set name [$net getName]
  if {[info exists net_domain($name)]} {
    return $net_domain($name)
  }
  set domain unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "core_clk"} {
      set domain core
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $tree_roots [$inst getName]]} {
      set domain [dict get $tree_roots [$inst getName]]
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      set domain tied
    } else {
      set master [[$inst getMaster] getName]
      foreach {pattern input} {BUF* A HB* A INV* A CKINV* A ICG* CLK} {
        if {[string match $pattern $master]} {
          set domain [net_domain [[$inst findITerm $input] getNet]]
          break
        }
      }
    }
  }
  set net_domain($name) $domain
  return $domain
}

# LATENCY AT EVERY REGISTER
# Macros and the divider flops, whose outputs are the divided clocks, are no
# sinks of the tree and are left out, as sign-off's port budget does.
set registers {}
set unparsed 0
set tied 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock] || [string match u_clocking.u_divider.* [$inst getName]]} continue
  set name [get_full_name $pin]
  set domain [net_domain [[$inst findITerm [string range $name [string last / $name]+1 end]] getNet]]
  # Spare flops have their clock pins tied until a metal change joins them
  # to a leaf.
  if {$domain eq "tied"} {
    incr tied
    continue
  }
  if {$domain eq "unknown"} {
    puts "clock report: no tree root found behind $name"
    incr unparsed
    continue
  }
  # In shift and capture core_clk reaches every tree through the test muxes.
  set clock [expr {$mode eq "func" ? [dict get $domain_clock $domain] : "core_clk"}]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "clock report: no arrival of $clock at $name ($domain)"
    incr unparsed
    continue
  }
  dict set registers $name [list $domain $late [expr {($early + $late) / 2.0}]]
}
if {$unparsed > 0} {
  puts "clock report: $unparsed register clock pins without a readable arrival"
  incr failures
}
info_line "registers with a tied clock" $tied

# INSERTION DELAY AND SKEW IN EACH DOMAIN
foreach domain {core half quarter mgmt} {
  set lates {}
  set mids {}
  set earliest {}
  set latest {}
  dict for {name entry} $registers {
    lassign $entry found late mid
    if {$found eq $domain} {
      lappend lates $late
      lappend mids $mid
      if {$earliest eq "" || $mid < [lindex $earliest 1]} {
        set earliest [list $name $mid]
      }
      if {$latest eq "" || $mid > [lindex $latest 1]} {
        set latest [list $name $mid]
      }
    }
  }
  if {$earliest ne ""} {
    puts [format "clock report: %s earliest %s at %.1f ps, latest %s at %.1f ps" $domain {*}$earliest {*}$latest]
  }
  set count [llength $lates]
  if {$domain eq "mgmt"} {
    if {$count > 0} {
      info_line "mgmt registers" $count
      info_line "mgmt insertion mean (ps)" [expr {[tcl::mathop::+ {*}$lates] / $count}]
      set mgmt_mean [expr {[tcl::mathop::+ {*}$mids] / $count}]
    }
    continue
  }
  if {$count == 0} {
    puts "clock report: no register found in the $domain tree"
    result "$domain insertion max (ps)" "" [dict get $insertion_limit $domain]
    continue
  }
  info_line "$domain registers" $count
  result "$domain insertion max (ps)" [tcl::mathfunc::max {*}$lates] [dict get $insertion_limit $domain]
  info_line "$domain insertion mean (ps)" [expr {[tcl::mathop::+ {*}$lates] / $count}]
  result "$domain skew (ps)" [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] $skew_limit
  set domain_mean($domain) [expr {[tcl::mathop::+ {*}$mids] / $count}]
}
if {[info exists mgmt_mean] && [info exists domain_mean(core)]} {
  info_line "mgmt mean less core mean (ps)" [expr {$mgmt_mean - $domain_mean(core)}]
}

# SKEW ON CROSS-RATIO PATHS
# Every endpoint that a path from another domain reaches is walked back to
# all its launching registers, so every pair counts, not only the worst path.
proc domain_cells {domain} {
  global registers
  set names {}
  dict for {name entry} $registers {
    if {[lindex $entry 0] eq $domain} {
      lappend names [string range $name 0 [string last / $name]-1]
    }
  }
  return [get_cells $names]
}
foreach domain {core half quarter} {
  set cells($domain) [domain_cells $domain]
}
foreach {from to} {core half core quarter half core quarter core half quarter quarter half} {
  set worst ""
  set pairs 0
  set paths [find_timing_paths -from $cells($from) -to $cells($to) -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set capture [get_full_name [get_cells -of_objects $endpoint]]/CLK
    if {![dict exists $registers $capture]} continue
    set capture_mid [lindex [dict get $registers $capture] 2]
    foreach start [get_fanin -to $endpoint -startpoints_only] {
      set launch [get_full_name $start]
      if {![dict exists $registers $launch]} continue
      lassign [dict get $registers $launch] launch_domain late launch_mid
      if {$launch_domain ne $from} continue
      set skew [expr {abs($launch_mid - $capture_mid)}]
      if {$worst eq "" || $skew > $worst} {
        set worst $skew
      }
      incr pairs
    }
  }
  if {$pairs == 0} {
    if {$from eq "core" || $to eq "core"} {
      puts "clock report: no path from the $from tree to the $to tree"
      result "$from to $to skew (ps)" "" $skew_limit
    }
    continue
  }
  info_line "$from to $to register pairs" $pairs
  result "$from to $to skew (ps)" $worst $skew_limit
}

# SLVT SHARE
# Taps, fillers and decaps are no logic and are not counted.
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$logic == 0} {
  result "SLVT share (%)" "" $slvt_limit
} else {
  info_line "cells" $logic
  result "SLVT share (%)" [expr {100.0 * $slvt / $logic}] $slvt_limit
}

if {$failures > 0} {
  error "clock report: $mode $corner failed $failures item(s)"
}
puts "clock report: $mode $corner passed"
