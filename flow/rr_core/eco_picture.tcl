# ============================================================================
# eco_picture.tcl : routed ECO top with the patch cells highlighted
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set layout   build/eco/layout

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef build/rr_tile/layout/abstract/rr_tile.lef
read_def $layout/final.def

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
# The batch viewer cannot highlight, so every standard cell that the ECO did
# not add, and every wire but those of the patch's signal nets, is taken out
# of the picture's copy. The patch and its strobe route remain among the
# tiles and SRAMs.
set record [open $layout/reports/eco_patch.txt]
set patch {}
foreach line [split [read $record] \n] {
  if {[regexp {^cell (\S+)} $line -> name]} {
    dict set patch [string map {[ \\[ ] \\]} $name] 1
  }
}
close $record
if {![dict size $patch]} {
  error "eco_picture: no cells read from $layout/reports/eco_patch.txt"
}
set block [ord::get_db_block]
set patch_nets {}
dict for {name flag} $patch {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set patch_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $patch [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
puts "eco_picture: [dict size $patch] patch cells drawn"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set options {}
foreach control {Nets/Power Nets/Ground Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 480 doc/images/rr_core_eco_routed.png
