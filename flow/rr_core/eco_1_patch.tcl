# ============================================================================
# eco_1_patch.tcl : CLIPPED patch placed into the routed release 1.0 top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source flow/common/scan.tcl

set ::clock_tree_built 1
read_libraries slow
read_db $eco_start_dir/final.odb
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $eco_cell_list

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc plain_name {name} {
  string map {\\ {}} $name
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set start_cells {}
set registers {}
set by_plain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  set name [plain_name [$inst getName]]
  dict set by_plain $name $inst
  set dollar [string first \$ $name]
  if {$dollar > 0} {
    dict lappend registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base] || [llength [dict get $::registers $base]] != 1} {
    error "eco: no single register $base in the start database"
  }
  lindex [dict get $::registers $base] 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name [$inst getName]]/$pin has no net"
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc anchor_of {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend points [centre $inst]
    }
  }
  if {![llength $points]} {
    error "eco: nothing matches $pattern"
  }
  mean_of $points
}

# ----------------------------------------------------------------------------
# Port nets of the patch
# ----------------------------------------------------------------------------
# Registers are read at QN, the only output of the kit's scan flop. out_ready
# is tapped at the port, ahead of its port buffer, so that the 1.0 net behind
# the buffer keeps its wire.
set bind {}
dict set bind rr_clip_strobe_eco port_valid_n [pin_net [register u_output_unit.port_valid] QN]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set bind rr_clip_strobe_eco "port_data_n\[$bit\]" [pin_net [register "u_output_unit.port_data\[$bit\]"] QN]
}
set ready_net [[$block findBTerm out_ready] getNet]
set ready_loads [$ready_net getITerms]
set ready_buffer [[lindex $ready_loads 0] getInst]
if {[llength $ready_loads] != 1 || ![string match BUF* [[$ready_buffer getMaster] getName]]} {
  error "eco: out_ready does not end on one port buffer"
}
dict set bind rr_clip_strobe_eco out_ready $ready_net

dict set bind rr_clip_count_eco core_reset_active [pin_net [register u_reset.u_core_reset_sync.second_stage] QN]
dict set bind rr_clip_count_eco run_start_next [pin_net [register u_host.u_register_block.run_start] D]
dict set bind rr_clip_count_eco capture [pin_net [$block findInst u_host.u_register_block.u_word_gate.u_icg] ENA]
dict set bind rr_clip_count_eco request_write_n [pin_net [register u_host.u_ahb_slave.request_write] QN]
dict set bind rr_clip_count_eco "memory_select_n\[1\]" [pin_net [register "u_host.u_ahb_slave.request_address\[15\]"] QN]
dict set bind rr_clip_count_eco "memory_select_n\[0\]" [pin_net [register "u_host.u_ahb_slave.request_address\[14\]"] QN]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set bind rr_clip_count_eco "register_index_n\[$bit\]" \
    [pin_net [register "u_host.u_ahb_slave.request_address\[[expr {$bit + 2}]\]"] QN]
}

set hresetn_net [[$block findBTerm hresetn] getNet]
dict set bind rr_clip_write_eco hresetn $hresetn_net
dict set bind rr_clip_write_eco decode [pin_net [$block findInst u_host.u_ahb_slave.u_data_gate.u_icg] ENA]
dict set bind rr_clip_write_eco request_write_n [pin_net [register u_host.u_ahb_slave.request_write] QN]
dict set bind rr_clip_write_eco request_n [pin_net [register u_host.u_ahb_slave.request] QN]
for {set bit 0} {$bit < 14} {incr bit} {
  dict set bind rr_clip_write_eco "request_address_n\[$bit\]" \
    [pin_net [register "u_host.u_ahb_slave.request_address\[[expr {$bit + 2}]\]"] QN]
}

