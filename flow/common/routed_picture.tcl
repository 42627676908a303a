# ============================================================================
# routed_picture.tcl : routed layout picture for the documents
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
read_def $layout/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The supply nets would cover the signal wires. Both levels are drawn small
# to keep each file under 200 KB.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width [dict get {rr_tile 200 rr_core 480} $level] doc/images/${level}_routed.png
