# ============================================================================
# stall_2_route.tcl : OUT_STALL nets routed with all other wiring held
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stall_settings.tcl]

set ::clock_tree_built 1
open_stage stall_1_patch {slow fast}
set report_dir $layout_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net that lost a pin or a driver, or is new, loses its wire and is routed
# again. A net that only gained loads keeps its wire for the router to
# start from, which kept the decode nets' delay closer to 1.2's.
set file [open $report_dir/stall_1_changed_nets.txt]
set changed {}
set extended {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name kind
  lappend changed $name
  if {$kind eq "extended"} {
    lappend extended $name
  }
}
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "stall_2: no net $name"
  }
  if {[$net getWire] ne "NULL" && [lsearch -exact $extended $name] < 0} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "stall_2: [llength $changed] nets to route, [llength $extended] of them extended"

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# Every other signal net is made special, so that the router takes its wire
# as fixed and moves none of it. The used spares' pins were reached with no
# net left free in the first runs.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
  $net setSpecial
  lappend held $net
}
puts "stall_2: [llength $held] nets held"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $stall_layers -clock $stall_layers
lassign [split $stall_layers -] bottom_layer top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/stall_2_drc.rpt
foreach net $held {
  $net clearSpecial
}

drt::check_drc -output_file $report_dir/stall_2_check.rpt
set violations [router_markers $report_dir/stall_2_check.rpt]
set antennas [check_antennas -report_file $report_dir/stall_2_antennas.rpt]
puts "stall_2: $violations router violations, $antennas antenna violations"
save_stage stall_2_route
