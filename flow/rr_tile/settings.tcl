# ============================================================================
# settings.tcl : rr_tile layout values by stage
# ============================================================================

set design        rr_tile
set layout_dir    build/rr_tile/layout
set abstract_dir  $layout_dir/abstract
set sdc_file      constraints/rr_tile.sdc
set netlist       build/rr_tile/synth/rr_tile.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform      $::env(FLOW_HOME)/platforms/asap7
set vt_flavours   {L R SL}
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R

# SLVT cells stay where synthesis put them, and no step adds more, because
# the share of SLVT cells is capped at 28%.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
                   SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the scan-mapped cell area times its growth to the
# routed tile, at 66%. The routed tile holds 1.09 times the scan-mapped area
# (4,185 of 3,839 um2 at this outline). Its width is a whole number of
# 0.27 um steps, rounded down, so that both edges fall on the site and row
# grids at exactly 1:2 and the die stays within its area goal.
set target_utilization  0.66
set growth_allowance    1.09
set core_step           0.27
set core_margin_x       0.54
set core_margin_y       1.08

# Fences by name prefix. The register file and the lanes share one column
# west of the shared unit, the register file in the middle and the lanes
# stacked above and below it. Each fence takes the height that its
# scan-mapped area needs at its density, growth included. The register file
# gets the lowest density, because its read muxes are the congestion point.
set regfile_prefix      u_regfile.
set lane_prefix         {g_lane[%d].}
set shared_prefix       u_shared_unit.
set regfile_span        {0.05 0.66}
set regfile_density     0.58
set lane_density        0.78
set shared_density      0.76
set fence_gap           0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side      M4
set pin_layer_south     M5
set input_span          {0.30 0.70}
set result_span         {0.40 0.60}
set scan_span           {0.30 0.70}
set pin_spacing_tracks  3

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_distance        25
set rail_width          0.018

#                       layer  width  spacing  pitch  offset
set strap_m5            {M5    0.12   0.072    5.4    0.300}
set strap_m6            {M6    0.288  0.096    5.4    0.513}
set supply_pin_layer    M6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers       M2-M6
set clock_layers        M4-M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.70
set repair_rounds       3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A strip of four rows is the step in which a chain column is walked.
set scan_chains         2
set scan_strip          1.08

#                       master               pitch  loads
set scan_en_leaf        {BUFx4_ASAP7_75t_L   6.0    24}
set scan_en_trunk       {BUFx8_ASAP7_75t_L   24.0   16}
set scan_en_root        BUFx12_ASAP7_75t_L
set port_buffer         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree builder aims at 30 ps of skew and the balance at 25 ps, under the
# 40 ps limit, because routing widened the spread by up to 15 ps. The delay
# cells are tried slowest first. Hold keeps 10 ps in hand at both corners,
# since flat timing at the top reads 4 to 6 ps less hold inside a tile than
# the tile alone.
set clock_gate_master       ICGx4_ASAP7_75t_L
set clock_wire_layer        M5
set clock_buffers           BUFx12_ASAP7_75t_L
set clock_root_buffer       BUFx12_ASAP7_75t_L
# Clusters of 32 flops keep the tree at five levels. At 24 the tree builder
# added a sixth on this outline, 30 ps later at every flop, and the balance
# then left 29 ps of skew that routing widened past the 40 ps limit.
set clock_cluster_size      32
set clock_cluster_diameter  40
set clock_skew_aim          30
set clock_delay_cells       {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_aim             25
set balance_rounds          6
set setup_margin            10
set hold_margin             10
set eco_hold_floor          10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers come in every flavour, because the legalizer keeps implants apart.
set filler_masters      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Cells without logic, left out of the written netlists
set physical_only       {FILLER* TAPCELL*}
