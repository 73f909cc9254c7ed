# CLOCKS
create_clock -name core_clk -period @core_period@ [get_ports core_clk]

# The divided clocks are defined on the bypass mux output after the divider
# flops. A generated clock on the flop pin itself crashes the tree builder.
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by @half_ratio@ \
    [get_pins u_clocking.u_half_mux.u_cell/Y]
# The 4:1 divider has its own bypass mux, and its clock starts there too.
create_generated_clock -name quarter_clk -source [get_ports core_clk] -divide_by @quarter_ratio@ \
    [get_pins u_clocking.u_quarter_mux.u_cell/Y]

create_clock -name mgmt_clk -period @mgmt_period@ [get_ports mgmt_clk]

# TEST CONTROLS
# Functional mode holds the bypass and test muxes on the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# MARGINS
# Setup uncertainty is 3% of each period, rounded up to the specification's
# figures.
set_clock_uncertainty -setup @core_setup_uncertainty@ [get_clocks core_clk]
set_clock_uncertainty -setup @half_setup_uncertainty@ [get_clocks half_clk]
set_clock_uncertainty -setup @quarter_setup_uncertainty@ [get_clocks quarter_clk]
set_clock_uncertainty -setup @mgmt_setup_uncertainty@ [get_clocks mgmt_clk]
set_clock_uncertainty -hold @hold_uncertainty@ [all_clocks]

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

# CORE_CLK: WEST CHUNK INPUT
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" chk_*]
set west_outputs [get_ports -filter "direction == output" chk_*]
set_input_delay {*}$core_outside -max @west_delay@ $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max @west_delay@ $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# CORE_CLK: DIVIDER RESET
set_input_delay {*}$core_outside -max @divider_reset_delay@ [get_ports div_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports div_rst_n]

# CORE_CLK: SCAN INPUTS
set_input_delay {*}$core_outside -max @scan_in_delay@ [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]

# HALF_CLK: EAST AXI WRITE MASTER
set half_outside [at_mean_arrival half_clk]
set east_inputs [get_ports -filter "direction == input" axi_*]
set east_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$half_outside -max @east_delay@ $east_inputs
set_input_delay {*}$half_outside -min 0 $east_inputs
set_output_delay {*}$half_outside -max @east_delay@ $east_outputs
set_output_delay {*}$half_outside -min 0 $east_outputs

# QUARTER_CLK: NORTH DESCRIPTORS, TRANSLATION AND COMPLETION
set quarter_outside [at_mean_arrival quarter_clk]
set north_inputs [get_ports -filter "direction == input" {dsc_* xlt_* cpl_*}]
set north_outputs [get_ports -filter "direction == output" {dsc_* xlt_* cpl_*}]
set_input_delay {*}$quarter_outside -max @north_delay@ $north_inputs
set_input_delay {*}$quarter_outside -min 0 $north_inputs
set_output_delay {*}$quarter_outside -max @north_delay@ $north_outputs
set_output_delay {*}$quarter_outside -min 0 $north_outputs

# MGMT_CLK: SOUTH REGISTER PORT
set mgmt_outside [at_mean_arrival mgmt_clk]
set south_inputs [get_ports -filter "direction == input" reg_*]
set south_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$mgmt_outside -max @south_delay@ $south_inputs
set_input_delay {*}$mgmt_outside -min 0 $south_inputs
set_output_delay {*}$mgmt_outside -max @south_delay@ $south_outputs
set_output_delay {*}$mgmt_outside -min 0 $south_outputs

# RESETS
# core_rst_n is asserted asynchronously and released through two-flop
# synchronizers on core_clk and on the management tree. The port gates must
# see the release before the core synchronizer output rises two core cycles
# later.
set_max_delay @core_reset_bound@ -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The half and quarter port gates also wait for u_clocking.divided_ready, a
# core_clk flag that div_rst_n clears. It rises one core edge after the
# first divided edge, when both divided enables have just loaded 0, and
# falls only while core_rst_n is low, so it never opens or closes a gate by
# itself (tb/divided_gate_tb.sv asserts this). Its path to the ports is
# bounded as core_rst_n's is; the pins below carry the two alone.
set divided_gates [get_pins {u_clocking.u_half_port_en.u_cell/B u_clocking.u_quarter_port_en.u_cell/B}]
set_max_delay @core_reset_bound@ -ignore_clock_latency -through $divided_gates
set_false_path -hold -through $divided_gates

# mgmt_rst_n works the same way on mgmt_clk and is bounded to one mgmt period.
set_max_delay @mgmt_reset_bound@ -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# A zero input delay gives each reset pin an arrival on its own clock. Without
# one the bounds above are still timed, but the timer lists the first
# synchronizer stages as unconstrained endpoints. The bounds replace the setup
# checks that the delays would add, and hold stays cut.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]

# SCAN OUTPUTS
# Nothing samples scan_out in functional mode, and a chain may end on a
# register of either clock family, so the outputs are bounded but belong
# to no clock.
set_max_delay @scan_out_bound@ -to [get_ports scan_out*]

# MGMT_CLK CROSSINGS
# mgmt_clk is asynchronous to core_clk. Each handshake strobe crosses through
# wbe_sync, and the words beside it are held until the far side has seen the
# strobe, so one core period bounds every path in both directions.
set_max_delay @crossing_bound@ -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay @crossing_bound@ -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
