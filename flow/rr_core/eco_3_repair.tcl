# ============================================================================
# eco_3_repair.tcl : setup and hold repair of the patch on extracted wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set ::clock_tree_built 1
open_stage eco_2_route {slow fast}
set report_dir $layout_dir/reports
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/eco_2_route.spef
}
read_constraints

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
set patch {}
set record [open $report_dir/eco_patch.txt]
foreach line [split [read $record] \n] {
  if {[regexp {^cell (\S+)} $line -> name]} {
    dict set patch [string map {[ \\[ ] \\]} $name] 1
  }
}
close $record
if {![dict size $patch]} {
  error "eco: no new cells read from $report_dir/eco_patch.txt"
}

foreach mode {func shift} {
  read_constraints $mode
  foreach corner {slow fast} {
    puts "eco_3 $mode $corner before: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
}
read_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every 1.0 cell and every net that a 1.0 cell drives is held, so sizing and
# buffering reach only the patch. A hold buffer on the out_ready net, which
# the patch taps, cost the 1.0 port paths 36 ps when only nets without a
# patch pin were held.
set patch_nets {}
dict for {name flag} $patch {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set patch_nets [$net getName] 1
    }
  }
}
set start_cells {}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[dict exists $patch [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
read_constraints shift
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_constraints
foreach object $held {
  $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
set core     [$block getCoreArea]
set row_pair [lindex [lsort -integer -unique -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 1]
set locked {}
dict for {name state} $start_cells {
  if {[dict exists $patch $name]} continue
  set inst [$block findInst $name]
  if {[lindex $state 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set top_rows [odb::dbBlockage_create $block [$core xMin] $row_pair [$core xMax] [$core yMax]]
detailed_placement -max_displacement $eco_displacement
odb::dbBlockage_destroy $top_rows
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Route of what changed
# ----------------------------------------------------------------------------
set added {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[lrange [dict get $start_cells $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  } elseif {![dict exists $patch $name]} {
    error "eco: release 1.0 cell [string map {\\ {}} $name] changed in the repair"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_3: [llength $added] cells added, [dict size $rewired] nets routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_3_drc.rpt
set antennas [check_antennas -report_file $report_dir/eco_3_antennas.rpt]
filler_placement $filler_masters
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/eco_3_check.rpt
set violations [router_markers $report_dir/eco_3_check.rpt]
puts "eco_3: $violations router violations, $antennas antenna violations"

set record [open $report_dir/eco_repair.txt w]
puts $record [format "%-18s %d" cells_added [llength $added]]
puts $record [format "%-18s %d" nets_rerouted [dict size $rewired]]
puts $record ""
foreach inst $added {
  set box [$inst getBBox]
  puts $record [format "cell %-48s %-22s %9.3f %9.3f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $record
save_stage eco_3_repair

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_3_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/eco_3_repair.spef
}
foreach mode {func shift} {
  read_constraints $mode
  foreach corner {slow fast} {
    puts "eco_3 $mode $corner extracted: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
}
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/eco_3_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/eco_3_hold.rpt
