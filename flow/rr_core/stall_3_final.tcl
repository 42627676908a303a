# ============================================================================
# stall_3_final.tcl : rr_core release 1.3 final database and figures
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]
source flow/common/clock_balance.tcl

set ::clock_tree_built 1
open_stage stall_2_route {slow fast}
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
# Cells leave out taps, fillers, tiles, SRAMs and the spares, which are
# counted apart. Utilization counts every instance but the fillers over the
# core, spares included.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  0.0
set cells 0
set spare_area  0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
    incr spare_count
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set utilization [expr {100.0 * $area * $units * $units / [$core dx] / [$core dy]}]

# Timing on the extracted wires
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
puts $figures [format "%-16s %.1f" area_um2 [expr {$area - $spare_area}]]
puts $figures [format "%-16s %.1f" utilization_pct $utilization]
puts $figures [format "%-16s %d" cells $cells]
puts $figures [format "%-16s %d" spare_cells $spare_count]
puts $figures [format "%-16s %.2f" spare_area_um2 $spare_area]
close $figures
puts [format "stall_3_final: %d cells and %d spares, %.1f%% utilization" $cells $spare_count $utilization]

# ----------------------------------------------------------------------------
# Tight paths after the patch
# ----------------------------------------------------------------------------
set read_pin [get_pins {u_host.u_register_block.response_read_data[21]$_DFF_P_/D}]
set out [open $report_dir/stall_3_after.txt w]
foreach mode {func shift} {
  read_constraints $mode
  puts $out [format "%-6s out_ready setup SS      %8.1f ps" $mode \
    [get_property [lindex [find_timing_paths -from [get_ports out_ready] -path_delay max -corner slow] 0] slack]]
  puts $out [format "%-6s read data 21 setup SS  %8.1f ps" $mode \
    [get_property [lindex [find_timing_paths -to $read_pin -path_delay max -corner slow] 0] slack]]
  puts $out [format "%-6s worst setup SS         %8.1f ps" $mode [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
close $out

# ----------------------------------------------------------------------------
# Clock and scan_en leaves after the patch
# ----------------------------------------------------------------------------
# Latest clock arrival at each used leaf's sinks (SS, func), and the worst
# slew at each used scan_en leaf with scan_en free of its case analysis
proc worst_pin {net_name property} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}
set out [open $report_dir/stall_3_leaves.txt w]
read_constraints func
foreach line [lrange [split [string trim [read [open $report_dir/stall_1_clock.txt]]] \n] 1 end] {
  lassign $line flop leaf
  puts $out [format "clock    %-18s %-28s arrival_ps %8.1f" $flop $leaf [worst_pin $leaf arrival_max_rise]]
}
read_constraints shift
unset_case_analysis [get_ports scan_en]
foreach line [lrange [split [string trim [read [open $report_dir/stall_1_scan.txt]]] \n] 1 end] {
  lassign $line flop chain follower leaf
  puts $out [format "scan_en  %-18s %-28s slew_ps    %8.1f" $flop $leaf [worst_pin $leaf slew_max]]
}
close $out
