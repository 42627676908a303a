# ============================================================================
# settings.tcl : rr_core layout values by stage
# ============================================================================

set design        rr_core
set layout_dir    build/rr_core/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set sdc_file      constraints/rr_core.sdc
set netlist       build/rr_core/synth/rr_core.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set tile_abstract build/rr_tile/layout/abstract

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform      $::env(FLOW_HOME)/platforms/asap7
set vt_flavours   {L R SL}
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set kernel_master fakeram_256x128
set band_master   fakeram_256x64
set tile_master   rr_tile

# SLVT cells stay where synthesis put them, and no step adds more, because
# the share of SLVT cells is capped at 28%.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
                   SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the scan-mapped cell area times the growth to the
# routed top, plus the SRAMs and tiles, at 62%. The routed top held 1.63
# times its scan-mapped cell area (8,707 of 5,333 um2), and 2% more is kept
# for the repair that a smaller outline takes. The height is set by the
# tile array and the north strip, or by the macro columns where they are
# taller, and the width follows from the area. Every macro and tile origin
# is kept on the 0.048 um step of the M4 and M5 tracks, so the margin and
# the core height are multiples of 2.16 um (rows and tracks together).
set target_utilization  0.62
set growth_allowance    1.66
set core_margin         2.16
set place_step          0.048

# West region, west to east: the host strip at the pins, a macro column
# facing east, the kernel channel, a macro column facing west with a third
# flush behind it facing east, and the approach to the array. Each logic
# channel is at least as wide as given, and the width that the area leaves
# over is shared among the three in these proportions.
set west_strip          16.0
set kernel_channel      20.0
set array_approach      20.0
set west_shares         {0.2 0.3 0.5}

# Stacked macros stand one row pair apart under a placement blockage,
# because the top signal pin of each reaches within 0.05 um of its edge and
# the router shorted it to the macro above when they were flush.
set macro_gap           2.16

# Tile array: 4 columns by 3 rows, tile t at column t mod 4 and row t / 4,
# row 0 at the north
set tile_columns        4
set tile_rows           3
set tile_channel        10.0
set south_margin        8.0

# North strip above the array: the channel-head register stages, the result
# path to the output unit and the free top row pair
set north_strip         40.0
set east_margin         24.0

# Macro columns, south to north: the kernel grid and the weight map at the
# south, the mask band above them next to the north strip, where the pixel
# distribution reads it. The third column faces the array and takes the
# weight map and three band macros.
set weight_pattern      *weight*
set column_slots        {{kernel kernel kernel band band}
                         {kernel kernel kernel band band band}
                         {kernel kernel weight band band band}}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side      M4
