# ============================================================================
# 9_route.tcl : rr_tile global route, repair, detailed route and fill
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage 8_cts {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt

# ----------------------------------------------------------------------------
# Clock balance on global routes
# ----------------------------------------------------------------------------
# The placement estimate of the clock wires misses by up to 15 ps at a flop,
# so the tree is balanced again on the global routes.
balance_clock_tree -global_routing
detailed_placement
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved cells, so the nets are routed again from scratch.
global_route -verbose -congestion_report_file $report_dir/9_route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "9_route $corner on global routes: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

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
# from the database in memory.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/9_route.spef
read_spef $layout_dir/9_route.spef
foreach corner {slow fast} {
  puts "9_route $corner extracted: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/9_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/9_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_route_limits.rpt
