# Router steps that OpenROAD's command set lacks. The layout stages call
# them by these names, so another router needs only this file changed.

# repair_design skips nets whose loads all sit under case analysis unless
# told otherwise; the scan enable tree is such a net in both modes.
proc repair_design_all_nets {} {
  repair_design -case_ports
}

# Hold repair pads by default the ends that already meet the hold margin
# narrowly, as well as those that miss it. Here only the misses get buffers.
proc repair_setup_and_hold {hold_margin} {
  repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
}
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# The nets given are routed first and give way last, on their guides'
# layers. Timing is off, so that no repeater or slack moves a held wire.
proc detailed_route_nets_first {nets args} {
  detailed_route -first_nets $nets -no_timing {*}$args
}
