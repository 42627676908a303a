# ============================================================================
# stall_settings.tcl : release 1.3 metal-only ECO values by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Start and folders
# ----------------------------------------------------------------------------
# The patch goes onto the routed 1.2 top, which reads the 1.2 tile's views.
set stall_start_dir build/spares/rr_core/layout
set layout_dir      build/stall/layout
set tile_abstract   build/spares/rr_tile/layout/abstract
set stall_cell_list build/stall/patch/patch_cells.tcl

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# A used flop takes the nearest leaf of the ungated core_clk tree that still
# has fewer than 26 sinks once it is added. Leaves of the output port
# registers and of the channel-head stages are never used.
set stall_leaf_limit     26
set stall_leaf_excluded  {u_output_unit.port_* u_column_stage_*}

# SE comes from the scan_en leaf with the most slew margin among those whose
# driver lies within this many um of the flop, at the sign-off slew limit.
set stall_se_reach_um    60.0
set stall_slew_limit_ps  320.0

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The patch routes on M2 to M5 alone. M6 and M7 then only lose the shapes of
# rerouted nets that climbed there, and M8 and M9 are never touched.
set stall_layers         M2-M5

# Nets with M1 or M2 wire within this many um of a used spare stay free for
# the route, since they can close the way into a spare's pin.
set stall_free_margin    0.1

# The chains of the 1.2 top are those of the 1.1 ECO, which 1.2 left as
# they were.
set stall_chain_report   build/eco/layout/reports/scan_chains.txt
