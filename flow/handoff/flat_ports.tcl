# ============================================================================
# flat_ports.tcl : rr_core port slack flat, with every tile inside
# ============================================================================

source flow/common/hierarchy.tcl
source flow/check_annotation.tcl
source flow/handoff/port_groups.tcl

set figures $::env(HANDOFF_FIGURES)
set mode    $::env(HANDOFF_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

check_annotation [file dirname $figures]/flat_${corner}_${mode}_annotation.rpt [format "%-6s %-5s" $corner $mode]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The port budgets count from the clock arrival at the register that the
# SDC's helper picks near the mean. The model hides that register, so its
# early and late arrival go to the Liberty session.
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [dict get [at_mean_arrival $name] -reference_pin]
  set early [get_property $reference arrival_min_rise]
  set late  [get_property $reference arrival_max_rise]
  lappend lines [list reference $name [get_full_name $reference] $early $late]
}

# ----------------------------------------------------------------------------
# Slack by interface
# ----------------------------------------------------------------------------
# The figures are taken twice: as signed off, and without the credit for
# the clock path that the reference register shares with a port register,
# which the model cannot give.
foreach slack [port_slacks] {
  lappend lines [list slack {*}$slack]
}
set ::sta_crpr_enabled 0
foreach slack [port_slacks] {
  lappend lines [list shared_path_off {*}$slack]
}

set channel [open $figures w]
foreach line $lines {
  puts $channel $line
  puts "$corner $mode $line"
}
close $channel
