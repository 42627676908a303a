# ============================================================================
# rr_clip_eco.sdc : synthesis budgets of the CLIPPED patch logic
# ============================================================================

if {[llength [get_ports -quiet clk]]} {
  create_clock -name core_clk -period 740.7 [get_ports clk]
  set_clock_uncertainty 25.0 [get_clocks core_clk]
}

# Strobe side, at the output port registers
# out_ready comes in at the port budget and takes one buffer.
if {[llength [get_ports -quiet out_ready]]} {
  set_input_delay 100.0 -clock core_clk [get_ports {port_valid_n port_data_n[*]}]
  set_input_delay 420.0 -clock core_clk [get_ports out_ready]
  set_output_delay 0.0 -clock core_clk [get_ports {clip_strobe_n[*]}]
}

# Count side, beside the register block
# The strobes cross the die through repeaters, so they come in last. The
# 1.0 read data arrives as late as its own paths leave it.
if {[llength [get_ports -quiet clip_strobe_n*]] && [llength [get_ports -quiet read_data_next*]]} {
  set_input_delay 560.0 -clock core_clk [get_ports {clip_strobe_n[*]}]
  set_input_delay 150.0 -clock core_clk [get_ports {core_reset_active capture request_write_n memory_select_n[*] register_index_n[*]}]
  set_input_delay 400.0 -clock core_clk [get_ports run_start_next]
  set_input_delay 520.0 -clock core_clk [get_ports {read_data_next[*]}]
  set_output_delay 60.0 -clock core_clk [get_ports {read_data_eco[*]}]
}

# AHB side, in hclk
# The decode and the held address come from registers; the new inputs of
# the three slave registers are due well inside the 2 ns period.
if {[llength [get_ports -quiet decode]]} {
  create_clock -name hclk -period 2000.0
  set_input_delay 200.0 -clock hclk [get_ports {hresetn decode request_write_n request_n request_address_n[*]}]
  set_input_delay 600.0 -clock hclk [get_ports {state_next[*] hresp_next request_next}]
  set_output_delay 1000.0 -clock hclk [get_ports {state_eco[*] hresp_eco request_eco}]
}
