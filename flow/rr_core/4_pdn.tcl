# ============================================================================
# 4_pdn.tcl : rr_core taps and power grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 3_macros

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every row piece gets an endcap tap at both ends, so the pieces in the 10 um
# channels between tiles keep their taps and can hold the repeaters of the
# feed and result wires. Slivers narrower than the minimum are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap [list $strap_m5 $strap_m8 $strap_m9] {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8 \
  -max_rows $crossing_cuts -max_columns $crossing_cuts

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Denser M5 straps cross the macros' M4 supply pins and rise to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $kernel_master $band_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $sram_strap_m5 layer width spacing pitch offset
add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_v6 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------
# M7 straps join the tiles' M6 supply pins to the M8 straps. The core's M5
# straps stop short of the tiles, because a strap that ran up to a tile's M5
# signal pin left the router only a via from M6 inside the tile.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $tile_master -grid_over_boundary \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
lassign $tile_strap_m7 layer width spacing pitch offset
add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

save_stage 4_pdn
