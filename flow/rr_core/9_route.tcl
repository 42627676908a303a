# ============================================================================
# 9_route.tcl : rr_core global route, repair, detailed route and fill
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source flow/common/clock_balance.tcl

set ::clock_tree_built 1
open_stage 8_cts {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt

# ----------------------------------------------------------------------------
# Clock balance on global routes
# ----------------------------------------------------------------------------
set sinks [core_clock_sinks slow]
balance_sinks $sinks -global_routing $balance_aim $balance_rounds $clock_delay_cells
read_constraints
balance_port_registers core_clk $core_clock_ports -global_routing $port_register_tolerance \
  $port_register_rounds $clock_delay_cells
detailed_placement
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# As after the tree, setup is repaired with scan_en held and hold with it
# free.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
read_constraints

# The repairs moved cells, so the nets are routed again from scratch.
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "9_route $corner on global routes: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
lassign [clock_spread $sinks] earliest latest
puts [format "9_route: core_clk at SS from %.1f to %.1f ps on global routes" $earliest $latest]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit sets no antenna rules, so the check finds nothing today. It stays
# so that a rule added to the LEF shows.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas
  set antennas [check_antennas]
}
puts "9_route: $antennas antenna violations on global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/9_route_drc.rpt
set antennas [check_antennas -report_file $report_dir/9_route_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells carry M1 that can break spacing to wires
# routed before them.
filler_placement $filler_masters
global_connect
check_placement -verbose

drt::check_drc -output_file $report_dir/9_route_check.rpt
set violations [router_markers $report_dir/9_route_check.rpt]
puts "9_route: $violations router violations, $antennas antenna violations"

save_stage 9_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Extraction comes after the save, because it drops the router's patches
# from the database in memory. M8 and M9 carry only the grid, and get the
# extraction rules' resistance, since the platform gives them none.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/9_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/9_route.spef
}

# The port budgets' reference register is chosen when the SDC is read, so
# the SDC is read again on the extracted wires.
read_constraints
foreach corner {slow fast} {
  puts "9_route $corner extracted: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
lassign [clock_spread $sinks] earliest latest
puts [format "9_route: core_clk at SS from %.1f to %.1f ps extracted" $earliest $latest]
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/9_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/9_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_route_limits.rpt
