# ============================================================================
# eco.tcl : timing ECO on a routed database
# ============================================================================

# The caller defines read_constraints, and sets ::eco_hold_floor,
# ::setup_margin, ::hold_margin, ::signal_layers and ::filler_masters.

# Each mode is judged with scan_en held as sign-off holds it.
proc eco_faults {mode} {
  read_constraints $mode
  set faults {}
  if {$mode eq "func" && [worst_slack -max -corner slow] < 0} {
    lappend faults setup
  }
  foreach corner {slow fast} {
    puts "eco $mode $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [worst_slack -min -corner $corner]] ps"
    if {[worst_slack -min -corner $corner] < $::eco_hold_floor && "hold" ni $faults} {
      lappend faults hold
    }
  }
  return $faults
}

# Only cells that the repair adds, resizes or moves lose their wires; the
# rest of the routing stays as it is and the router fills in the gaps.
proc eco_patch {faults report} {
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
      repair_timing -setup -setup_margin $::setup_margin
    }
    if {"hold" in $found} {
      repair_timing -hold -hold_margin $::hold_margin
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
  puts "eco: $touched nets routed again"

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report
  filler_placement $::filler_masters
  global_connect
  check_placement -verbose
}
