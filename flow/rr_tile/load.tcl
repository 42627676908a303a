# ============================================================================
# load.tcl : rr_tile libraries and stage database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# With several corners each library is read for its own corner. The views
# are written in sessions of one corner each.
proc read_libraries {{corners slow}} {
  global platform vt_flavours
  set names [dict create L LVT R RVT SL SLVT]
  set tags  [dict create slow SS typ TT fast FF]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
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
  }
}

proc read_constraints {{mode func}} {
  global sdc_file platform dont_use
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# The hand-off views and SDCs leave the ports without a driving cell,
# since the top's own cells drive them and the driver would otherwise be
# counted into every arc.
proc read_view_constraints {mode} {
  set ::clock_tree_built 1
  set ::sdc_port_drivers 0
  read_constraints $mode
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

# Markers in a report of the router's checker. A report with text but no
# marker that can be read stops the stage rather than count as clean.
proc router_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if {!$count && [string trim $text] ne ""} {
    error "no marker read from $report, which is not empty"
  }
  return $count
}

# Masters of the cells without logic, which the written netlists leave out.
# They have no Liberty cell, so they are named from the LEF.
proc physical_masters {} {
  global physical_only
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_only {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  return $masters
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The early flops of a leaf net move behind a delay buffer placed at their
# middle. A buffer that takes any of them past the latest flop of the tile is
# taken out again, and the net tries the next, faster buffer in a later round.
# The tree builder alone left 40 ps between the flops, which routing widens.
proc flop_clock_pins {} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [$pin instance] ref_name]]} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $nets
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc balance_clock_tree {estimate} {
  global balance_aim balance_rounds clock_delay_cells
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tries {}
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics $estimate
    set nets [flop_clock_pins]
    set times {}
    dict for {net pins} $nets {
      lappend times {*}[lmap pin $pins {arrival $pin}]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    puts [format "balance %d: flops from %.1f to %.1f ps" $round $earliest $latest]
    if {$latest - $earliest <= $balance_aim} break

    set trials {}
    dict for {net pins} $nets {
      set try [expr {[dict exists $tries $net] ? [dict get $tries $net] : 0}]
      if {$try >= [llength $clock_delay_cells]} continue
      set early [lmap pin $pins {expr {[arrival $pin] < $latest - $balance_aim ? $pin : [continue]}}]
      if {![llength $early]} continue
      set x 0.0
      set y 0.0
      foreach pin $early {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units / [llength $early]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units / [llength $early]}]
      }
      set buffer [insert_buffer -buffer_cell [lindex $clock_delay_cells $try] -load_pins $early \
        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
      lappend trials [list $net [sta::sta_to_db_inst $buffer] $early]
    }

    estimate_parasitics $estimate
    set kept 0
    foreach trial $trials {
      lassign $trial net buffer early
      if {[tcl::mathfunc::max {*}[lmap pin $early {arrival $pin}]] <= $latest} {
        incr kept
        continue
      }
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$downstream getITerms] {
        $iterm disconnect
        $iterm connect $upstream
      }
      odb::dbNet_destroy $downstream
      dict incr tries $net
    }
    puts "balance $round: $kept of [llength $trials] delay buffers kept"
    if {![llength $trials]} break
  }
}

# ----------------------------------------------------------------------------
# Router hooks
# ----------------------------------------------------------------------------
# Options that only some routers take come from the hook file that the make
# include names, so that the stages keep to the common commands.
proc clock_tree_options {} {
  return {}
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
