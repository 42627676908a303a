# ============================================================================
# 6_place.tcl : rr_tile placement and timing before the clock tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_swap
set report_dir $layout_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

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
