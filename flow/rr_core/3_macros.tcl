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
set core_width [expr {double([$core dx]) / $db_units}]
lassign [west_region $core_width $tile_width $kernel_width] strip channel approach array_offset
set array_west   [expr {$core_left + $array_offset}]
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
# Macro columns
# ----------------------------------------------------------------------------
# The first column faces east and the second west across the kernel channel,
# and the third stands flush behind the second, facing the approach. Each is
# stacked from the south edge in the order of its slots.
set wide_macros [instances_of $kernel_master]
set weight_map  [lsearch -all -inline -glob $wide_macros $weight_pattern]
if {[llength $weight_map] != 1} {
  error "macros: [llength $weight_map] weight-map macros match $weight_pattern"
}
set queues [dict create \
  kernel [lsearch -all -inline -not -exact $wide_macros [lindex $weight_map 0]] \
  weight $weight_map \
  band   [instances_of $band_master]]
set column_x [list \
  [expr {$core_left + $strip}] \
  [expr {$core_left + $strip + $kernel_width + $channel}] \
  [expr {$core_left + $strip + 2 * $kernel_width + $channel}]]
set column_orientation {MY R0 MY}
set gaps {}
foreach slots $column_slots x $column_x orientation $column_orientation {
  set y $core_bottom
  foreach slot $slots {
    set queue [dict get $queues $slot]
    if {![llength $queue]} {
      error "macros: no $slot macro left for column at $x um"
    }
    dict set queues $slot [lrange $queue 1 end]
    set height [expr {$slot eq "band" ? $band_height : $kernel_height}]
    set y [expr {ceil($y / $place_step - 1e-6) * $place_step}]
    fix_macro [lindex $queue 0] $x $y $orientation
    set y [expr {$y + $height}]
    lappend gaps [list $x $y [expr {$x + $kernel_width}] [expr {$y + $macro_gap}]]
    set y [expr {$y + $macro_gap}]
  }
  set gaps [lrange $gaps 0 end-1]
  if {$y - $macro_gap > $core_top + 0.0005} {
    error [format "macros: column at %.2f um ends %.2f um above the core" $x [expr {$y - $macro_gap - $core_top}]]
  }
}
dict for {slot queue} $queues {
  if {[llength $queue]} {
    error "macros: [llength $queue] $slot macros without a slot"
  }
}

# Gaps between stacked macros are blocked for cells
foreach gap $gaps {
  lassign $gap left bottom right top
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $db_units)}] [expr {round($bottom * $db_units)}] \
    [expr {round($right * $db_units)}] [expr {round($top * $db_units)}]]
}

puts [format "macros: %d tiles, array top at %.2f um, %d kernel-grid, 1 weight-map and %d mask-band macros, %d gaps blocked" \
  [llength $tiles] $array_top [expr {[llength $wide_macros] - 1}] [llength [instances_of $band_master]] [llength $gaps]]

save_stage 3_macros