# The three AHB slave registers that a refused write steers, and the read
# data register, keep their 1.0 inputs as terms of the new logic.
set steered_pins {}
foreach {port base} {
  "state_next\[0\]" "u_host.u_ahb_slave.slave_state\[0\]"
  "state_next\[1\]" "u_host.u_ahb_slave.slave_state\[1\]"
  hresp_next          u_host.u_ahb_slave.hresp
  request_next        u_host.u_ahb_slave.request
} {
  set pin [[register $base] findITerm D]
  dict set bind rr_clip_write_eco $port [$pin getNet]
  set output [string map {_next _eco} $port]
  set net [new_net "eco_[string map {[ _ ] {}} $output]"]
  dict set bind rr_clip_write_eco $output $net
  lappend steered_pins $pin $net
}

# The read data register keeps its 1.0 input as one term of the new OR.
set read_data_pins {}
for {set bit 0} {$bit < 15} {incr bit} {
  set pin [[register "u_host.u_register_block.response_read_data\[$bit\]"] findITerm D]
  dict set bind rr_clip_count_eco "read_data_next\[$bit\]" [$pin getNet]
  dict set bind rr_clip_count_eco "read_data_eco\[$bit\]" [new_net "eco_read_data_$bit"]
  lappend read_data_pins $pin
}

# Tap buffers beside the drivers of the tapped inputs
set tap_points {}
foreach entry $tapped_inputs {
  lassign $entry module pattern master_name
  foreach port [dict keys [dict get $bind $module] $pattern] {
    set net [dict get $bind $module $port]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set point [centre [$driver getInst]]
    } elseif {[llength [$net getITerms]] == 1} {
      set point [centre [[lindex [$net getITerms] 0] getInst]]
    } else {
      error "eco: $module $port has no driver"
    }
    set name "eco_tap_[string map {[ _ ] {}} $port]"
    dict set tap_points $name [list $master_name $net $point]
    dict set bind $module $port [new_net "${name}_net"]
  }
}

# ----------------------------------------------------------------------------
# Strobe route
# ----------------------------------------------------------------------------
# The route of run_done runs from its register through its buffer chain to
# the register block. The strobes take the same corners.
set strobe_anchor_point [anchor_of $strobe_anchor]
set count_anchor_point  [anchor_of $count_anchor]
set write_anchor_point  [anchor_of $write_anchor]
set route_start [lindex [dict get $registers [string map {* {}} $route_register]] 0]
set route_points [list $strobe_anchor_point [centre $route_start]]
set net [pin_net $route_start QN]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      set next $load
    }
  }
  if {$next eq ""} break
  lappend route_points [centre $next]
  set net [pin_net $next Y]
}
lappend route_points $count_anchor_point
puts "eco: strobe route through [expr {[llength $route_points] - 2}] points of run_done"

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc point_along {points offset} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set leg [distance $a $b]
    if {$offset <= $leg && $leg > 0} {
      set share [expr {$offset / $leg}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                   [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set offset [expr {$offset - $leg}]
  }
  lindex $points end
}

set route_length 0.0
foreach a [lrange $route_points 0 end-1] b [lrange $route_points 1 end] {
  set route_length [expr {$route_length + [distance $a $b]}]
}
set repeaters_each [expr {int(ceil($route_length / $repeater_step)) - 1}]
puts [format "eco: strobe route %.1f um, %d repeaters a strobe" $route_length $repeaters_each]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set new_cells {}
set new_flops {}
set fixed_points {}

proc add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  lappend ::new_cells $inst
  return $inst
}

dict for {name tap} $tap_points {
  lassign $tap master_name net point
  set inst [add_cell $name $master_name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect [new_net "${name}_net"]
  dict set fixed_points [$inst getName] $point
}

for {set strobe 0} {$strobe < 2} {incr strobe} {
  set net [new_net "eco_clip_strobe_n_${strobe}_0"]
  dict set bind rr_clip_strobe_eco "clip_strobe_n\[$strobe\]" $net
  for {set index 1} {$index <= $repeaters_each} {incr index} {
    set inst [add_cell "eco_strobe_repeater_${strobe}_$index" $repeater_master]
    [$inst findITerm A] connect $net
    set net [new_net "eco_clip_strobe_n_${strobe}_$index"]
    [$inst findITerm Y] connect $net
    dict set fixed_points [$inst getName] \
      [point_along $route_points [expr {$index * $route_length / ($repeaters_each + 1)}]]
  }
  dict set bind rr_clip_count_eco "clip_strobe_n\[$strobe\]" $net
}

foreach module {rr_clip_strobe_eco rr_clip_count_eco rr_clip_write_eco} {
  foreach cell [dict get $eco_modules $module] {
    lassign $cell name master_name pins
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
      set master_name $twin
    }
    set inst [add_cell $name $master_name]
    if {$twin ne ""} {
      lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
      if {$pin eq "CLK"} continue
      if {[dict exists $bind $module $net_name]} {
        set net [dict get $bind $module $net_name]
      } elseif {[string match eco_* $net_name]} {
        set net [new_net $net_name]
      } else {
        error "eco: $module port net $net_name is not bound"
      }
      [$inst findITerm $pin] connect $net
    }
    dict set cell_module [$inst getName] $module
  }
}

