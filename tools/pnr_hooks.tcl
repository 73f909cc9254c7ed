# Router steps that OpenROAD's command set lacks. The layout stages call
# them by these names, so another router needs only this file changed.

# repair_design skips nets whose loads all sit under case analysis unless
# told otherwise; the scan enable tree is such a net in both modes.
proc repair_design_all_nets {} {
  repair_design -case_ports
}
