# GRADE TABLE
# The periods and bounds come from the grade table in constraints/. The flow
# sources this file from a stage, and make check-clocks runs it on its own,
# so the table is found from this file and not from the working folder.
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "base"}]
set grade_table [file normalize [file join [file dirname [info script]] .. constraints grades.tsv]]
if {[catch {open $grade_table} handle]} {
  error "clock check: cannot read the grade table: $handle"
}
set grade_values {}
set column 0
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $fields]} {
    continue
  }
  if {!$column} {
    set column [expr {[lsearch -exact [lrange $fields 1 end] $grade] + 1}]
    if {[lindex $fields 0] ne "item" || !$column} {
      close $handle
      error "clock check: grade $grade is not one of [lrange $fields 1 end] in $grade_table"
    }
    continue
  }
  dict set grade_values [lindex $fields 0] [lindex $fields $column]
}
close $handle

foreach item {core_period half_ratio quarter_ratio mgmt_period shift_core_period shift_reset_bound
    capture_core_period capture_reset_bound} {
  if {![dict exists $grade_values $item] || ![string is double -strict [dict get $grade_values $item]]} {
    error "clock check: $grade_table gives no number for $item of grade $grade"
  }
}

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
set core_period [dict get $grade_values core_period]
set expected [dict create \
  func [dict create \
    core_clk    [list port core_clk $core_period] \
    half_clk    [list divided core_clk [dict get $grade_values half_ratio]] \
    quarter_clk [list divided core_clk [dict get $grade_values quarter_ratio]] \
    mgmt_clk    [list port mgmt_clk [dict get $grade_values mgmt_period]]] \
  shift [dict create \
    core_clk    [list port core_clk [dict get $grade_values shift_core_period]]] \
  capture [dict create \
    core_clk    [list port core_clk [dict get $grade_values capture_core_period]]]]
set tolerance 0.001    ;# ps

if {![info exists ::env(MODE)] || ![dict exists $expected $::env(MODE)]} {
  error "clock check: MODE must be one of [dict keys $expected]"
}
set mode $::env(MODE)
set wanted [dict get $expected $mode]
puts "clock check: mode $mode, grade $grade"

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

# BOUNDS
# Each set_max_delay that the timer holds must be one of these, at this
# value in ps. A key is {FROM TO}, with each end a KIND:NAME or empty, or
# {through PIN} for a bound through a pin alone.
set bounds [dict create \
  func [dict create \
    [list port:core_rst_n {}]         [expr {2 * $core_period}] \
    [list port:mgmt_rst_n {}]         [dict get $grade_values mgmt_period] \
    [list through pin:u_clocking.u_half_port_en.u_cell/B]    [expr {2 * $core_period}] \
    [list through pin:u_clocking.u_quarter_port_en.u_cell/B] [expr {2 * $core_period}] \
    [list clock:mgmt_clk clock:core_clk] $core_period \
    [list clock:core_clk clock:mgmt_clk] $core_period] \
  shift [dict create \
    [list port:core_rst_n {}]         [dict get $grade_values shift_reset_bound] \
    [list port:mgmt_rst_n {}]         [dict get $grade_values shift_reset_bound]] \
  capture [dict create \
    [list port:core_rst_n {}]         [dict get $grade_values capture_reset_bound] \
    [list port:mgmt_rst_n {}]         [dict get $grade_values capture_reset_bound]]]
foreach port [get_ports -quiet scan_out*] {
  dict set bounds func [list {} port:[get_full_name $port]] $core_period
}
set wanted_bounds [dict get $bounds $mode]

# The bounds and case values are read back from the timer's own SDC, so that
# what it took from the file is checked, not the file's text. Each
# set_max_delay and set_case_analysis command runs in a safe interpreter
# where the queries return KIND:NAME words.
set copy_handle [file tempfile copy_path /tmp/clock_check.sdc]
close $copy_handle
try {
  write_sdc -no_timestamp $copy_path
  set copy_handle [open $copy_path]
  set written [read $copy_handle]
  close $copy_handle
} finally {
  file delete $copy_path
}

