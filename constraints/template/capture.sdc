# CLOCKS
# Scan capture: one core_clk pulse between shifts, at the scan clock's period.
create_clock -name core_clk -period @capture_core_period@ [get_ports core_clk]

# TEST CONTROLS
# Test mode bypasses both dividers and passes core_clk to the management
# tree, so core_clk alone clocks every register. No clock group and no false
# path between domains belongs here.
set_case_analysis 1 [get_ports test_mode]
# Capture: the scan flops take their functional inputs and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# MARGINS
set_clock_uncertainty -setup @capture_setup_uncertainty@ [get_clocks core_clk]
set_clock_uncertainty -hold @capture_hold_uncertainty@ [get_clocks core_clk]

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

# CORE_CLK: EVERY DATA PORT
# The tester drives and strobes every port on the scan clock, a quarter of
# its period from the mean clock arrival, as in shift.
set core_outside [at_mean_arrival core_clk]
set capture_inputs [get_ports -filter "direction == input" {scan_in* div_rst_n chk_* axi_* dsc_* xlt_* cpl_* reg_*}]
set capture_outputs [all_outputs]
set_input_delay {*}$core_outside -max @capture_port_delay@ $capture_inputs
set_input_delay {*}$core_outside -min 0 $capture_inputs
set_output_delay {*}$core_outside -max @capture_port_delay@ $capture_outputs
set_output_delay {*}$core_outside -min 0 $capture_outputs

# RESETS
# The tester holds both resets high through shift and capture. They are
# still asserted asynchronously and released through two-flop synchronizers
# in every mode, so they have no clock. One capture period bounds them.
set_max_delay @capture_reset_bound@ -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
