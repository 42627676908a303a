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
# West to east: the host strip, two kernel-grid columns facing a channel,
# the third column flush with the second, the approach to the array and the
# tile array with a feed channel west of each column and a result channel
# east of the last.
set array_west  [expr {$west_strip + 3 * $kernel_width + $kernel_channel + $array_approach}]
set array_width [expr {$tile_columns * $tile_width + ($tile_columns + 1) * $tile_channel}]
set core_width  [expr {ceil(($array_west + $array_width + $east_margin) / 0.054) * 0.054}]

# South to north: the scan margin, the tile rows, the band logic and the
# mask-band row.
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $tile_channel}]
set core_height  [expr {ceil(($south_margin + $array_height + $band_logic_height + $band_height) / 2.16) * 2.16}]

set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area * $growth_allowance + $macro_area) / $core_area}]
if {$utilization > $target_utilization} {
  error [format "floorplan: %.1f%% over the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros and tiles %.1f um2, core %.2f x %.2f um, %.1f%% with growth" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

save_stage 1_floorplan
