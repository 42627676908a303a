# ============================================================================
# 1_floorplan.tcl : rr_core outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints

set db        [ord::get_db]
set block     [ord::get_db_block]
set db_units  [$block getDbUnitsPerMicron]

proc master_size {name} {
  global db db_units
  set master [$db findMaster $name]
  list [expr {double([$master getWidth]) / $db_units}] [expr {double([$master getHeight]) / $db_units}]
}
lassign [master_size $tile_master]   tile_width tile_height
lassign [master_size $kernel_master] kernel_width kernel_height
lassign [master_size $band_master]   band_width band_height

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The area fixes the core. Its height is the taller of the tile array with
# the south margin and the north strip, and the macro columns; its width
# follows, and the west region takes what the array leaves.
set core_area [expr {($cell_area * $growth_allowance + $macro_area) / $target_utilization}]

set row_pitch    [expr {floor(($tile_height + $tile_channel) / $place_step) * $place_step}]
set array_stack  [expr {$south_margin + ($tile_rows - 1) * $row_pitch + $tile_height + $north_strip}]
set column_stack 0.0
foreach slots $column_slots {
  set stack [expr {([llength $slots] - 1) * $macro_gap}]
  foreach slot $slots {
    set stack [expr {$stack + ($slot eq "band" ? $band_height : $kernel_height)}]
  }
  set column_stack [expr {max($column_stack, $stack)}]
}
set core_height [expr {ceil(max($array_stack, $column_stack) / 2.16) * 2.16}]
set core_width  [expr {round($core_area / $core_height / 0.054) * 0.054}]
lassign [west_region $core_width $tile_width $kernel_width] strip channel approach array_west

set utilization [expr {($cell_area * $growth_allowance + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros and tiles %.1f um2, core %.2f x %.2f um, %.1f%% with growth" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
puts [format "floorplan: host strip %.2f um, kernel channel %.2f um, approach %.2f um, array from %.2f um" \
  $strip $channel $approach $array_west]

save_stage 1_floorplan
