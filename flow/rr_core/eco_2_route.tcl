# ============================================================================
# eco_2_route.tcl : incremental route of the CLIPPED patch nets
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set ::clock_tree_built 1
open_stage eco_1_patch {slow fast}
set report_dir $layout_dir/reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------
# Every net on a new cell lost or gained a pin, so its wire goes. The router
# loads all other wires as they are.
set new_cells {}
set record [open $report_dir/eco_patch.txt]
foreach line [split [read $record] \n] {
  if {[regexp {^cell (\S+)} $line -> name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in eco_1_patch"
    }
    lappend new_cells $inst
  }
}
close $record
if {![llength $new_cells]} {
  error "eco: no new cells read from $report_dir/eco_patch.txt"
}

set cleared {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} continue
    dict set cleared [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $cleared] nets of the patch to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -verbose -congestion_report_file $report_dir/eco_2_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "eco_2 $corner on global routes: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -path_delay max -corner slow -through [get_pins eco_strobe_repeater_0_1/A] -format full_clock \
  > $report_dir/eco_2_strobe_grt.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_2_drc.rpt
set antennas [check_antennas -report_file $report_dir/eco_2_antennas.rpt]
filler_placement $filler_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/eco_2_check.rpt
set violations [router_markers $report_dir/eco_2_check.rpt]
puts "eco_2: $violations router violations, $antennas antenna violations"
save_stage eco_2_route

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/eco_2_route.spef
}
read_constraints
foreach corner {slow fast} {
  puts "eco_2 $corner extracted: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/eco_2_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/eco_2_hold.rpt
report_checks -path_delay max -corner slow -through [get_pins eco_strobe_repeater_0_1/A] -format full_clock \
  > $report_dir/eco_2_strobe.rpt
