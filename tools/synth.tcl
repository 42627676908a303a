# ============================================================================
# synth.tcl : gatesyn synthesis of rr_tile and rr_core
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set settings [dict create vt {L R} box {} box_lib {} effort medium aim 1.0]
set macro_libs {}
set macro_lefs {}
set include_dirs {}
set sources {}
foreach word $argv {
  if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    switch -- $key {
      macro_lib { lappend macro_libs $value }
      macro_lef { lappend macro_lefs $value }
      include   { lappend include_dirs $value }
      default   { dict set settings $key $value }
    }
  } else {
    lappend sources $word
  }
}
foreach key {level lanes threads out sdc} {
  if {![dict exists $settings $key]} {
    error "synth.tcl: $key=VALUE is missing"
  }
}
if {![llength $sources]} {
  error "synth.tcl: no RTL files"
}
set level   [dict get $settings level]
set out_dir [dict get $settings out]
file mkdir $out_dir $out_dir/reports
file delete -force $out_dir/$level.counts

set_thread_count [dict get $settings threads]

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the kit's cells go ahead of
# the macros, whose views are in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set vt_names [dict create L LVT R RVT SL SLVT]
foreach vt [dict get $settings vt] {
  set name [dict get $vt_names $vt]
  foreach group {
    INVBUF_%s_SS_nldm_220122.lib.gz
    SIMPLE_%s_SS_nldm_211120.lib.gz
    AO_%s_SS_nldm_211120.lib.gz
    OA_%s_SS_nldm_211120.lib.gz
    SEQ_%s_SS_nldm_220123.lib
  } {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $name]
  }
}

# The RTL instantiates its clock gates in RVT.
if {"R" ni [dict get $settings vt]} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}

foreach lib $macro_libs {
  read_liberty $lib
}
set box_lib [dict get $settings box_lib]
if {$box_lib ne ""} {
  read_liberty $box_lib
}

# Wires for the layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $macro_lefs {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Aim below the period to leave room for the scan multiplexers and for
# placement, which the estimate does not see.
set_layout_estimate -figures [list aim [dict get $settings aim]]

# ----------------------------------------------------------------------------
# Cells barred from mapping
# ----------------------------------------------------------------------------
# Sub-unit drive strengths follow the platform's own list. Flip-flops without
# a scan twin (DFFHQx4, DFFLQx4), falling-edge flops, the set/reset flop and
# latches stay out, since scan swaps every register for SDFH after the
# floorplan. Scan flops and clock gates come only from the RTL and the flow.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  SDF*
  ICG*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set rtl_options [list -top $level]
if {[dict get $settings lanes] ne "-"} {
  lappend rtl_options -parameter LANES=[dict get $settings lanes]
}
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
set box [dict get $settings box]
if {$box ne "" && $box_lib eq ""} {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Registers pair by name with the RTL's and keep its polarity, so that the
# register-level checks of the netlist can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Clock gates with a constant enable would otherwise be swept.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort [dict get $settings effort] -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v

report_results                 > $out_dir/reports/results.txt
report_estimate                > $out_dir/reports/estimate.txt
report_checks -path_count 20   > $out_dir/reports/paths.txt
report_cell_usage              > $out_dir/reports/cell_usage.txt
report_memories                > $out_dir/reports/memories.txt
report_self_check              > $out_dir/reports/self_check.txt

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0 \
  slvt 0 lvt 0 rvt 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]

  # A box without a timing view has no area.
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  switch -glob -- $master {
    DFF* - SDF* { dict incr counts flops }
    ICG*        { dict incr counts clock_gates }
    BUF* - HB*  { dict incr counts buffers }
  }
  switch -glob -- $master {
    *_75t_SL { dict incr counts slvt }
    *_75t_L  { dict incr counts lvt }
    *_75t_R  { dict incr counts rvt }
  }
}
set cell_total [dict get $counts cells]
set report [open $out_dir/$level.counts w]
puts $report [format "%-14s %s" level $level]
puts $report [format "%-14s %s" lanes [dict get $settings lanes]]
foreach key {cells flops clock_gates buffers lvt rvt slvt macros} {
  puts $report [format "%-14s %d" $key [dict get $counts $key]]
}
puts $report [format "%-14s %.1f" slvt_pct \
  [expr {$cell_total ? 100.0 * [dict get $counts slvt] / $cell_total : 0.0}]]
puts $report [format "%-14s %.2f" area_um2 [dict get $counts area]]
puts $report [format "%-14s %.2f" macro_area_um2 [dict get $counts macro_area]]
puts $report [format "%-14s %.1f" wns_ps [worst_slack -max]]
puts $report [format "%-14s %.1f" tns_ps [total_negative_slack -max]]
close $report
