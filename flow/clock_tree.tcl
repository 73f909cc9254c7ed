source [file dirname [info script]]/corners.tcl

set placed [expr {[info exists ::env(PNR_PLACED)] ? $::env(PNR_PLACED) : "$results_dir/6_detail_place.odb"}]
load_stage $placed
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wire at its average over all layers (51 ohm/um),
# while the trunks are routed on M4 to M7. M5 (19 ohm/um) is nearer the truth.
set_wire_rc -clock -layer M5

# PINS OFF THE TREE
# The tree builder would put the twelve macros on a tree of their own that
# arrives well before the registers, so they join the register tree once
# it stands. It would also clock the divider flops, the
# bypass delay and the management test input from a leaf, and balance the
# divided trees through them. These four pins go on the port net after the
# tree is built, and the trees behind them are built as trees of their own.
set root_loads {
  u_clocking.u_divider.u_half_flop CLK
  u_clocking.u_divider.u_quarter_flop CLK
  u_clocking.u_divider.u_delay A
  u_clocking.u_mgmt_mux.u_cell B1
}
foreach {name term} $root_loads {
  [[$block findInst $name] findITerm $term] disconnect
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins and [expr {[llength $root_loads] / 2}] root pins off the tree"

# TREE
# SLVT buffers keep the insertion delay under the cap, and they are a few
# hundred cells against the SLVT budget. The clock muxes are held while the
# tree is built, since a copy of one would miss the test clock that is
# joined to the original afterwards.
set clock_muxes [get_cells {u_clocking.u_half_mux.u_cell u_clocking.u_quarter_mux.u_cell u_clocking.u_mgmt_mux.u_cell}]
set_dont_touch $clock_muxes
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL
unset_dont_touch $clock_muxes
report_cts

proc place_of {inst_name term} {
  lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $term] getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROOT PINS ON THE PORT NET
set root_net [[$block findBTerm core_clk] getNet]
set core_roots [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
foreach {name term} $root_loads {
  [[$block findInst $name] findITerm $term] connect $root_net
}

# The divider flops get one buffer of their own off the port net, since
# sign-off wants every register behind a built tree. The bypass delay hangs on
# the same buffer, so the shift-mode path keeps matching the divider.
insert_buffer -load_pins [get_pins {u_clocking.u_divider.u_half_flop/CLK u_clocking.u_divider.u_quarter_flop/CLK u_clocking.u_divider.u_delay/A}] \
  -buffer_cell BUFx12f_ASAP7_75t_SL -location [place_of u_clocking.u_divider.u_half_flop CLK] \
  -buffer_name divider_clock_drive -net_name divider_clock

# DIVIDER OUTPUTS
# The divider flops and the clock muxes take the SLVT flavour of their
# cells, since the divided trees start a clock-to-output after the core
# tree. The tree builder moves each bypass mux towards its registers (the
# quarter mux ends up by the North ports), so a strong buffer beside the
# divider drives the wire to each mux input, from the flop in func and from
# the bypass delay in shift.
foreach mux {u_half_mux u_quarter_mux u_mgmt_mux} {
  replace_cell u_clocking.$mux.u_cell AO22x2_ASAP7_75t_SL
}
foreach {flop mux} {u_half_flop u_half_mux u_quarter_flop u_quarter_mux} {
  replace_cell u_clocking.u_divider.$flop DFFHQNx1_ASAP7_75t_SL
  insert_buffer -load_pins [get_pins u_clocking.$mux.u_cell/A1] -buffer_cell BUFx24_ASAP7_75t_SL \
    -location [place_of u_clocking.u_divider.$flop QN] -buffer_name ${flop}_drive -net_name ${flop}_out
  insert_buffer -load_pins [get_pins u_clocking.$mux.u_cell/B1] -buffer_cell BUFx24_ASAP7_75t_SL \
    -location [place_of u_clocking.u_divider.u_delay Y] -buffer_name ${mux}_test_drive -net_name ${mux}_test_in
}

# SRAMS ON THE REGISTER TREE
# Each macro gets a buffer of its own at its clock pin, a copy of the nearest
# core_clk leaf buffer that clocks registers only, driven from that leaf's
# input net. A macro hung on a leaf directly adds about 25 fF to it. On a
# weak leaf in front of a clock gate this delayed the 64 registers behind
# the gate by 60 ps and set the core skew.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst]]
    }
  }
  return [list NULL]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      set registers_only 0
      break
    }
  }
  if {$registers_only} {
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set macro [[$iterm getInst] getName]
  set tap $best
  for {set level 0} {$level < $sram_clock_level} {incr level} {
    lassign [net_driver_inst [[$tap findITerm A] getNet]] parent
    if {$parent eq "NULL" || ![string match clkbuf* [$parent getName]]} break
    set tap $parent
  }
  $iterm connect [[$tap findITerm A] getNet]
  set drive_cell [[$best getMaster] getName]
  set drive_place [place_of [$tap getName] A]
  if {[info exists sram_clock_drive_place] && $sram_clock_drive_place eq "pin"} {
    # Beside the macro's clock pin, outside its halo, so that the long wire
    # belongs to the tap's net, which the estimates price as a tree trunk.
    set box [[$iterm getInst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set drive_place [list [expr {($edge + $side * round(($macro_halo + 1.0) * 1000)) / 1000.0}] [expr {$y / 1000.0}]]
  }
  insert_buffer -load_pins [get_pins $macro/clk] -buffer_cell $drive_cell -location $drive_place \
    -buffer_name ${macro}_clock_drive -net_name ${macro}_clock
  puts [format "clock tree: %-30s beside %s (%s), tapped at %s, %.1f um away" $macro [$best getName] $drive_cell [$tap getName] \
    [expr {$best_distance / 1000.0}]]
}

# TIMING AFTER THE TREE
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# TREE BALANCE
# Mean latency in ps of the given register clock pins at one scene, from the
# rising edge of the clock's source, midway between early and late. Pins
# that the clock does not reach in the scene's mode are passed over, such as
# the management synchronizer of core_rst_n, which the test mux joins to
# core_clk in shift mode only.
proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no rising arrival at [llength $pins] pins in $scene"
  }
  return [expr {$total / $count}]
}

