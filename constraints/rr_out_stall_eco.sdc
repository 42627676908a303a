# ============================================================================
# rr_out_stall_eco.sdc : synthesis budgets of the OUT_STALL patch logic
# ============================================================================

if {[llength [get_ports -quiet clk]]} {
  create_clock -name core_clk -period 740.7 [get_ports clk]
} else {
  create_clock -name core_clk -period 740.7
}
set_clock_uncertainty 25.0 [get_clocks core_clk]

# Output unit
# The stall net is a buffered copy of the port's accept, late in the cycle.
if {[llength [get_ports -quiet stall]]} {
  set_input_delay 450.0 -clock core_clk [get_ports stall]
}

# Register block
# The decodes come from the held request registers, the clear's decode late
# in the cycle. The read data enters last, as late as its own paths leave it.
if {[llength [get_ports -quiet register_write]]} {
  set_input_delay 300.0 -clock core_clk [get_ports {core_reset register_write status_index_low status_index_high write_data_n}]
  set_output_delay 0.0 -clock core_clk [get_ports flag]
}
if {[llength [get_ports -quiet read_data_next]]} {
  set_input_delay 150.0 -clock core_clk [get_ports {flag status_read}]
  set_input_delay 560.0 -clock core_clk [get_ports read_data_next]
  set_output_delay 60.0 -clock core_clk [get_ports read_data_eco]
}
