# ============================================================================
# 8_cts.tcl : rr_tile clock tree and timing repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 7_scan_stitch {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is left free during repair, so that the shift paths into SI get
# hold repair too. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis instantiates the x2 RVT gate of the wrapper. Behind it the gated
# branches came out 70 ps later than the free ones at SS, more than the tree
# builder balances, so every gate is resized to the x4 LVT cell first.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, which drives the tree to
# more levels than the M5 trunks need.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_options]
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
balance_clock_tree -placement
detailed_placement

# ----------------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which only exists
# once the tree is built.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_clock_latency -corner slow
report_clock_skew -corner slow

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "8_cts $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_tns
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/8_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_cts_limits.rpt

save_stage 8_cts
