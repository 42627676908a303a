# ============================================================================
# 10_eco.tcl : rr_tile timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage 9_route {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed wires are timed from the route stage's SPEF, because an
# extraction in this session would drop the router's patches before the save.
read_spef $layout_dir/9_route.spef

# ----------------------------------------------------------------------------
# Violations left by the route
# ----------------------------------------------------------------------------
# Each mode is judged with scan_en held as sign-off holds it. The earlier
# stages repaired with scan_en free, and with it held at 0 some hold checks
# of the scan flops read a few ps worse.
proc eco_faults {mode} {
  global eco_hold_floor
  read_constraints $mode
  set faults {}
  if {$mode eq "func" && [worst_slack -max -corner slow] < 0} {
    lappend faults setup
  }
  foreach corner {slow fast} {
    puts "10_eco $mode $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [worst_slack -min -corner $corner]] ps"
    if {[worst_slack -min -corner $corner] < $eco_hold_floor && "hold" ni $faults} {
      lappend faults hold
    }
  }
  return $faults
}

set faults {}
foreach mode {func shift} {
  set found [eco_faults $mode]
  if {[llength $found]} {
    dict set faults $mode $found
  }
}

# Markers that the route stage's check left
set markers [router_markers $report_dir/9_route_check.rpt]
puts "10_eco: $markers router violations before"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Only cells that the repair adds, resizes or moves lose their wires; the
# rest of the routing stays as it is and the router fills in the gaps.
if {[dict size $faults] || $markers} {
  puts "10_eco: mending $faults"
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  dict for {mode found} $faults {
    read_constraints $mode
    if {"setup" in $found} {
      repair_timing -setup -setup_margin $setup_margin
    }
    if {"hold" in $found} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  detailed_placement

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  global_route -end_incremental
  puts "10_eco: $touched nets routed again"

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/10_eco_drc.rpt
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
} else {
  puts "10_eco: no violations left, the routed database stands"
}

drt::check_drc -output_file $report_dir/10_eco_check.rpt
puts "10_eco: [router_markers $report_dir/10_eco_check.rpt] router violations after"
save_stage 10_eco
