# CLOCKS
create_clock -name core_clk -period @shift_core_period@ [get_ports core_clk]

# TEST CONTROLS
# Test mode bypasses both dividers and passes core_clk to the management
# tree, so core_clk alone clocks every register.
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds every clock gate open and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# MARGINS
set_clock_uncertainty -setup @shift_setup_uncertainty@ [get_clocks core_clk]
set_clock_uncertainty -hold @shift_hold_uncertainty@ [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK: SCAN AND FUNCTIONAL PORTS
set core_outside [at_mean_arrival core_clk]
set shift_inputs [get_ports -filter "direction == input" {scan_in* div_rst_n chk_* axi_* dsc_* xlt_* cpl_* reg_*}]
set shift_outputs [all_outputs]
set_input_delay {*}$core_outside -max @shift_port_delay@ $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs
set_output_delay {*}$core_outside -max @shift_port_delay@ $shift_outputs
set_output_delay {*}$core_outside -min 0 $shift_outputs

# RESETS
# The resets are asserted asynchronously and released through two-flop
# synchronizers, so they have no clock. One shift period bounds them.
set_max_delay @shift_reset_bound@ -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
