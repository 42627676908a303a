# ============================================================================
# load.tcl : rr_core libraries and stage database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  global platform vt_flavours kernel_master band_master tile_abstract tile_master
  set names [dict create L LVT R RVT SL SLVT]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$kernel_master.lef
  read_lef $platform/lef/$band_master.lef
  read_lef $tile_abstract/$tile_master.lef

  foreach vt $vt_flavours {
    set name [dict get $names $vt]
    foreach group {
      INVBUF_%s_SS_nldm_220122.lib.gz
      SIMPLE_%s_SS_nldm_211120.lib.gz
      AO_%s_SS_nldm_211120.lib.gz
      OA_%s_SS_nldm_211120.lib.gz
      SEQ_%s_SS_nldm_220123.lib
    } {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $name]
    }
  }
  read_liberty $platform/lib/NLDM/$kernel_master.lib
  read_liberty $platform/lib/NLDM/$band_master.lib
  read_liberty $tile_abstract/${tile_master}_slow.lib
}

proc read_constraints {{mode func}} {
  global sdc_file platform dont_use
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

proc open_stage {stage} {
  global layout_dir
  read_libraries
  read_db $layout_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global layout_dir
  write_db  $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}

# The scan twin keeps the drive strength and threshold of the flop. SDFH has
# only QN, so only QN flops (DFFHQN) have a twin that fits without a gate.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return ""
}

proc snap {value} {
  global place_step
  expr {round($value / $place_step) * $place_step}
}
