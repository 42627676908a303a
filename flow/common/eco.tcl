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

# Hold buffers, from this round's repair or earlier ones, can sit on paths
# that miss setup. Each one on such a path is taken out when its endpoints
# keep the hold margin at the fast corner without its delay. The cells on its nets are
# named in the returned list, so that their wires are routed again.
proc trim_hold_buffers {margin} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    sta::with_output_to_variable text [list report_checks -path_delay max -corner slow -to $endpoint]
    foreach {all name} [regexp -all -inline {\s(hold\d+)/Y} $text] {
      dict set candidates $name 1
    }
  }
  set block [ord::get_db_block]
  set neighbours {}
  set removed 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set hold  [get_property $output slack_min]
    if {$hold - max($delay, 0.0) < $margin} continue
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
      lappend neighbours [[$iterm getInst] getName]
    }
    remove_buffers $name
    incr removed
  }
  puts "eco: $removed of [dict size $candidates] hold buffers on setup misses taken out"
  lsort -unique [lsearch -all -inline -not -exact $neighbours {}]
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
  set rewire {}
  dict for {mode found} $faults {
    read_constraints $mode
    if {"ports" in $found} {
      balance_port_registers core_clk $::core_clock_ports extracted $::port_register_tolerance \
        $::port_register_rounds $::clock_delay_cells
      read_constraints $mode
    }
    if {"setup" in $found} {
      repair_timing -setup -setup_margin $::setup_margin
    }
    # Only the ends under the margin are mended. Padding the ends that meet
    # it narrowly took 3,200 buffers on the layout of commit b04b176 and
    # turned +12.9 ps of setup into -56.9 ps on the out_ready paths.
    if {"hold" in $found} {
      repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
    }
  }
  # Hold buffers can push a path past setup, so setup is judged again after
  # the hold repairs, and mended with the hold buffers on its misses.
  read_constraints func
  if {[worst_slack -max -corner slow] < 0} {
    puts "eco: setup [format %.1f [worst_slack -max -corner slow]] ps after the hold repair"
    repair_timing -setup -setup_margin $::setup_margin
    set rewire [trim_hold_buffers $::hold_margin]
  }
  # A hard blockage over the free rows is held only while the cells are
  # legalized, so that the fill still covers those rows afterwards.
  set free_rows {}
  if {[info exists ::eco_free_rows]} {
    lassign $::eco_free_rows x_low y_low x_high y_high
    set free_rows [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  }
  detailed_placement
  if {$free_rows ne ""} {
    odb::dbBlockage_destroy $free_rows
  }

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $rewire &&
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
