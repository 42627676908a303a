# ============================================================================
# readback_sdc.tcl : hand-off SDC of one mode on the hand-off netlist
# ============================================================================

set design $::env(READBACK_DESIGN)
set dir    $::env(READBACK_DIR)
set mode   $::env(READBACK_MODE)

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design

# An object that the SDC names and the netlist lacks is only a warning of
# the reader, which the session's log is searched for afterwards.
set ::SIGNOFF_MODE $mode
read_sdc $dir/${design}_$mode.sdc

set clocks [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
if {![llength $clocks]} {
  puts "FAIL  $design $mode sdc: no clock defined"
  exit 1
}
puts "PASS  $design $mode sdc: read with [join $clocks {, }]"
