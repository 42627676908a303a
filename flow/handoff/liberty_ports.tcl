# ============================================================================
# liberty_ports.tcl : rr_core port slack from its own Liberty view
# ============================================================================

source flow/handoff/port_groups.tcl

set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set views    $::env(HANDOFF_DIR)
set figures  $::env(HANDOFF_FIGURES)
set flat     $::env(HANDOFF_FLAT)
set platform $::env(FLOW_HOME)/platforms/asap7
set design   rr_core

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The cell libraries give the SDC's driving cell, and the view gives rr_core.
set tag [dict get {slow SS typ TT fast FF} $corner]
foreach vt {L R SL} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {
    INVBUF_%s_%s_nldm_220122.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    AO_%s_%s_nldm_211120.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
  } {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $name $tag]
  }
}
read_liberty $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# A top with the ports of the hand-off netlist and one rr_core inside, so
# that the SDC's port names match.
set channel [open $views/$design.v]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  puts "FAIL  rr_core $corner $mode: no port read from $views/$design.v"
  exit 1
}
set wrapper [file dirname $figures]/${design}_wrapper_${corner}_$mode.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $channel "  $direction $range$name;"
}
puts $channel "  $design u_$design ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------
set references {}
set flat_slack {}
set channel [open $flat]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    reference {
      lassign $line -> clock pin early late
      dict set references $clock [dict create early $early late $late]
    }
    slack - shared_path_off {
      lassign $line kind group direction side slack
      dict set flat_slack $kind $group $direction $side $slack
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from a reference register inside rr_core, which the
# model hides, so the SDC's helper can only pick the model's own clock pin.
# Each port delay is set once more after the SDC, moved by the reference
# register's flat arrival less the clock's arrival at the model's pin: late
# for launch and early for capture at an input, the other way round at an
# output.
# The SDC's derates stay. They act on the model's delay arcs, which were
# 30 ps optimistic at the SS outputs without them.
set port_delays {}
rename set_input_delay  set_input_delay_saved
rename set_output_delay set_output_delay_saved
proc set_input_delay {args} {
  lappend ::port_delays [list input $args]
  set_input_delay_saved {*}$args
}
proc set_output_delay {args} {
  lappend ::port_delays [list output $args]
  set_output_delay_saved {*}$args
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc constraints/$design.sdc

rename set_input_delay  {}
rename set_output_delay {}
rename set_input_delay_saved  set_input_delay
rename set_output_delay_saved set_output_delay

set shifts {}
set clock_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    puts "FAIL  rr_core $corner $mode: no flat reference arrival for $name"
    exit 1
  }
  dict set clock_pins $name [get_full_name [get_property $clock sources]]
  set pin [get_pins u_$design/[dict get $clock_pins $name]]
  foreach {edge property} {early arrival_min_rise late arrival_max_rise} {
    dict set shifts $name $edge [expr {[dict get $references $name $edge] - [get_property $pin $property]}]
  }
}

foreach entry $port_delays {
  lassign $entry kind arguments
  set index [lsearch -regexp $arguments {^-?[0-9.]+$}]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set reference [lsearch -exact $arguments -reference_pin]
  if {$reference >= 0} {
    set reference [get_full_name [lindex $arguments [expr {$reference + 1}]]]
  }
  if {$index < 0 || ![dict exists $shifts $clock]
      || ($reference ne "-1" && $reference ne "u_$design/[dict get $clock_pins $clock]")} {
    puts "FAIL  rr_core $corner $mode: port delay not of the form the shift expects: set_${kind}_delay $arguments"
    exit 1
  }
  set side  [expr {"-min" in $arguments ? "min" : "max"}]
  set edge  [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]
  set shift [dict get $shifts $clock $edge]
  set value [lindex $arguments $index]
  set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
  set_${kind}_delay {*}[lreplace $arguments $index $index $value]
}

# ----------------------------------------------------------------------------
# Slack by interface against flat
# ----------------------------------------------------------------------------
# The gap is taken against flat without the shared clock path credit, which
# the model cannot give, and the credit is recorded beside it. Only the
# judged check of the corner can fail; the other is recorded.
set judged    $::env(HANDOFF_SIDE)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set failed 0
set channel [open $figures w]
foreach figure [port_slacks] {
  lassign $figure group direction side model
  set check [dict get {max setup min hold} $side]
  set signed [dict get $flat_slack slack $group $direction $side]
  set plain  [dict get $flat_slack shared_path_off $group $direction $side]
  set label  [format "rr_core %-5s %-5s %-5s %-6s %-5s" $corner $mode $group $direction $check]
  if {"none" in [list $model $signed $plain]} {
    set verdict [expr {$model eq $signed && $model eq $plain ? "PASS" : "FAIL"}]
    set text [join [lmap {value where} [list $model "from the view" $signed flat] {
      expr {$value eq "none" ? "none $where" : [format "%.1f ps %s" $value $where]}}] {, }]
    puts $channel [format "%-6s %-5s %-5s %-6s %-5s %9s %9s %9s %7s %7s" $corner $mode $group $direction $check \
      $model $signed $plain - -]
  } else {
    set gap    [expr {$model - $plain}]
    set credit [expr {$signed - $plain}]
    set verdict [expr {abs($gap) <= $tolerance ? "PASS" : "FAIL"}]
    set text [format "%.1f ps from the view, %.1f ps flat less %.1f ps shared path credit, gap %+.1f ps" \
      $model $signed $credit $gap]
    puts $channel [format "%-6s %-5s %-5s %-6s %-5s %9.1f %9.1f %9.1f %+7.1f %7.1f" $corner $mode $group $direction $check \
      $model $signed $plain $gap $credit]
  }
  if {$side ne $judged} {
    set verdict NOTE
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "[format %-5s $verdict] $label $text"
}
close $channel
exit $failed
