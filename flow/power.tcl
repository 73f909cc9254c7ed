source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps given without an offset are centred on the core, so that the last
# pair at each edge carries both nets whatever the outline.
proc add_straps {grid layer values} {
  lassign $values width spacing pitch offset
  if {$offset eq {}} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
      set length [expr {double([$core dx]) / $dbu}]
    } else {
      set length [expr {double([$core dy]) / $dbu}]
    }
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(($length - $pair) / $pitch)}]
    set offset [expr {round(($length - $pair - $count * $pitch) / 2 * 1000) / 1000.0}]
  }
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# CORE GRID
# M8 and M9 carry power only; the block is fed through its M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro, reached by M5 straps over it.
set macro_cells [list $staging_master $descriptor_master $translation_master $completion_master]
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_straps macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies

save_stage 2_power
