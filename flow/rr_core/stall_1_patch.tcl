# ============================================================================
# stall_1_patch.tcl : OUT_STALL patch wired onto spares of the 1.2 top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $stall_start_dir/final.odb
set report_dir $layout_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $stall_cell_list

proc plain_name {name} {
  string map {\\ {}} $name
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "stall_1: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every net whose pins change is listed for the route. A net that only
# gains loads is marked, so that its wire can be kept and extended.
set changed {}
set shrunk {}
proc changed_net {net {lost 0}} {
  global changed shrunk
  if {$net eq "NULL"} return
  if {[lsearch -exact $changed [$net getName]] < 0} {
    lappend changed [$net getName]
  }
  if {$lost && [lsearch -exact $shrunk [$net getName]] < 0} {
    lappend shrunk [$net getName]
  }
}

# Spares are dont_touch, which is lifted for the rewiring only.
proc rewire {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  changed_net $old 1
  if {$old ne "NULL"} {
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  $iterm connect $net
  changed_net $net [expr {[$iterm isOutputSignal] || [$net getWire] eq "NULL"}]
  $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Timing before the patch
# ----------------------------------------------------------------------------
# On the 1.2 top's extracted wires, in both modes
foreach corner {slow fast} {
  read_spef -corner $corner $stall_start_dir/final.spef
}
proc tight_paths {file_name} {
  set ready_paths [find_timing_paths -from [get_ports out_ready] -path_delay max -corner slow]
  set read_pin [get_pins {u_host.u_register_block.response_read_data[21]$_DFF_P_/D}]
  set out [open $file_name w]
  foreach mode {func shift} {
    read_constraints $mode
    puts $out [format "%-6s out_ready setup SS      %8.1f ps" $mode \
      [expr {[get_property [lindex [find_timing_paths -from [get_ports out_ready] -path_delay max -corner slow] 0] slack]}]]
    puts $out [format "%-6s read data 21 setup SS  %8.1f ps" $mode \
      [expr {[get_property [lindex [find_timing_paths -to $read_pin -path_delay max -corner slow] 0] slack]}]]
    puts $out [format "%-6s read data 21 from hclk %8.1f ps" $mode \
      [expr {[get_property [lindex [find_timing_paths -from [get_clocks hclk] -to $read_pin -path_delay max -corner slow] 0] slack]}]]
    puts $out [format "%-6s worst setup SS         %8.1f ps" $mode [expr {1e12 * [sta::worst_slack_cmd max]}]]
  }
  close $out
}
tight_paths $report_dir/stall_1_before.txt

# Slew at every scan_en leaf, with scan_en free of its case analysis, which
# would hold it still
read_constraints shift
unset_case_analysis [get_ports scan_en]
set se_leaves {}
foreach net [$block getNets] {
  set loads 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
    break
  }
  if {!$loads} continue
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  # Leaves of the scan_en tree alone, never a spare cluster's tie net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict set se_leaves [$net getName] [list $net [centre [$driver getInst]] $worst]
}
puts "stall_1: [dict size $se_leaves] scan_en leaves"

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
# Each used spare leaves its tie net for the patch's connections.
set flops {}
set patch_list [open $report_dir/stall_1_spares.txt w]
foreach entry $stall_cells {
  lassign $entry name role patch_name wiring
  set inst [find_instance $name]
  foreach {pin net_name} $wiring {
    rewire $inst $pin [net_named $net_name]
  }
  if {$role eq "register"} {
    lappend flops $inst
  }
  puts $patch_list [format "%-18s %-32s %s" $name $patch_name $wiring]
}
close $patch_list
foreach entry $stall_moved_pins {
  lassign $entry cell pin net_name
  rewire [find_instance $cell] $pin [net_named $net_name]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Leaves of the ungated core_clk tree: nets reached from the port through
# buffers alone.
set leaves {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set sinks 0
    set barred 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend next [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$load getMaster] getName]]} {
        incr sinks
        foreach pattern $stall_leaf_excluded {
          if {[string match $pattern [plain_name [$load getName]]]} {
            set barred 1
          }
        }
      }
    }
    if {$sinks && !$barred} {
      dict set leaves [$net getName] [list $net $sinks [centre [[$net getFirstOutput] getInst]]]
    }
  }
  set front $next
}
puts "stall_1: [dict size $leaves] leaves of the ungated core_clk tree open to the patch"

# The leaf's arrival at its sinks, SS func, before the flop joins it
proc leaf_arrival {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}
read_constraints func

