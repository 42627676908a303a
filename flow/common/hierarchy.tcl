# ============================================================================
# hierarchy.tcl : flat rr_core with every tile netlist and SPEF
# ============================================================================

# The tile enters by its routed netlist, not by its abstract, so that its
# registers are timed as they stand. Neither the tile's LEF nor its Liberty
# view is read.
set platform     $::env(FLOW_HOME)/platforms/asap7
set corner       $::env(CHECK_CORNER)
set top_layout   build/rr_core/layout
set tile_layout  build/rr_tile/layout
set check_dir    build/rr_core/checks
foreach {name variable} {CHECK_TOP_LAYOUT top_layout CHECK_TILE_LAYOUT tile_layout CHECK_DIR check_dir} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set top_netlist  $top_layout/final.v
set top_spef     $top_layout/final.spef
set tile_netlist $tile_layout/final.v
set tile_spef    $tile_layout/abstract/rr_tile_$corner.spef
set sdc_file     constraints/rr_core.sdc
foreach {name variable} {CHECK_TOP_NETLIST top_netlist CHECK_TOP_SPEF top_spef
                         CHECK_TILE_NETLIST tile_netlist CHECK_TILE_SPEF tile_spef} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $check_dir
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file readable $file]} {
    puts "FAIL  $corner: missing $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set tag [dict get {slow SS typ TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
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
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier rr_core

read_spef $top_spef
set tiles {}
for {set index 0} {$index < 12} {incr index} {
  lappend tiles {*}[get_cells -quiet u_tile_$index]
}
if {[llength $tiles] != 12} {
  puts "FAIL  $corner: [llength $tiles] tile instances, 12 expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
