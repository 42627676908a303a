# ============================================================================
# load.tcl : rr_core libraries and stage database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/layout_procs.tcl

# With several corners each library is read for its own corner. The SRAMs
# have a typical view only, which serves every corner under the SDC's
# derates.
proc read_libraries {{corners slow}} {
  global platform vt_flavours kernel_master band_master tile_abstract tile_master
  set names [dict create L LVT R RVT SL SLVT]
  set tags  [dict create slow SS typ TT fast FF]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$kernel_master.lef
  read_lef $platform/lef/$band_master.lef
  read_lef $tile_abstract/$tile_master.lef

  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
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
        read_liberty {*}$corner_option \
          $platform/lib/NLDM/asap7sc7p5t_[format $group $name [dict get $tags $corner]]
      }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/$kernel_master.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/$band_master.lib
    read_liberty {*}$corner_option $tile_abstract/${tile_master}_$corner.lib
  }
}

proc read_constraints {{mode func}} {
  global sdc_file platform dont_use
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# The hand-off views and SDCs are read without the SDC's driving cells,
# which the timing model would otherwise count into every arc.
# set_driving_cell is turned into a no-op while the SDC is read.
proc read_view_constraints {mode} {
  set ::clock_tree_built 1
  set muted {}
  foreach command {::set_driving_cell ::sta::set_driving_cell} {
    if {[info commands $command] ne ""} {
      rename $command ${command}_saved
      proc $command {args} {}
      lappend muted $command
    }
  }
  read_constraints $mode
  foreach command $muted {
    rename $command {}
    rename ${command}_saved $command
  }
}

proc open_stage {stage {corners slow}} {
  global layout_dir
  read_libraries $corners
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

# West region and array across a core of the given width. Returns the
# widths of the host strip, the kernel channel and the approach, and the
# array's west edge, all from the core's west edge.
proc west_region {core_width tile_width macro_width} {
  global west_strip kernel_channel array_approach west_shares tile_columns tile_channel east_margin
  set array_width [expr {$tile_columns * $tile_width + ($tile_columns + 1) * $tile_channel}]
  set spare [expr {$core_width - $east_margin - $array_width - 3 * $macro_width \
                   - $west_strip - $kernel_channel - $array_approach}]
  if {$spare < 0} {
    error [format "floorplan: the west region lacks %.2f um" [expr {-$spare}]]
  }
  lassign $west_shares strip_share channel_share approach_share
  set strip    [expr {$west_strip + $strip_share * $spare}]
  set channel  [expr {$kernel_channel + $channel_share * $spare}]
  set approach [expr {$array_approach + $approach_share * $spare}]
  list $strip $channel $approach [expr {$strip + 3 * $macro_width + $channel + $approach}]
}

# core_clk sinks for the balance: every flop and SRAM clock pin of the top,
# and each tile's clock pin with the tile's own latency at the corner.
proc core_clock_sinks {corner} {
  global tile_clock_latency kernel_master band_master sram_clock_pin
  set sinks {}
  set core_flops {}
  foreach inst [clocked_flops core_clk] {
    dict set core_flops [$inst getName] 1
  }
  foreach pin [get_pins -hierarchical */CLK] {
    if {[dict exists $core_flops [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend sinks [list $pin 0 0]
    }
  }
  foreach pin [get_pins */$sram_clock_pin] {
    if {[get_property [$pin instance] ref_name] in [list $kernel_master $band_master]} {
      lappend sinks [list $pin 0 0 0]
    }
  }
  foreach pin [get_pins u_tile_*/core_clk] {
    lappend sinks [list $pin {*}[dict get $tile_clock_latency $corner]]
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Router hooks
# ----------------------------------------------------------------------------
proc clock_tree_options {} {
  return {}
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
