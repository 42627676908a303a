# ============================================================================
# 10_eco.tcl : rr_core timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source flow/common/eco.tcl

set ::clock_tree_built 1
open_stage 9_route {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed wires are timed from the route stage's SPEF, read for each
# corner, because an extraction in this session would drop the router's
# patches before the save.
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/9_route.spef
}

# ----------------------------------------------------------------------------
# Violations left by the route
# ----------------------------------------------------------------------------
set faults {}
foreach mode {func shift} {
  set found [eco_faults $mode]
  if {[llength $found]} {
    dict set faults $mode $found
  }
}

# Port registers off the mean arrival once the wires are extracted
source flow/common/clock_balance.tcl
read_constraints func
set early [port_registers_early core_clk $core_clock_ports $port_register_tolerance]
puts "10_eco: $early port registers early on the extracted clock"
if {$early} {
  dict set faults func [linsert [expr {[dict exists $faults func] ? [dict get $faults func] : {}}] 0 ports]
}

set markers [router_markers $report_dir/9_route_check.rpt]
puts "10_eco: $markers router violations before"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
if {[dict size $faults] || $markers} {
  puts "10_eco: mending $faults"
  eco_patch $faults $report_dir/10_eco_drc.rpt
} else {
  puts "10_eco: no violations left, the routed database stands"
}

drt::check_drc -output_file $report_dir/10_eco_check.rpt
puts "10_eco: [router_markers $report_dir/10_eco_check.rpt] router violations after"
save_stage 10_eco
