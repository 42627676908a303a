# ============================================================================
# rr_clip_eco.sdc : synthesis budgets of the CLIPPED patch logic
# ============================================================================

create_clock -name core_clk -period 740.7 [get_ports clk]
set_clock_uncertainty 25.0 [get_clocks core_clk]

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
