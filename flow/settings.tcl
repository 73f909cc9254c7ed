# FLOORPLAN
set design_name scad_wbe
set site_name asap7sc7p5t
set start_utilization 0.52
set aspect_ratio 1.5           ;# core height over width
set core_width {}              ;# um, empty until the outline is frozen
set core_margin 2.16           ;# die edge to core, um

# MACROS
set staging_master fakeram_256x64
set descriptor_master fakeram7_128x64
set translation_master fakeram7_64x256
set completion_master fakeram7_256x32
set staging_orient {MY R0}     ;# bank 0, bank 1
set translation_orient MY
set descriptor_orient R0
set completion_orient R0
set macro_halo 1.0             ;# rows cut this far from every macro edge
set pin_edge_room 5.0          ;# rows kept in front of each macro pin edge
set stack_gap 2.0
set ingress_strip 10.0         ;# west core edge to staging bank 0
set staging_channel 21.0       ;# between the pin edges of the two banks
set lookup_strip 12.0          ;# between translation and descriptor pin edges

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_corner_avoidance 3.0
set scan_pin_layer M7
set west_ports {chk_*}
set east_ports {axi_*}
set north_ports {dsc_* xlt_* cpl_*}
set south_ports {reg_* core_clk mgmt_clk div_rst_n core_rst_n mgmt_rst_n test_mode scan_en scan_in* scan_out*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set row_height 0.27
set strap_m5 {0.12 0.072 5.4 0.3}      ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.096 10.8 1.0}
set strap_m8 {1.6 1.2 10.8}          ;# centred on the core
set strap_m9 {1.6 1.2 10.8}
set macro_strap_m5 {0.12 0.072 2.16 0.5}
set macro_power_mw {fakeram_256x64 2.0 fakeram7_128x64 1.0 fakeram7_64x256 1.0 fakeram7_256x32 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set place_density 0.60
set scan_enable_fanout 24

# SCAN
set scan_chains 16
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_skip_patterns {*sync*/u_stage[01] */u_divider/u_*_flop}
set lockup_master DLLx1_ASAP7_75t_R
set scan_clock_families {{core_clk half_clk quarter_clk} {mgmt_clk}}
set clock_pass_pattern {^(BUFx|HB|INVx|CKINVDCx|ICGx)}
set scan_band_height 4.32
set scan_order_wire_weight 0.5 ;# ps of late clock that one um of scan wire is worth

# CLOCK TREE
set core_insertion_aim 360.0   ;# ps, latest core register at SS as estimated after the tree
set bypass_delay_master BUFx4f_ASAP7_75t_SL
set sram_clock_level 2         ;# tree levels above the nearest register leaf that clock each macro

# SPARE CELLS
set spare_cells 0              ;# release 1.2 took its spares in the functional ECO

# TIMING REPAIR
set hold_margin 6.0            ;# ps, on top of the SDC's hold uncertainty
set eco_setup_margin 0.0       ;# ps, setup ends that the routed ECO repairs
