# ============================================================================
# 7_scan_stitch.tcl : rr_tile scan chains and scan_en tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 6_place
set report_dir $layout_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  global units
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc place_near {inst x y} {
  global units
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chains} {
  error "scan stitch: $flop_count scan flops"
}

# A column is walked in strips of two rows, each strip in the opposite
# direction of the one before.
proc walk_column {members upward} {
  global scan_strip
  set strips {}
  foreach member $members {
    dict lappend strips [expr {int(floor([lindex $member 2] / $scan_strip))}] $member
  }
  set order {}
  set forward 1
  foreach strip [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Chains split the tile into west and east halves of equal flop count. Each
# chain climbs its outer column and comes back down its inner one, so that
# both ends lie near the scan pins on the south edge.
set by_x [lsort -real -index 1 $flops]
set chain_length [expr {$flop_count / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $chain_length}]
  set last  [expr {$chain == $scan_chains - 1 ? $flop_count - 1 : $first + $chain_length - 1}]
  set half  [lrange $by_x $first $last]
  set split [expr {[llength $half] / 2}]
  set west  [lrange $half 0 [expr {$split - 1}]]
  set east  [lrange $half $split end]
  if {$chain == 0} {
    lappend chains [concat [walk_column $west 1] [walk_column $east 0]]
  } else {
    lappend chains [concat [walk_column $east 1] [walk_column $west 0]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The tie cells that held the scan outputs low go first.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %-12s %-12s %7s %s" chain scan_in scan_out length parity]
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set previous $in_net
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    incr position
    lappend lines [format "%-6d %7d %9.3f %9.3f %s" $chain $position {*}[lrange $member 1 2] [$inst getName]]
  }

  # The output port moves onto the last flop's QN net; buffer_ports below
  # puts a buffer between them.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  $out_bterm disconnect
  $out_bterm connect $previous
  odb::dbNet_destroy $out_net

  # Every SDFH inverts from SI to QN, so an odd length inverts the chain.
  set length [llength $members]
  puts $chain_report [format "%-6d %-12s %-12s %7d %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $length [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}
puts $chain_report ""
puts $chain_report [format "%-6s %7s %9s %9s %s" chain order x_um y_um instance]
puts $chain_report [join $lines \n]
close $chain_report
puts "scan stitch: $scan_chains chains of [join [lmap c $chains {llength $c}] { and }] flops"

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Repair buffered scan_en in part. Those buffers go, and the tree is built
# again from the loads by location: leaves over small squares, a trunk level
# over larger ones and a root at the port.
set scan_enable [$block findNet scan_en]
set loads {}
set dead_nets {}
set front [list $scan_enable]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        lappend next $out
        lappend dead_nets $out
        odb::dbInst_destroy $inst
      } elseif {[string match INV* $master]} {
        error "scan stitch: inverter [$inst getName] on scan_en"
      } else {
        lappend loads $iterm
      }
    }
  }
  set front $next
}
foreach iterm $loads {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
foreach net $dead_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

proc cluster {items pitch limit} {
  set cells {}
  foreach item $items {
    lassign $item object x y
    dict lappend cells [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]] $item
  }
  set groups {}
  foreach key [lsort [dict keys $cells]] {
    set members [lsort -real -index 1 [dict get $cells $key]]
    set parts [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

proc drive_group {group master_name name} {
  global block db scan_enable
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $scan_enable
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_near $buffer $x $y
  list [$buffer findITerm A] $x $y
}

set items {}
foreach iterm $loads {
  lappend items [list $iterm {*}[centre [$iterm getInst]]]
}
lassign $scan_en_leaf  leaf_master  leaf_pitch  leaf_limit
lassign $scan_en_trunk trunk_master trunk_pitch trunk_limit
set leaves {}
set index 0
foreach group [cluster $items $leaf_pitch $leaf_limit] {
  lappend leaves [drive_group $group $leaf_master scan_en_leaf_[incr index]]
}
set trunks {}
set index 0
foreach group [cluster $leaves $trunk_pitch $trunk_limit] {
  lappend trunks [drive_group $group $trunk_master scan_en_trunk_[incr index]]
}
set root [lindex [drive_group $trunks $scan_en_root scan_en_root] 0]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_near [$root getInst] [expr {[$port_box xMin] / double($units)}] [expr {[$port_box yMax] / double($units) + 1.0}]
puts [format "scan stitch: scan_en drives %d loads through %d leaves, %d trunks and a root" \
  [llength $loads] [llength $leaves] [llength $trunks]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# scan_en is under case analysis and keeps its own root buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_scan_stitch