# Latest late arrival in ps of the given register clock pins at one scene.
proc latest_arrival {pins scene} {
  set latest 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set latest [expr {max($latest, $late)}]
    }
  }
  return $latest
}

# Every step-th register clock pin of a clock in func. The divider flops
# and the macros are no registers of the tree and are left out. The query
# for core_clk also returns the registers of the clocks generated from it,
# so a pin is kept only where this clock itself arrives.
proc register_sample {clock step} {
  set sample {}
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_clocking.u_divider.* $name]} continue
    if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![string match "*($clock ^) r*" $text]} continue
    if {$index % $step == 0} {
      lappend sample $pin
    }
    incr index
  }
  return $sample
}

# Shortfall in ps of the mean latency of the given pins against a target.
proc mean_gap {pins scene target} {
  return [expr {$target - [mean_arrival $pins $scene]}]
}

# Puts buffers in front of the given load pins, one at a time, while the gap
# command says that the tree is more than half a pad short of its target.
# Each new buffer drives the one before, so the chain grows towards the root.
proc pad_loads {pins prefix gap_command} {
  set count 0
  set step 0.0
  set gap [{*}$gap_command]
  while {$gap > $step / 2 && $count < $::pad_limit} {
    set first [lindex $pins 0]
    set location [place_of [string range $first 0 [string last / $first]-1] [file tail $first]]
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::clock_pad_cell -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
    set pins [list [get_full_name $buffer]/A]
    incr count
    estimate_parasitics -placement
    set before $gap
    set gap [{*}$gap_command]
    set step [expr {$before - $gap}]
    if {$step <= 0} {
      break
    }
  }
  puts [format "clock tree: %-22s %2d pads, %6.1f ps from the target" $prefix $count [expr {-$gap}]]
}

# BYPASS DELAY
# The bypass delay stands in for the divider's clock-to-output in shift mode.
# It takes a plain buffer, so that each divided tree arrives before the core
# tree in shift and its test pads below bring it to the core mean. Shift
# mode decides hold only, since its setup has 10 ns.
replace_cell u_clocking.u_divider.u_delay $bypass_delay_master
estimate_parasitics -placement

# Pads are buffers rather than delay cells, so that they track the trees
# across corners. The latest of the three core-family trees sets the target
# in func. The core tree stops short of it once its latest register reaches
# the aim, which is checked after every pad because a pad moves the late
# arrivals more than the mean. The divided trees are then padded to the
# mean that the core tree reached. Shift mode then pads the test inputs B1
# alone. The management tree meets core_clk only in shift mode, so its pads
# sit on B1 and func keeps a short tree.
set clock_pad_cell BUFx4f_ASAP7_75t_SL
set pad_limit 24
set samples [dict create \
  core_clk [register_sample core_clk 25] \
  half_clk [register_sample half_clk 5] \
  quarter_clk [register_sample quarter_clk 1]]
set func_mean {}
dict for {clock sample} $samples {
  dict set func_mean $clock [mean_arrival $sample slow]
  puts [format "clock tree: %-12s mean %.1f ps before padding" $clock [dict get $func_mean $clock]]
}
set target [tcl::mathfunc::max {*}[dict values $func_mean]]
set core_registers [register_sample core_clk 1]
puts [format "clock tree: core_clk latest register at %.1f ps, padding target %.1f ps" \
  [latest_arrival $core_registers slow] $target]

proc core_gap {} {
  global samples target core_registers core_insertion_aim
  set mean_short [mean_gap [dict get $samples core_clk] slow $target]
  return [expr {min($mean_short, $core_insertion_aim - [latest_arrival $core_registers slow])}]
}
pad_loads $core_roots core_clk_pad core_gap
set target [mean_arrival [dict get $samples core_clk] slow]
puts [format "clock tree: core_clk latest register at %.1f ps after padding, divided target %.1f ps" \
  [latest_arrival $core_registers slow] $target]
foreach {clock mux} {half_clk u_half_mux quarter_clk u_quarter_mux} {
  set mux_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clocking.$mux.u_cell/Y]] \
    -filter "direction == input"]
  pad_loads [lmap pin $mux_loads {get_full_name $pin}] ${clock}_pad \
    [list mean_gap [dict get $samples $clock] slow $target]
}

# Shift mode is padded at FF, where its hold is decided.
set shift_target [mean_arrival [dict get $samples core_clk] shift_fast]
foreach {clock mux} {half_clk u_half_mux quarter_clk u_quarter_mux} {
  pad_loads [list u_clocking.$mux.u_cell/B1] ${clock}_test_pad \
    [list mean_gap [dict get $samples $clock] shift_fast $shift_target]
}
pad_loads [list u_clocking.u_mgmt_mux.u_cell/B1] mgmt_test_pad \
  [list mean_gap [all_registers -clock mgmt_clk -clock_pins] shift_fast $shift_target]

# Repairs keep off the pads and the divider drivers, which would otherwise
# take slew buffers on their long wires.
set balance_cells [get_cells {*_drive* *_pad_*}]
set_dont_touch $balance_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $balance_cells -filter "direction == output"]]

# LEGALIZE THE TREE
detailed_placement
check_placement

save_stage 7_clock_tree
report_clock_latency