for {set bit 0} {$bit < 15} {incr bit} {
  set pin [lindex $read_data_pins $bit]
  $pin disconnect
  $pin connect [dict get $bind rr_clip_count_eco "read_data_eco\[$bit\]"]
}
foreach {pin net} $steered_pins {
  $pin disconnect
  $pin connect $net
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Initial places
# ----------------------------------------------------------------------------
# Each new cell starts at its side's anchor and moves to the mean of the pins
# that it shares a net with, a few rounds over, with the repeaters held.
set position {}
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $fixed_points $name]} {
    dict set position $name [dict get $fixed_points $name]
  } elseif {[dict get $cell_module $name] eq "rr_clip_strobe_eco"} {
    dict set position $name $strobe_anchor_point
  } elseif {[dict get $cell_module $name] eq "rr_clip_write_eco"} {
    dict set position $name $write_anchor_point
  } else {
    dict set position $name $count_anchor_point
  }
}
for {set round 0} {$round < $place_rounds} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $fixed_points $name]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $position [$neighbour getName]]} {
          lappend points [dict get $position [$neighbour getName]]
        } else {
          lappend points [centre $neighbour]
        }
      }
    }
    if {[llength $points]} {
      dict set position $name [mean_of $points]
    }
  }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Every 1.0 cell is locked, so only new cells move. The top row pair, whose
# VDD rail is fed from below only, is blocked while they are legalized.
remove_fillers
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[lindex $state 1] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set core     [$block getCoreArea]
set row_pair [lindex [lsort -integer -unique -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 1]
set top_rows [odb::dbBlockage_create $block [$core xMin] $row_pair [$core xMax] [$core yMax]]
detailed_placement -max_displacement $eco_displacement
odb::dbBlockage_destroy $top_rows
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[lindex $state 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# Every 1.0 cell and net is held, so sizing and buffering reach only the
# patch. The clock and scan_en nets are joined later and stay out of it.
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] || [$net isSpecial]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Setup is mended after the route, on extracted wires. The placement
# estimates of the routed 1.0 nets put over a hundred 1.0 endpoints below
# zero, where no repair can act.
estimate_parasitics -placement
repair_design
foreach object $held {
  $object setDoNotTouch 0
}
set before [llength $new_cells]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 &&
      ![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  }
}
puts "eco: repair added [expr {[llength $new_cells] - $before}] cells"
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[lindex $state 1] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set top_rows [odb::dbBlockage_create $block [$core xMin] $row_pair [$core xMax] [$core yMax]]
detailed_placement -max_displacement $eco_displacement
odb::dbBlockage_destroy $top_rows
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[lindex $state 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco_1: setup [format %.1f [worst_slack -max]] ps at SS after the repair, on placement estimates"

set moved 0
dict for {name state} $start_cells {
  if {[[$block findInst $name] getLocation] ne [lindex $state 0]} {
    incr moved
  }
}
set in_top_rows 0
foreach inst $new_cells {
  if {[lindex [$inst getLocation] 1] >= $row_pair} {
    incr in_top_rows
  }
}
puts "eco: $moved release 1.0 cells moved, $in_top_rows new cells in the top row pair"
if {$moved || $in_top_rows} {
  error "eco: the placement broke the frozen cells or the top row pair"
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
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend next [pin_net $load Y]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$load getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      set driver [$net getFirstOutput]
      dict set leaves [$net getName] [list $net $sinks [centre [$driver getInst]]]
    }
  }
  set front $next
}
puts "eco: [dict size $leaves] leaves of the ungated core_clk tree"

