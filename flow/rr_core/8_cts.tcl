# ============================================================================
# 8_cts.tcl : rr_core clock trees over the tiles and timing repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source flow/common/clock_balance.tcl

open_stage 7_scan_stitch {slow fast}
set report_dir $layout_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# As in the tile, the x2 RVT gates of the wrapper are resized to the x4 LVT
# cell, so the gated branches are not left behind the free ones.
set gate_master [$db findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own with the
# tiles, clocked well before the registers. They come back on the register
# tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $kernel_master $band_master]} {
    set iterm [$inst findITerm $sram_clock_pin]
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "cts: [$inst getName] is clocked from [[$iterm getNet] getName]"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder balances each tile's clock pin against the registers with the
# clock tree latency in the tile's timing view. hclk gets its own tree.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_options]
detailed_placement

hang_on_register_tree $sram_clocks core_clk
detailed_placement

# ----------------------------------------------------------------------------
# Balance over the tiles
# ----------------------------------------------------------------------------
# The SRAM clock pins are balanced with the flops, but never set the latest
# arrival, so that one far macro does not delay the whole tree.
set sinks [core_clock_sinks slow]
puts "cts: balancing [llength $sinks] core_clk sinks"
balance_sinks $sinks -placement $balance_aim $balance_rounds $clock_delay_cells
detailed_placement

# ----------------------------------------------------------------------------
# Propagated constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which only exists
# once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

lassign [clock_spread $sinks] earliest latest
puts [format "cts: core_clk at SS from %.1f to %.1f ps over every flop, tiles included" $earliest $latest]

# ----------------------------------------------------------------------------
# Port registers to the mean arrival
# ----------------------------------------------------------------------------
balance_port_registers core_clk $core_clock_ports -placement $port_register_tolerance \
  $port_register_rounds $clock_delay_cells
detailed_placement
estimate_parasitics -placement

report_clock_latency -corner slow > $report_dir/8_cts_latency.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired with scan_en held at 0, because with it free the scan_en
# tree reads as a crossing into hclk. Hold is repaired with scan_en free, so
# that the shift paths into SI are covered.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
read_constraints

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "8_cts $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_tns
lassign [clock_spread $sinks] earliest latest
puts [format "cts: core_clk at SS from %.1f to %.1f ps after repair" $earliest $latest]
report_checks -path_delay max -group_path_count 10 -format full_clock -corner slow > $report_dir/8_cts_setup.rpt
report_checks -path_delay max -format end -group_path_count 100 -corner slow > $report_dir/8_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -corner fast > $report_dir/8_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_cts_limits.rpt

save_stage 8_cts
