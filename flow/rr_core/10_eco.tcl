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

# Top row pair of the core
# The VDD rail at the top of the core is fed only from below, and the cells
# on it in the channels between the band macros dropped 2.52% at sign-off
# (limit 2.5%). The cells of the two top rows are moved down.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set row_pair [lindex [lsort -integer -unique -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 1]
set ::eco_free_rows [list [$core xMin] $row_pair [$core xMax] [$core yMax]]
set crowded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isFiller] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[lindex [$inst getLocation] 1] >= $row_pair} {
    incr crowded
  }
}
puts "10_eco: $crowded cells in the top row pair"
if {$crowded} {
  dict set faults func [linsert [expr {[dict exists $faults func] ? [dict get $faults func] : {}}] 0 rows]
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
