# ============================================================================
# 3_macros.tcl : rr_core tile array and SRAM macros
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 2_pins

set db       [ord::get_db]
set block    [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $db_units}]
set core_bottom [expr {double([$core yMin]) / $db_units}]
set core_top    [expr {double([$core yMax]) / $db_units}]

proc master_size {name} {
  global db db_units
  set master [$db findMaster $name]
  list [expr {double([$master getWidth]) / $db_units}] [expr {double([$master getHeight]) / $db_units}]
}
lassign [master_size $tile_master]   tile_width tile_height
lassign [master_size $kernel_master] kernel_width kernel_height
lassign [master_size $band_master]   band_width band_height

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc fix_macro {name x y orientation} {
  global block
  set location [list [format %.3f $x] [format %.3f $y]]
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
# Pitches are rounded down to the track step, so no channel grows past its
# width.
set tiles [instances_of $tile_master]
if {[llength $tiles] != $tile_columns * $tile_rows} {
  error "macros: [llength $tiles] tiles, the array holds [expr {$tile_columns * $tile_rows}]"
}
set array_west   [expr {$core_left + $west_strip + 3 * $kernel_width + $kernel_channel + $array_approach}]
set column_pitch [expr {floor(($tile_width + $tile_channel) / $place_step) * $place_step}]
set row_pitch    [expr {floor(($tile_height + $tile_channel) / $place_step) * $place_step}]
set first_x      [snap [expr {$array_west + $tile_channel}]]
set last_row_y   [snap [expr {$core_bottom + $south_margin}]]
foreach name $tiles {
  if {![regexp {u_tile_([0-9]+)} $name -> index]} {
    error "macros: tile $name has no index"
  }
  set column [expr {$index % $tile_columns}]
  set row    [expr {$index / $tile_columns}]
  set x [expr {$first_x + $column * $column_pitch}]
  set y [expr {$last_row_y + ($tile_rows - 1 - $row) * $row_pitch}]
  fix_macro $name $x $y R0
}
set array_top [expr {$last_row_y + ($tile_rows - 1) * $row_pitch + $tile_height}]

# ----------------------------------------------------------------------------
# Kernel grid and weight map
# ----------------------------------------------------------------------------
# Three columns of three, stacked from the south edge. The first column
# faces east and the second west across the kernel channel, and the third
# stands flush behind the second, facing the array. A gap of one row pair is
# left between stacked macros, because the top pin of each touches its edge
# and the router shorted it to the macro above.
set wide_macros [instances_of $kernel_master]
set weight_map  [lsearch -all -inline -glob $wide_macros $weight_pattern]
if {[llength $weight_map] != 1} {
  error "macros: [llength $weight_map] weight-map macros match $weight_pattern"
}
set kernel_grid [lsearch -all -inline -not -exact $wide_macros [lindex $weight_map 0]]
set column_x [list \
  [expr {$core_left + $west_strip}] \
  [expr {$core_left + $west_strip + $kernel_width + $kernel_channel}] \
  [expr {$core_left + $west_strip + 2 * $kernel_width + $kernel_channel}]]
set column_orientation {MY R0 MY}
set slot 0
foreach name [concat $kernel_grid $weight_map] {
  set column [expr {$slot / 3}]
  set y [snap [expr {$core_bottom + ($slot % 3) * ($kernel_height + $kernel_gap)}]]
  fix_macro $name [lindex $column_x $column] $y [lindex $column_orientation $column]
  incr slot
}

# ----------------------------------------------------------------------------
# Mask band
# ----------------------------------------------------------------------------
# One row flush with the north edge, centred over the array. Pairs face each
# other across a band channel and stand back to back between channels.
set band_macros [instances_of $band_master]
set row_width [expr {[llength $band_macros] * $band_width + [llength $band_macros] / 2 * $band_channel}]
set x [expr {$array_west + ($tile_columns * $tile_width + ($tile_columns + 1) * $tile_channel - $row_width) / 2}]
set y [expr {$core_top - $band_height}]
set slot 0
foreach name $band_macros {
  if {$slot % 2} {
    fix_macro $name $x $y R0
    set x [expr {$x + $band_width}]
  } else {
    fix_macro $name $x $y MY
    set x [expr {$x + $band_width + $band_channel}]
  }
  incr slot
}

puts [format "macros: %d tiles, array top at %.2f um, %d kernel-grid, 1 weight-map and %d mask-band macros" \
  [llength $tiles] $array_top [llength $kernel_grid] [llength $band_macros]]

save_stage 3_macros
