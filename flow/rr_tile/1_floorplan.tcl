# ============================================================================
# 1_floorplan.tcl : rr_tile outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block    [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set assigned {}

# ----------------------------------------------------------------------------
# Unit tracing and areas
# ----------------------------------------------------------------------------
# A unit's flops and clock gates are found by name, and the logic between
# them by tracing from these to the next registers on either side, because
# synthesis keeps names only on registers. Areas count each flop as its scan
# twin.
proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc trace_unit {prefix} {
  global block assigned
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix [string map {\\ {}} $name]] == 0 && ![dict exists $assigned $name]} {
      dict set members $name $inst
    }
  }
  set front [dict values $members]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
        if {[$net getName] eq "scan_en"} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $members $name] || [dict exists $assigned $name] || [is_register $neighbour]} continue
          dict set members $name $neighbour
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  foreach name [dict keys $members] {
    dict set assigned $name 1
  }
  return [dict values $members]
}

proc scan_mapped_area {insts} {
  global db_units
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / $db_units / $db_units}
}

proc add_fence {name members left bottom right top} {
  global block db_units
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round($left * $db_units)}]  [expr {round($bottom * $db_units)}] \
    [expr {round($right * $db_units)}] [expr {round($top * $db_units)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: fence %-10s %5d cells in %.2f x %.2f um at (%.2f, %.2f)" \
    $name [llength $members] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

# ----------------------------------------------------------------------------
# Scan-mapped cell area
# ----------------------------------------------------------------------------
set cell_area [scan_mapped_area [$block getInsts]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_area  [expr {$cell_area * $growth_allowance / $target_utilization}]
set steps      [expr {int(floor(sqrt($core_area / 2.0) / $core_step))}]
set core_width [expr {$steps * $core_step}]
set core_height [expr {2 * $core_width}]

# The die keeps 1:2 too, since the vertical margins are twice the horizontal.
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Register file in the middle row, west of the shared unit
set centre_y      [expr {$core_margin_y + $core_height / 2}]
set column_left   [expr {$core_margin_x + [lindex $regfile_span 0] * $core_width}]
set column_right  [expr {$core_margin_x + [lindex $regfile_span 1] * $core_width}]
set column_width  [expr {$column_right - $column_left}]
set regfile_cells [trace_unit $regfile_prefix]
set regfile_height [expr {[scan_mapped_area $regfile_cells] * $growth_allowance / $regfile_density / $column_width}]
add_fence regfile $regfile_cells $column_left [expr {$centre_y - $regfile_height / 2}] \
  $column_right [expr {$centre_y + $regfile_height / 2}]

# The shared unit is traced ahead of the lanes, so that its lane select logic
# stays with it.
set shared_cells [trace_unit $shared_prefix]

# Lanes stacked away from the register file, the first half above it
set lane_cells {}
for {set lane 0} {1} {incr lane} {
  set cells [trace_unit [format $lane_prefix $lane]]
  if {![llength $cells]} break
  lappend lane_cells $cells
}
set lanes [llength $lane_cells]
if {$lanes < 2} {
  error "floorplan: $lanes lanes found under $lane_prefix"
}
set above_edge [expr {$centre_y + $regfile_height / 2}]
set below_edge [expr {$centre_y - $regfile_height / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set cells  [lindex $lane_cells $lane]
  set height [expr {[scan_mapped_area $cells] * $growth_allowance / $lane_density / $column_width}]
  if {$lane < $lanes / 2} {
    set bottom [expr {$above_edge + $fence_gap}]
    set above_edge [expr {$bottom + $height}]
  } else {
    set bottom [expr {$below_edge - $fence_gap - $height}]
    set below_edge $bottom
  }
  add_fence lane$lane $cells $column_left $bottom $column_right [expr {$bottom + $height}]
}
if {$above_edge > $core_margin_y + $core_height || $below_edge < $core_margin_y} {
  error [format "floorplan: the lanes need %.2f um of %.2f" [expr {$above_edge - $below_edge}] $core_height]
}

# Shared unit at the middle of the east edge
set shared_left  [expr {$column_right + $fence_gap}]
set shared_right [expr {$core_margin_x + $core_width}]
set shared_height [expr {[scan_mapped_area $shared_cells] * $growth_allowance / $shared_density / ($shared_right - $shared_left)}]
if {$shared_height > $core_height} {
  error [format "floorplan: the shared unit needs %.2f um of %.2f" $shared_height $core_height]
}
add_fence shared $shared_cells $shared_left [expr {$centre_y - $shared_height / 2}] \
  $shared_right [expr {$centre_y + $shared_height / 2}]

puts [format "floorplan: scan-mapped area %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

save_stage 1_floorplan
