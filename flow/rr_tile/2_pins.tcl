# ============================================================================
# 2_pins.tcl : rr_tile pin sides
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 1_floorplan

set die    [[ord::get_db_block] getDieArea]
set units  [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

proc edge_span {length span} {
  format "%.3f-%.3f" [expr {[lindex $span 0] * $length}] [expr {[lindex $span 1] * $length}]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
place_pin -pin_name core_clk -layer $pin_layer_side -location [list 0 [expr {$height / 2}]] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Channel inputs west, results east, scan south
# ----------------------------------------------------------------------------
set channel_inputs [get_ports {rst_n tap_* pix_* par_*}]
set results        [get_ports {res_*}]
set scan_ports     [get_ports {scan_en scan_in* scan_out*}]

set_io_pin_constraint -pin_names $channel_inputs -region left:[edge_span $height $input_span]
set_io_pin_constraint -pin_names $results        -region right:[edge_span $height $result_span]
set_io_pin_constraint -pin_names $scan_ports     -region bottom:[edge_span $width $scan_span]

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage 2_pins
