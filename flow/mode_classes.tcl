# Endpoints of one mode at one corner, counted by the kind of path that ends
# there, on a routed database with a given extraction (sign-off's, for the
# reports of release 2.1). In scan capture every register is on core_clk,
# so a path's kind comes from the trees that clock its two ends: each tree
# is followed back from the register's clock pin to the mux or port that
# starts it, as the clock report does.
foreach name {CLASSES_DB CLASSES_SPEF CLASSES_SDC CLASSES_CORNER CLASSES_REPORT} {
  if {![info exists ::env($name)]} {
    error "mode classes: $name is not set"
  }
}
set corner $::env(CLASSES_CORNER)
if {$corner ni {SS TT FF}} {
  error "mode classes: corner $corner unknown"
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
# The port budgets count from the mean clock arrival, which the SDC asks
# for as it is read, so the wires are read first. The timer then keeps the
# nets' reduced models, which set_load in the SDC does not reach, so they
# are read again after it.
read_db $::env(CLASSES_DB)
read_spef $::env(CLASSES_SPEF)
set clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASSES_SPEF)

# TREES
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

# The tree of a path end: that of the clock pin of its cell. A port has
# none, and a macro's clock pin is CLK like a register's.
proc end_domain {pin} {
  global block
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach term {CLK clk} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        return [net_domain $net]
      }
    }
  }
  return unknown
}

set reset_ports {core_rst_n mgmt_rst_n div_rst_n}
proc path_class {path} {
  global reset_ports
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port] && [get_full_name $start] in $reset_ports} {
    return resets
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  set end_master [get_property [get_cells -of_objects $end] ref_name]
  set start_master [get_property [get_cells -of_objects $start] ref_name]
  if {[string match ICG* $end_master]} {
    return "clock gating"
  }
  if {[string match */SI $end_name] || [string match DLL* $end_master]} {
    return "scan links"
  }
  if {[string match fakeram* $start_master] || [string match fakeram* $end_master]} {
    return "through a macro"
  }
  set from [end_domain $start]
  set to [end_domain $end]
  if {"unknown" in [list $from $to] || "tied" in [list $from $to]} {
    return "unknown tree ($from to $to)"
  }
  if {$from eq $to} {
    return [expr {$from eq "core" ? "core internal" : "$from internal"}]
  }
  if {"mgmt" in [list $from $to]} {
    return "core family to management and back"
  }
  return "core to half or quarter and back"
}

# REPORT
# Every endpoint's worst path of each kind of check, the failing ones
# counted.
set out [open $::env(CLASSES_REPORT) w]
puts $out "# $::env(CLASSES_SDC) at $corner on $::env(CLASSES_DB)"
puts $out "# extraction $::env(CLASSES_SPEF)"
puts $out [format "%-6s %-36s %9s %10s %8s  %s" check class endpoints "WNS (ps)" failing "worst endpoint"]
set unknown 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst [dict create]
  set count [dict create]
  set failing [dict create]
  set worst_end [dict create]
  foreach path $paths {
    set class [path_class $path]
    if {[string match "unknown*" $class]} {
      incr unknown
    }
    set slack [get_property $path slack]
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set worst_end $class [get_full_name [get_property $path endpoint]]
    }
  }
  if {[dict size $count] == 0} {
    close $out
    error "mode classes: no $delay path found"
  }
  foreach class [lsort [dict keys $count]] {
    puts $out [format "%-6s %-36s %9d %10.1f %8d  %s" [expr {$delay eq "max" ? "setup" : "hold"}] $class \
      [dict get $count $class] [dict get $worst $class] \
      [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $worst_end $class]]
  }
}
close $out
puts [exec cat $::env(CLASSES_REPORT)]
if {$unknown > 0} {
  error "mode classes: $unknown endpoints whose tree was not found"
}
