# ============================================================================
# 2_pins.tcl : rr_core pin sides
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 1_floorplan

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
place_pin -pin_name core_clk -layer $pin_layer_end -location [list [expr {$width / 2}] $height] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces by edge
# ----------------------------------------------------------------------------
foreach entry $pin_regions {
  lassign $entry patterns edge span
  set length [dict get [dict create left $height right $height bottom $width top $width] $edge]
  set from [format %.3f [expr {[lindex $span 0] * $length}]]
  set to   [format %.3f [expr {[lindex $span 1] * $length}]]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$from-$to
}

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_end \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_pins
