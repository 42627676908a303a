# ============================================================================
# eco_4_final.tcl : ECO final database, netlist and figures
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source flow/common/clock_balance.tcl

set ::clock_tree_built 1
open_stage eco_3_repair {slow fast}
set report_dir $layout_dir/reports

# ----------------------------------------------------------------------------
# Final views of the layout
# ----------------------------------------------------------------------------
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog -remove_cells [physical_masters] $layout_dir/final.v

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Cells leave out taps, fillers, tiles and SRAMs. Utilization counts every
# instance but the fillers over the core.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set utilization [expr {100.0 * $area * $units * $units / [$core dx] / [$core dy]}]

# Timing on the extracted wires in func mode, then hold in shift mode. The
# database is already written, so the extraction may drop the router's
# patches in memory.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}

# The port budgets' reference register is chosen when the SDC is read, so
# the SDC is read again on the extracted wires.
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
set figures [open $report_dir/final_figures.txt w]
foreach corner {slow fast} {
  puts $figures [format "%-16s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
  puts $figures [format "%-16s %.1f" tns_${corner}_ps [total_negative_slack -max -corner $corner]]
  puts $figures [format "%-16s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
}
lassign [clock_spread [core_clock_sinks slow]] earliest latest
puts $figures [format "%-16s %.1f" clock_first_ps $earliest]
puts $figures [format "%-16s %.1f" clock_last_ps $latest]
read_constraints shift
foreach corner {slow fast} {
  puts $figures [format "%-16s %.1f" setup_shift_${corner}_ps [worst_slack -max -corner $corner]]
  puts $figures [format "%-16s %.1f" hold_shift_${corner}_ps [worst_slack -min -corner $corner]]
}
puts $figures [format "%-16s %.1f" area_um2 $area]
puts $figures [format "%-16s %.1f" utilization_pct $utilization]
puts $figures [format "%-16s %d" cells $cells]
close $figures
puts [format "eco_4_final: %d cells, %.1f um2, %.1f%% utilization" $cells $area $utilization]