foreach inst $new_flops {
  set here [centre $inst]
  set best ""
  foreach name [dict keys $leaves] {
    lassign [dict get $leaves $name] net sinks point
    if {$sinks >= $clock_leaf_limit} continue
    set far [distance $here $point]
    if {$best eq "" || $far < $best_far} {
      set best $name
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "eco: no core_clk leaf has room"
  }
  lassign [dict get $leaves $best] net sinks point
  [$inst findITerm CLK] connect $net
  dict set leaves $best [list $net [expr {$sinks + 1}] $point]
  puts [format "eco: %s on %s, %.1f um from its buffer" [plain_name [$inst getName]] $best $best_far]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each side's flops go into the nearest core_clk chain, ahead of the nearest
# chain flop that is no synchronizer stage, and take that flop's scan_en.
set chain_file [open $eco_start_dir/reports/scan_chains.txt]
set chain_clock {}
set chains {}
set chain_of {}
set chain_point {}
set rows_seen 0
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+scan_in} $line -> chain clock]} {
    dict set chain_clock $chain $clock
  } elseif {[regexp {^(\d+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $line -> chain order x y name]} {
    dict lappend chains $chain $name
    dict set chain_point $name [list $x $y]
    dict set chain_of $name $chain
    incr rows_seen
  }
}
close $chain_file
if {!$rows_seen} {
  error "eco: no chain rows read from $eco_start_dir/reports/scan_chains.txt"
}

set inserted {}
foreach module {rr_clip_strobe_eco rr_clip_count_eco} {
  set group [lmap inst $new_flops {expr {[dict get $cell_module [$inst getName]] eq $module ? $inst : [continue]}}]
  set here [mean_of [lmap inst $group {centre $inst}]]
  set best ""
  dict for {name chain} $chain_of {
    if {[dict get $chain_clock $chain] ne "core_clk" || [string match *_stage* $name]} continue
    set inst [dict get $by_plain $name]
    set far [distance $here [centre $inst]]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  set follower $best
  set follower_name [plain_name [$follower getName]]
  set order {}
  set left $group
  set point [centre $follower]
  while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach inst $left {
      if {[distance $point [centre $inst]] < [distance $point [centre $nearest]]} {
        set nearest $inst
      }
    }
    set order [linsert $order 0 $nearest]
    set left [lsearch -all -inline -not -exact $left $nearest]
    set point [centre $nearest]
  }
  set previous [pin_net $follower SI]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [pin_net $follower SE]
    set previous [pin_net $inst QN]
  }
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $previous
  dict set inserted $follower_name $order
  puts "eco: [llength $order] flops ahead of $follower_name in chain [dict get $chain_of $follower_name]"
}

# The chain report of the start database, with the new flops in place at
# their ECO positions. The 1.0 flops keep the positions of the 1.0 report.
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
# Record
# ----------------------------------------------------------------------------
# The nets that lost or gained a pin are routed again. Every other net keeps
# its wire.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set record [open $report_dir/eco_patch.txt w]
puts $record [format "%-18s %d" cells_added [llength $new_cells]]
puts $record [format "%-18s %d" flops_added [llength $new_flops]]
puts $record [format "%-18s %d" repeaters_added [expr {2 * $repeaters_each}]]
puts $record [format "%-18s %d" cells_moved $moved]
puts $record [format "%-18s %d" nets_touched [dict size $touched]]
puts $record ""
foreach inst $new_cells {
  lassign [centre $inst] x y
  puts $record [format "cell %-48s %-22s %9.3f %9.3f" [plain_name [$inst getName]] [[$inst getMaster] getName] $x $y]
}
foreach name [lsort [dict keys $touched]] {
  puts $record "net  [plain_name $name]"
}
close $record

global_connect
check_placement -verbose
save_stage eco_1_patch
