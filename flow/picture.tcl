# ============================================================================
# picture.tcl : placed layout picture for the documents
# ============================================================================

set level    $::env(LAYOUT_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set layout   build/$level/layout

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "rr_core"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef build/rr_tile/layout/abstract/rr_tile.lef
}
read_def $layout/6_place.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply nets would hide the cells at this size, and the detailed view
# draws cells smaller than a pixel.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Detailed\ view true]
save_image {*}$options -width [dict get {rr_tile 360 rr_core 900} $level] doc/images/${level}_placed.png
