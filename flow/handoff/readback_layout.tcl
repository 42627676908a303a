# ============================================================================
# readback_layout.tcl : hand-off LEF and netlist linked afresh
# ============================================================================

set design $::env(READBACK_DESIGN)
set dir    $::env(READBACK_DIR)

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
# An instance whose master no LEF holds stops link_design with an error.
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_lef $dir/$design.lef
read_verilog $dir/$design.v
link_design $design

set block [ord::get_db_block]
set failed 0

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
if {![dict size $masters]} {
  puts "FAIL  $design layout: no instance linked"
  exit 1
}
set blocks {}
dict for {master count} $masters {
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    lappend blocks "$count $master"
  }
}
puts [format "PASS  %s layout: %d instances of %d masters linked, blocks: %s" $design \
  [llength [$block getInsts]] [dict size $masters] [expr {[llength $blocks] ? [join $blocks {, }] : "none"}]]

# ----------------------------------------------------------------------------
# Ports against the abstract's pins
# ----------------------------------------------------------------------------
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
set master [[ord::get_db] findMaster $design]
set pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend pins [$term getName]
  }
}
set pins [lsort $pins]
foreach {what names others} [list "netlist port without a LEF pin" $ports $pins \
                                  "LEF pin without a netlist port" $pins $ports] {
  set missing [lmap name $names {expr {$name in $others ? [continue] : $name}}]
  if {[llength $missing]} {
    set failed 1
    puts "FAIL  $design layout: [llength $missing] $what: [lrange $missing 0 9]"
  }
}
if {!$failed} {
  puts "PASS  $design layout: [llength $ports] netlist ports match the LEF pins"
}
exit $failed