set pin_layer_end       M5
set pin_spacing_tracks  3
#                       ports                         edge    span
set pin_regions {
                        {mask_*                       left    {0.66 0.95}}
                        {{h* core_rst_n}              left    {0.20 0.58}}
                        {out_*                        right   {0.78 0.98}}
                        {scan_*                       bottom  {0.30 0.98}}
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_distance        25
set macro_halo          2.0
set row_min_width       1.0
set rail_width          0.018

#                       layer  width  spacing  pitch  offset
set strap_m5            {M5    0.12   0.072    5.4    0.300}
set strap_m8            {M8    1.8    2.2      8.0    2.0}
set strap_m9            {M9    1.8    1.7      7.0    2.0}
set sram_strap_m5       {M5    0.312  0.768    2.16   0.300}
set tile_strap_m7       {M7    0.544  0.256    5.4    1.0}
set tile_halo           1.0

# M8 and M9 spread the bumps' current over the die, at 1.8 um under the 2 um
# width limit. At a 7 um pitch at least two M9 straps of each net lie under
# every 16 um bump pad. A stack from a 0.12 um M5 strap straight up to M8
# would leave M6 and M7 landing pads as tall as the M8 strap, above the
# 0.64 um width limit of M6, so those stacks are cut to a few via rows. The
# M8 to M9 crossings take a 4 x 4 array each, which is ample at this density.
set stack_rows          5
set crossing_cuts       4

# Cut pitches that keep the grid's via arrays within the V6 and V8 spacing
# rules, which pdngen's default arrays break on ASAP7.
set cut_pitch_v6        0.078
set cut_pitch_v8        0.114
set supply_pin_layer    M9

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set repair_rounds       3

# Channel-head registers by name prefix: the feed registers of each column
# at the head of the channel west of it, the result registers at the head of
# the channel east of it, within a span of the band rows this wide (um).
set feed_prefixes       {u_column_stage_%d.tile_ u_column_stage_%d.reset_out}
set result_prefixes     {u_column_stage_%d.res_}
set head_width          20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The tiles' chains use ports 0 to 23. The top's own chains follow, by clock.
# A strip of eight rows is the step in which a chain column is walked.
#                       clock     chain ports
set scan_domains {
                        {core_clk {24 25 26 27 28 29}}
                        {hclk     {30 31}}
}
set scan_strip          2.16
set sync_first_stages   {u_reset.*.first_stage* u_host.*u_*_sync.first_stage*}

#                       master               pitch  loads
set scan_en_levels {
                        {BUFx4_ASAP7_75t_L   6.0    24}
                        {BUFx8_ASAP7_75t_L   24.0   16}
                        {BUFx12_ASAP7_75t_L  96.0   12}
}
set scan_en_root        BUFx12_ASAP7_75t_L
set port_buffer         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tiles' routed clock latency at SS and FF, earliest and latest flop,
# counts into every tile clock pin. It is read from the tile's own clock
# report of the same build, so that the tree is never balanced against
# another build of the tile. The tree builder aims at 50 ps of skew and the
# balance at 70 ps over every flop, tiles included, under the 120 ps limit,
# because routing widened the tile's spread by up to 15 ps.
set tile_clock_report build/rr_tile/layout/reports/clock_check.txt
if {![file readable $tile_clock_report]} {
  error "settings: no tile clock report $tile_clock_report"
}
set report_file [open $tile_clock_report]
set tile_clock_latency {}
foreach line [split [read $report_file] \n] {
  if {[regexp {^(slow|fast)\s+\d+ flops, (earliest|latest)\s+([0-9.]+) ps} $line -> corner which value]} {
    dict set tile_clock_latency $corner $which $value
  }
}
close $report_file
foreach corner {slow fast} {
  if {![dict exists $tile_clock_latency $corner earliest] || ![dict exists $tile_clock_latency $corner latest]} {
    error "settings: $tile_clock_report gives no $corner latency"
  }
  dict set tile_clock_latency $corner [list [dict get $tile_clock_latency $corner earliest] \
                                            [dict get $tile_clock_latency $corner latest]]
}
set clock_gate_master       ICGx4_ASAP7_75t_L
set clock_wire_layer        M5
set clock_buffers           BUFx12_ASAP7_75t_L
set clock_root_buffer       BUFx12_ASAP7_75t_L
set clock_cluster_size      24
set clock_cluster_diameter  20
set clock_skew_aim          50
# Delay buffers start at x4: BUFx2 behind a cluster of 24 flops left 865 clock
# pins above the 60 ps slew limit at TT.
set clock_delay_cells       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_aim             70
set balance_rounds          8

# Registers on the core_clk ports are raised to within this of the mean
# register arrival (ps, late), which the port budgets count from.
set core_clock_ports        {mask_* out_* scan_in* scan_out*}
set port_register_tolerance 20
set port_register_rounds    8
set sram_clock_pin          clk
# Sign-off's extraction read the channel feeds up to 23 ps slower than the
# flow's own, so setup is repaired to 25 ps.
set setup_margin            25
set hold_margin             10
set eco_hold_floor          10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set filler_masters      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Cells without logic, left out of the written netlists
set physical_only       {FILLER* TAPCELL*}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Resistance of the grid layers per square, from the extraction rules
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3
