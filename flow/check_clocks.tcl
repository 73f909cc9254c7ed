# STANDALONE LOAD
# The flow sources this stage right after read_sdc. make check-clocks runs it
# on its own instead, and then it loads the netlist and the SDC first.
if {[info exists ::env(CLOCK_CHECK_SDC)]} {
  foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CLOCK_CHECK_NETLIST)
  link_design scad_wbe
  read_sdc $::env(CLOCK_CHECK_SDC)
}

# EXPECTED CLOCKS
# Each clock is {port PORT PERIOD_PS} or {divided MASTER RATIO}.
set expected [dict create \
  func [dict create \
    core_clk    {port core_clk 888.889} \
    half_clk    {divided core_clk 2} \
    quarter_clk {divided core_clk 4} \
    mgmt_clk    {port mgmt_clk 5000}] \
  shift [dict create \
    core_clk    {port core_clk 10000}]]
set tolerance 0.001    ;# ps

if {![info exists ::env(MODE)] || ![dict exists $expected $::env(MODE)]} {
  error "clock check: MODE must be one of [dict keys $expected]"
}
set mode $::env(MODE)
set wanted [dict get $expected $mode]
puts "clock check: mode $mode"

# COUNT AND NAMES
set loaded [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $loaded] != [dict size $wanted]} {
  error "clock check: $mode loaded [llength $loaded] clocks ($loaded), it defines [dict size $wanted]"
}
if {$loaded ne [lsort [dict keys $wanted]]} {
  error "clock check: $mode loaded the clocks $loaded, it defines [lsort [dict keys $wanted]]"
}

# PERIODS AND RATIOS
# OpenROAD gives a generated clock its period only at a timing update.
sta::update_generated_clks
set registers [get_cells [all_registers -cells]]
dict for {name definition} $wanted {
  lassign $definition kind origin value
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock check: $name has [llength $sources] source pins"
  }
  set source [lindex $sources 0]

  if {$kind eq "port"} {
    if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
      error "clock check: $name must be a primary clock on a port"
    }
    if {[get_full_name $source] ne $origin || ![get_property $source is_port]} {
      error "clock check: $name is on [get_full_name $source], not on the port $origin"
    }
    if {abs($period - $value) > $tolerance} {
      error "clock check: $name has a period of $period ps, not $value ps"
    }
  } else {
    if {![get_property $clock is_generated]} {
      error "clock check: $name must be a generated clock of $origin"
    }
    if {[get_property $source is_port] || [get_property $source direction] ne "output"} {
      error "clock check: $name is on [get_full_name $source], which is not a cell output"
    }
    set cell [get_cells -of_objects $source]
    if {[get_full_name $cell] in [lmap register $registers {get_full_name $register}]} {
      error "clock check: $name is on the register [get_full_name $cell], not on the gate after it"
    }
    set master_period [get_property [get_clocks $origin] period]
    if {abs($period - $value * $master_period) > $tolerance} {
      error "clock check: $name has a period of $period ps, not $value times $origin ($master_period ps)"
    }
    set rise [lindex [$clock waveform] 0]
    set master_rise [lindex [[get_clocks $origin] waveform] 0]
    if {$rise != $master_rise} {
      error "clock check: $name rises at $rise, not with $origin at $master_rise"
    }
  }
  puts [format "clock check: %-12s %10.3f ps  on %s" $name $period [get_full_name $source]]
}

puts "clock check: $mode passed"
