# ============================================================================
# rr_tile.sdc : render tile constraints, func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "rr_tile.sdc: unknown mode $sdc_mode"
}

set core_period   [dict get {func  740.7  shift 10000.0} $sdc_mode]
set scan_value    [dict get {func  0      shift 1      } $sdc_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
# Timing views of the tile are written with sdc_port_drivers set to 0,
# because the top's own buffers drive the tile pins.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is static in each mode: 0 for capture and 1 for shift.
set_case_analysis $scan_value [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Channel ports take 40% of the period outside the tile in func. In shift
# every port takes the tester's 30%.
set channel_share [dict get {func 0.40  shift 0.30} $sdc_mode]
set tester_share  0.30

set channel_inputs  [get_ports {rst_n tap_* pix_* par_*}]
set channel_outputs [get_ports {res_*}]
set scan_inputs     [get_ports {scan_en scan_in*}]
set scan_outputs    [get_ports {scan_out*}]

set_input_delay  {*}$core_reference -max [expr {$channel_share * $core_period}] $channel_inputs
set_input_delay  {*}$core_reference -min 0                                      $channel_inputs
set_output_delay {*}$core_reference -max [expr {$channel_share * $core_period}] $channel_outputs
set_output_delay {*}$core_reference -min 0                                      $channel_outputs

set_input_delay  {*}$core_reference -max [expr {$tester_share * $core_period}]  $scan_inputs
set_input_delay  {*}$core_reference -min 0                                      $scan_inputs
set_output_delay {*}$core_reference -max [expr {$tester_share * $core_period}]  $scan_outputs
set_output_delay {*}$core_reference -min 0                                      $scan_outputs
