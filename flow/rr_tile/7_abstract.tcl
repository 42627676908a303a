# ============================================================================
# 7_abstract.tcl : rr_tile LEF abstract and timing view
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(LAYOUT_CORNER)
set corner_tag [dict get {slow SS typ TT fast FF} $corner]
file mkdir $abstract_dir

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set names [dict create L LVT R RVT SL SLVT]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt $vt_flavours {
  set name [dict get $names $vt]
  foreach group {
    INVBUF_%s_%s_nldm_220122.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    AO_%s_%s_nldm_211120.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
  } {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $name $corner_tag]
  }
}
read_db $layout_dir/$abstract_stage.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The ports get no driving cell, since the top's own cells drive them and
# the driver would otherwise be counted into every arc. The case on scan_en
# is lifted, so that the view holds the capture and the shift arcs alike.
set ::SIGNOFF_MODE func
set ::sdc_port_drivers 0
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
