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
# as fixed. A net with M1 or M2 wire within the margin of a used spare is
# left free, since it can close the way into a spare's pin, and the router
# moves it only where it must.
set units [$block getDbUnitsPerMicron]
set reach [expr {round($stall_free_margin * $units)}]
set areas {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![string match spare_*_tie_* [$net getName]]} {
      set in_use 1
    }
  }
  if {!$in_use} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set held {}
set free {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  set near 0
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {!$near && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      foreach area $areas {
        lassign $area a0 b0 a1 b1
        if {[$shape xMax] > $a0 && [$shape xMin] < $a1 && [$shape yMax] > $b0 && [$shape yMin] < $b1} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    lappend free [$net getName]
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "stall_2: [llength $areas] spares used, [llength $held] nets held, [llength $free] free beside them"
set file [open $report_dir/stall_2_free_nets.txt w]
puts $file [join $free \n]
close $file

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
