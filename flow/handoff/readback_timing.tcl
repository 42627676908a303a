# ============================================================================
# readback_timing.tcl : hand-off Liberty and SPEF of one corner
# ============================================================================

source flow/check_annotation.tcl

set design $::env(READBACK_DESIGN)
set dir    $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set out    $::env(READBACK_OUT)
set failed 0

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $dir/${design}_$corner.lib
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {![llength $cell]} {
  puts "FAIL  $design $corner: no cell $design in ${design}_$corner.lib"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $dir/$design.v
link_design $design

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set missing [lmap name $ports {
  expr {[llength [get_lib_pins -quiet ${design}_$corner/$design/$name]] ? [continue] : $name}}]
if {[llength $missing]} {
  set failed 1
  puts "FAIL  $design $corner liberty: [llength $missing] ports without a pin: [lrange $missing 0 9]"
} else {
  puts "PASS  $design $corner liberty: [llength $ports] ports, each with a pin in the view"
}

read_spef $dir/${design}_$corner.spef
check_annotation $out/${design}_${corner}_annotation.rpt [format "%s %-5s" $design $corner]
exit $failed
