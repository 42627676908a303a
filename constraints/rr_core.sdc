# ============================================================================
# rr_core.sdc : render core top-level constraints, func and shift modes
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
  error "rr_core.sdc: unknown mode $sdc_mode"
}

set core_period   [dict get {func  740.7  shift 10000.0} $sdc_mode]
set host_period   [dict get {func 2000.0  shift 10000.0} $sdc_mode]
set scan_value    [dict get {func  0      shift 1      } $sdc_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# hclk
# ----------------------------------------------------------------------------
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views exist at the typical corner only, so they take 10%.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is static in each mode: 0 for capture and 1 for shift.
set_case_analysis $scan_value [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set mask_inputs    [get_ports {mask_valid mask_first mask_data*}]
set mask_outputs   [get_ports {mask_ready}]
set stream_inputs  [get_ports {out_ready}]
set stream_outputs [get_ports {out_valid out_last out_data*}]
set host_inputs    [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set host_outputs   [get_ports {hreadyout hresp hrdata*}]

# Chains 30 and 31 shift on hclk, all others on core_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports [concat scan_en $core_scan_inputs]]
set core_scan_outputs [get_ports $core_scan_outputs]
set host_scan_inputs  [get_ports {scan_in[30] scan_in[31]}]
set host_scan_outputs [get_ports {scan_out[30] scan_out[31]}]

# ----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set host_reference [at_mean_arrival hclk]

# The tester takes 30% of the period on every port in shift, and on the scan
# ports in both modes.
set core_tester [expr {0.30 * $core_period}]
set host_tester [expr {0.30 * $host_period}]

set mask_budget      [dict get [list func 300  shift $core_tester] $sdc_mode]
set stream_budget    [dict get [list func 370  shift $core_tester] $sdc_mode]
set host_budget      [dict get [list func 900  shift $host_tester] $sdc_mode]
set core_scan_budget $core_tester
set host_scan_budget $host_tester

set_input_delay  {*}$core_reference -max $mask_budget      $mask_inputs
set_input_delay  {*}$core_reference -min 0                 $mask_inputs
set_output_delay {*}$core_reference -max $mask_budget      $mask_outputs
set_output_delay {*}$core_reference -min 0                 $mask_outputs

set_input_delay  {*}$core_reference -max $stream_budget    $stream_inputs
set_input_delay  {*}$core_reference -min 0                 $stream_inputs
set_output_delay {*}$core_reference -max $stream_budget    $stream_outputs
set_output_delay {*}$core_reference -min 0                 $stream_outputs

set_input_delay  {*}$host_reference -max $host_budget      $host_inputs
set_input_delay  {*}$host_reference -min 0                 $host_inputs
set_output_delay {*}$host_reference -max $host_budget      $host_outputs
set_output_delay {*}$host_reference -min 0                 $host_outputs

set_input_delay  {*}$core_reference -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_reference -min 0                 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0                 $core_scan_outputs

set_input_delay  {*}$host_reference -max $host_scan_budget $host_scan_inputs
set_input_delay  {*}$host_reference -min 0                 $host_scan_inputs
set_output_delay {*}$host_reference -max $host_scan_budget $host_scan_outputs
set_output_delay {*}$host_reference -min 0                 $host_scan_outputs

# In func mode scan_en is 0, so every scan flip-flop takes D and none reads
# SI. The scan_in ports reach nothing but SI pins and the scan_out ports are
# read by the tester only while scan_en is 1 (interface, section 1); both
# facts are proved on the routed netlists by the scan port check (plan,
# section 12.1). Their setup paths therefore carry no function in func mode
# and are false there. Their hold checks stay, and in shift mode both stay.
if {$sdc_mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in*}]
  set_false_path -setup -to   [get_ports {scan_out*}]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# core_clk and hclk are asynchronous. The four-phase handshake holds its data
# while the request passes a two-stage synchronizer, which takes at least one
# more full period of the receiving clock. A bound of 700 ps, under one
# core_clk period, makes the held data settle before the request can be seen.
set crossing_bound 700
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# Hold across the crossings is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# hresetn is also synchronized into core_clk. Its budget outside the core
# counts into the path, so the crossing bound is added to it.
set_max_delay [expr {$host_budget + $crossing_bound}] -ignore_clock_latency \
  -from [get_ports hresetn] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# core_rst_n reaches only the first stages of its two synchronizers. A bound
# of one functional core_clk period, in both modes, keeps the wire from the
# pin to both short, and the second stage resolves the rest.
set reset_bound 740
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]

# The first stage can sample either value, so hold does not apply.
set_false_path -hold -from [get_ports core_rst_n]
