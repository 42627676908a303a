# ============================================================================
# stall_picture.tcl : release 1.3 top with the patch's wiring marked
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set layout   $::env(STALL_LAYOUT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(STALL_TILE_LEF)
read_def $layout/final.def

# ----------------------------------------------------------------------------
# Picture copy
# ----------------------------------------------------------------------------
# The batch viewer cannot highlight, so every signal wire but those of the
# nets that the patch changed, and every standard cell but the used spares,
# are taken out of the picture's copy.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file  [open $layout/reports/stall_1_changed_nets.txt]
set changed {}
foreach line [split [string trim [read $file]] \n] {
  lappend changed [lindex $line 0]
}
close $file
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[lsearch -exact $changed [$net getName]] >= 0 && ![string match spare_*_tie_* [$net getName]]} {
    incr kept
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set file [open $::env(STALL_PATCH_LIST)]
set used {}
foreach line [split [read $file] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    lappend used $name
  }
}
close $file
foreach inst [$block getInsts] {
  if {[lsearch -exact $used [$inst getName]] >= 0 || [[$inst getMaster] isBlock]} continue
  odb::dbInst_destroy $inst
}

# Each used spare gets a square of M2, 6 um wide, as the cells are a pixel
# or two at this scale.
set layer [[[ord::get_db] getTech] findLayer M2]
set marks [odb::dbNet_create $block stall_marks]
$marks setSpecial
set swire [odb::dbSWire_create $marks ROUTED]
foreach name $used {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {round(3.0 * $units)}]
  odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
}
if {!$kept || ![llength $used]} {
  error "stall_picture: $kept nets and [llength $used] spares in $layout"
}
puts "stall_picture: $kept nets and [llength $used] spares drawn"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 900 doc/images/rr_core_stall.png
