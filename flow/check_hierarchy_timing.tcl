# ============================================================================
# check_hierarchy_timing.tcl : rr_core flat timing with every tile inside
# ============================================================================

source flow/common/hierarchy.tcl

set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

set unannotated [unannotated_drivers]
if {$unannotated} {
  puts "FAIL  $mode $corner: $unannotated drivers without parasitics"
  report_parasitic_annotation -report_unannotated
  exit 1
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup counts at SS and hold at FF in the sign-off, but both are read at
# each corner here.
report_checks -path_delay max -group_path_count 5 -format full_clock > build/rr_core/checks/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > build/rr_core/checks/flat_${mode}_${corner}_hold.rpt

set failed 0
foreach {figure side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst]} {
    puts "FAIL  $mode $corner: no $figure slack"
    exit 1
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-5s %-5s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $verdict $mode $corner $figure $worst $total]
}
exit $failed
