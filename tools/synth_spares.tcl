# ============================================================================
# synth_spares.tcl : gatesyn synthesis of a patch onto spare masters
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set settings [dict create]
set sources {}
foreach word $argv {
  if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    dict set settings $key $value
  } else {
    lappend sources $word
  }
}
foreach key {level out sdc cells vt} {
  if {![dict exists $settings $key]} {
    error "synth_spares.tcl: $key=VALUE is missing"
  }
}
set level   [dict get $settings level]
set out_dir [dict get $settings out]
file mkdir $out_dir $out_dir/reports
set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set vt_name  [dict get [dict create L LVT R RVT SL SLVT] [dict get $settings vt]]
foreach group {
  INVBUF_%s_SS_nldm_220122.lib.gz
  SIMPLE_%s_SS_nldm_211120.lib.gz
  AO_%s_SS_nldm_211120.lib.gz
  OA_%s_SS_nldm_211120.lib.gz
  SEQ_%s_SS_nldm_220123.lib
} {
  read_liberty $lib_dir/asap7sc7p5t_[format $group $vt_name]
}

# ----------------------------------------------------------------------------
# Spare masters alone
# ----------------------------------------------------------------------------
# cells= lists the spares' logic masters and the plain flop that stands for
# the spare scan flop, by name without the threshold suffix.
set allowed   [split [dict get $settings cells] ,]
set dont_use  {}
foreach lib_cell [get_lib_cells *] {
  set name [get_property $lib_cell name]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $name {}] ni $allowed} {
    lappend dont_use $name
  }
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------
read_rtl -top $level {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc [dict get $settings sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The speed goal takes the AOI and OAI gates that the area goal passes
# over, and so keeps the flag's logic within one cluster's spares.
synthesize -effort high -goal speed -stages $out_dir/stages
write_netlist -noattr $out_dir/$level.v

report_checks -path_count 5 > $out_dir/reports/paths.txt
report_cell_usage           > $out_dir/reports/cell_usage.txt