set reader [interp create -safe]
$reader eval {
  set commands {}
  set cases {}
  proc set_max_delay {args} { lappend ::commands $args }
  proc set_case_analysis {value objects} { lappend ::cases [list $value $objects] }
  foreach kind {port clock pin} {
    proc get_${kind}s {names} "lmap name \$names {string cat $kind: \$name}"
  }
}
foreach command [split [regsub -all {\\\n\s*} $written " "] "\n"] {
  if {[regexp {^\s*(set_max_delay|set_case_analysis)\s} $command] && [catch {$reader eval $command} message]} {
    error "clock check: cannot read back '$command': $message"
  }
}
set commands [$reader eval {set commands}]
set cases [$reader eval {set cases}]
interp delete $reader

proc bound_name {key} {
  lassign $key from to
  if {$from eq "through"} {
    return "through $to"
  }
  string trim "[expr {$from eq "" ? "" : "from $from"}] [expr {$to eq "" ? "" : "to $to"}]"
}

set found {}
foreach arguments $commands {
  set value ""
  set ends [dict create -from {} -to {}]
  set through {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-through"} {
      set through [regexp -all -inline {[^\s{}]+} [lindex $arguments [incr index]]]
    } elseif {$word in {-from -to}} {
      dict set ends $word [regexp -all -inline {[^\s{}]+} [lindex $arguments [incr index]]]
    } elseif {[string is double -strict $word] && $value eq ""} {
      set value $word
    } elseif {$word ne "-ignore_clock_latency"} {
      error "clock check: cannot place a set_max_delay with $word in it"
    }
  }
  set shown {}
  dict for {end objects} $ends {
    if {[llength $objects] > 2} {
      set objects [list [lindex $objects 0] and [expr {[llength $objects] - 1}] more]
    }
    if {[llength $objects]} {
      lappend shown [string range $end 1 end] {*}$objects
    } else {
      dict set ends $end {{}}
    }
  }

  set keys {}
  if {[llength $through]} {
    if {[dict get $ends -from] ne {{}} || [dict get $ends -to] ne {{}}} {
      error "clock check: set_max_delay [join $shown] through [join $through] is no bound of $mode in grade $grade"
    }
    lappend shown through {*}$through
    foreach pin $through {
      lappend keys [list through $pin]
    }
  } else {
    foreach from [dict get $ends -from] {
      foreach to [dict get $ends -to] {
        lappend keys [list $from $to]
      }
    }
  }
  foreach key $keys {
    if {$value eq "" || ![dict exists $wanted_bounds $key]} {
      error "clock check: set_max_delay [join $shown] is no bound of $mode in grade $grade"
    }
    set limit [dict get $wanted_bounds $key]
    if {abs($value - $limit) > $tolerance} {
      error [format "clock check: the bound %s is %.3f ps, not %.3f ps as in grade %s" \
          [bound_name $key] $value $limit $grade]
    }
    dict set found $key $value
  }
  puts [format "clock check: bound %10.3f ps  %s" $value [join $shown]]
}
foreach key [dict keys $wanted_bounds] {
  if {![dict exists $found $key]} {
    error [format "clock check: %s has no set_max_delay %s (%.3f ps)" $mode [bound_name $key] \
        [dict get $wanted_bounds $key]]
  }
}

# CASE VALUES
set case_values [dict create \
  func    {test_mode 0 scan_en 0} \
  shift   {test_mode 1 scan_en 1} \
  capture {test_mode 1 scan_en 0}]
set wanted_cases [dict get $case_values $mode]
set held [dict map {port value} $wanted_cases {list}]
foreach case $cases {
  lassign $case value objects
  foreach object $objects {
    if {[regexp {^port:(.*)$} $object -> port] && [dict exists $held $port]} {
      dict lappend held $port $value
    }
  }
}
dict for {port values} $held {
  puts [format "clock check: case  %-10s %s" $port [expr {[llength $values] ? [join $values ", "] : "none"}]]
}
dict for {port value} $wanted_cases {
  set values [dict get $held $port]
  if {![llength $values]} {
    error "clock check: $mode sets no case value on $port, it needs $value"
  }
  if {[llength $values] > 1} {
    error "clock check: $port has the case values [join $values ", "] in $mode, it needs $value once"
  }
  if {$values ne $value} {
    error "clock check: $mode holds $port at $values, not $value"
  }
}

puts "clock check: $mode passed"