set clock_report [open $report_dir/stall_1_clock.txt w]
puts $clock_report [format "%-18s %-28s %6s %8s %10s" flop leaf sinks far_um arrival_ps]
foreach inst $flops {
  set here [centre $inst]
  set best ""
  foreach name [dict keys $leaves] {
    lassign [dict get $leaves $name] net sinks point
    if {$sinks + 1 >= $stall_leaf_limit} continue
    set far [distance $here $point]
    if {$best eq "" || $far < $best_far} {
      set best $name
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "stall_1: no core_clk leaf has room"
  }
  lassign [dict get $leaves $best] net sinks point
  set arrival [leaf_arrival $best]
  rewire $inst CLK $net
  dict set leaves $best [list $net [expr {$sinks + 1}] $point]
  puts $clock_report [format "%-18s %-28s %3d+1 %8.1f %10.1f" [$inst getName] $best $sinks $best_far $arrival]
}
close $clock_report

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each flop goes into the nearest core_clk chain, ahead of the nearest chain
# flop that is no synchronizer stage. SE comes from the scan_en leaf nearby
# with the most slew margin.
set chain_file [open $stall_chain_report]
set chain_clock {}
set chains {}
set chain_of {}
set chain_point {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+scan_in} $line -> chain clock]} {
    dict set chain_clock $chain $clock
  } elseif {[regexp {^(\d+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $line -> chain order x y name]} {
    dict lappend chains $chain $name
    dict set chain_point $name [list $x $y]
    dict set chain_of $name $chain
  }
}
close $chain_file
if {![dict size $chain_of]} {
  error "stall_1: no chain rows read from $stall_chain_report"
}

set scan_report [open $report_dir/stall_1_scan.txt w]
puts $scan_report [format "%-18s %5s %-72s %-20s %8s %9s %8s" flop chain follower se_leaf slew_ps margin_ps far_um]
set inserted {}
foreach inst $flops {
  set here [centre $inst]
  set best ""
  dict for {name chain} $chain_of {
    if {[dict get $chain_clock $chain] ne "core_clk" || [string match *_stage* $name]} continue
    set far [distance $here [dict get $chain_point $name]]
    if {$best eq "" || $far < $best_far} {
      set best $name
      set best_far $far
    }
  }
  set follower [find_instance $best]
  set previous [[$follower findITerm SI] getNet]
  rewire $inst SI $previous
  rewire $follower SI [[$inst findITerm QN] getNet]
  dict set inserted $best [list $inst]

  set leaf ""
  dict for {name entry} $se_leaves {
    lassign $entry net point slew
    if {[distance $here $point] > $stall_se_reach_um} continue
    if {$leaf eq "" || $slew < $leaf_slew} {
      set leaf $name
      set leaf_slew $slew
    }
  }
  if {$leaf eq ""} {
    error "stall_1: no scan_en leaf within $stall_se_reach_um um of [$inst getName]"
  }
  rewire $inst SE [lindex [dict get $se_leaves $leaf] 0]
  puts $scan_report [format "%-18s %5d %-72s %-20s %8.1f %9.1f %8.1f" [$inst getName] [dict get $chain_of $best] $best \
    $leaf $leaf_slew [expr {$stall_slew_limit_ps - $leaf_slew}] $best_far]
}
close $scan_report

# The chain report with the spare flops in place
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %-12s %-12s %7s %s" chain clock scan_in scan_out length parity]
set lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    if {[dict exists $inserted $name]} {
      foreach inst [dict get $inserted $name] {
        incr position
        lappend lines [format "%-6d %7d %9.3f %9.3f %s" $chain $position {*}[centre $inst] [plain_name [$inst getName]]]
      }
    }
    incr position
    lappend lines [format "%-6d %7d %9s %9s %s" $chain $position {*}[dict get $chain_point $name] $name]
  }
  puts $report [format "%-6d %-8s %-12s %-12s %7d %s" $chain [dict get $chain_clock $chain] "scan_in\[$chain\]" \
    "scan_out\[$chain\]" $position [expr {$position % 2 ? "inverting" : "non-inverting"}]]
}
puts $report ""
puts $report [format "%-6s %7s %9s %9s %s" chain order x_um y_um instance]
puts $report [join $lines \n]
close $report

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set file [open $report_dir/stall_1_changed_nets.txt w]
foreach name [lsort $changed] {
  puts $file [format "%-40s %s" $name [expr {[lsearch -exact $shrunk $name] >= 0 ? "rerouted" : "extended"}]]
}
close $file
puts "stall_1: [llength $flops] flops, [llength $stall_cells] spares used, [llength $changed] nets changed"
save_stage stall_1_patch

# The patched netlist before routing is the reference of the sign-off
# equivalence check, since the spare flops keep their own names.
write_verilog -remove_cells [physical_masters] $layout_dir/stall_1_patch.v
