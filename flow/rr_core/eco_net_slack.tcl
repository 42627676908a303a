# ============================================================================
# eco_net_slack.tcl : slack of the 1.0 nets whose wiring changed
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
set net_list  $::env(ECO_NET_LIST)
set spef_dir  $::env(ECO_SPEF_DIR)
set table     $::env(ECO_NET_TABLE)

read_libraries {slow fast}
read_db $layout_dir/final.odb
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set nets {}
set file [open $net_list]
foreach line [split [read $file] \n] {
  if {[regexp {^(pins_changed|wire_moved|removed)\s+(\S+)$} $line -> kind name]} {
    lappend nets [list $kind $name]
  }
}
close $file
if {![llength $nets]} {
  error "eco_net_slack: no nets read from $net_list"
}

# ----------------------------------------------------------------------------
# Worst slack over each net's pins, setup at SS and hold at FF, both modes
# ----------------------------------------------------------------------------
proc worst {values} {
  set best ""
  foreach value $values {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} continue
    if {$best eq "" || $value < $best} {
      set best $value
    }
  }
  expr {$best eq "" ? "-" : [format %.1f $best]}
}

set rows {}
foreach mode {func shift} {
  read_constraints $mode
  foreach entry $nets {
    lassign $entry kind name
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      dict set rows $name $mode {- -}
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set setup [worst [lmap pin $pins {get_property $pin slack_max}]]
    set hold  [worst [lmap pin $pins {get_property $pin slack_min}]]
    dict set rows $name $mode [list $setup $hold]
  }
}

# Endpoints of the patch, setup at SS and hold at FF in func mode
read_constraints func
set endpoints {
  {strobe flops      u_output_unit.clip_strobe*/D}
  {count flops       u_host.u_register_block.clipped*/D}
  {read data         u_host.u_register_block.response_read_data*/D}
  {AHB slave state   u_host.u_ahb_slave.slave_state*/D}
  {AHB slave hresp   u_host.u_ahb_slave.hresp*/D}
  {AHB slave request u_host.u_ahb_slave.request$*/D}
}
set paths [open [file rootname $table]_endpoints.txt w]
puts $paths [format "%-20s %6s %12s %12s" endpoints pins setup_ss_ps hold_ff_ps]
foreach entry $endpoints {
  set label [lrange $entry 0 end-1]
  set pins [get_pins -quiet [lindex $entry end]]
  if {![llength $pins]} {
    error "eco_net_slack: no pins match [lindex $entry end]"
  }
  set setup [worst [lmap pin $pins {get_property $pin slack_max}]]
  set hold  [worst [lmap pin $pins {get_property $pin slack_min}]]
  puts $paths [format "%-20s %6d %12s %12s" [join $label] [llength $pins] $setup $hold]
}
close $paths

set out [open $table w]
puts $out [format "%-13s %-40s %10s %10s %10s %10s" change net func_setup func_hold shift_setup shift_hold]
foreach entry $nets {
  lassign $entry kind name
  puts $out [format "%-13s %-40s %10s %10s %10s %10s" $kind $name \
    {*}[dict get $rows $name func] {*}[dict get $rows $name shift]]
}
close $out
puts "eco_net_slack: [llength $nets] nets written to $table"
