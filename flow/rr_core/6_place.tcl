# ============================================================================
# 6_place.tcl : rr_core placement and timing before the clock tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_swap
set report_dir $layout_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Channel-head registers
# ----------------------------------------------------------------------------
# The column stages' feed registers are placed at the head of the channel
# west of their column and the result registers at the head of the channel
# east of it, in free sites of the band rows, and fixed there. Fixed cells
# stand in for fences at this level, because with fences the placer drew the
# top's other logic to the east edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set array_top -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
  }
}
set channel [expr {[[[$block findInst u_tile_1] getBBox] xMin] - [[[$block findInst u_tile_0] getBBox] xMax]}]

# Free sites by row, as lists of occupied spans
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $array_top} continue
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $rows]]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

proc preplace {names centre} {
  global block rows row_heights occupied head_width units site_width
  set left  [expr {$centre - round($head_width * $units / 2)}]
  set right [expr {$centre + round($head_width * $units / 2)}]
  set queue $names
  foreach y $row_heights {
    set x $left
    while {[llength $queue]} {
      set inst  [$block findInst [lindex $queue 0]]
      set width [[$inst getMaster] getWidth]
      set fits 0
      foreach span [dict get $rows $y] {
        lassign $span row_left row_right orient
        set x [expr {$row_left + (($x - $row_left + $site_width - 1) / $site_width) * $site_width}]
        if {$x >= $row_left && $x + $width <= $row_right} {
          set fits 1
          break
        }
      }
      if {$x + $width > $right} break
      set clash 0
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set clash [lindex $span 1]
          }
        }
      }
      if {!$fits || $clash} {
        set x [expr {$clash ? $clash : $x + $site_width}]
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
    if {![llength $queue]} return
  }
  error "place: no room for [llength $queue] channel-head registers at [expr {$centre / double($units)}] um"
}

proc registers_under {prefixes} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        lappend found [$inst getName]
      }
    }
  }
  lsort -dictionary $found
}

for {set column 0} {$column < $tile_columns} {incr column} {
  set box    [[$block findInst u_tile_$column] getBBox]
  set feed   [registers_under [lmap prefix $feed_prefixes {format $prefix $column}]]
  set result [registers_under [lmap prefix $result_prefixes {format $prefix $column}]]
  if {![llength $feed] || ![llength $result]} {
    error "place: column $column has [llength $feed] feed and [llength $result] result registers"
  }
  preplace $feed   [expr {[$box xMin] - $channel / 2}]
  preplace $result [expr {[$box xMax] + $channel / 2}]
  set_dont_touch [get_cells [concat $feed $result]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in func mode, so its net is only buffered
# when the case ports are named.
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# Setup repair with ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Further setup repair
# ----------------------------------------------------------------------------
# The first repair stops early while the placement is rough. Rounds on the
# legal placement, each after the timer-judged moves of late cells, close
# what is left, so they run until setup is met or the rounds run out.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -placement
  if {[worst_slack -max] >= 0} break
  improve_placement -timing_only
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock > $report_dir/6_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/6_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_limits.rpt
report_cell_usage > $report_dir/6_place_cells.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set utilization [expr {100.0 * $area * $units * $units / [$core dx] / [$core dy]}]
set figures [open $report_dir/6_place_figures.txt w]
puts $figures [format "%-16s %.1f" wns_ps [worst_slack -max]]
puts $figures [format "%-16s %.1f" tns_ps [total_negative_slack -max]]
puts $figures [format "%-16s %.1f" utilization_pct $utilization]
puts $figures [format "%-16s %d" cells $cells]
close $figures

save_stage 6_place
