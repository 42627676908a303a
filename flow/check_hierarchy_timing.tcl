# ============================================================================
# check_hierarchy_timing.tcl : rr_core flat timing with every tile inside
# ============================================================================

source flow/common/hierarchy.tcl
source flow/check_annotation.tcl

set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
check_annotation $check_dir/annotation_${mode}_$corner.rpt [format "%-5s %-5s" $mode $corner]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup counts at SS and hold at FF in the sign-off, but both are judged at
# each corner here.
report_checks -path_delay max -group_path_count 5 -format full_clock > $check_dir/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $check_dir/flat_${mode}_${corner}_hold.rpt

set failed 0
foreach {figure side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    puts "FAIL  $mode $corner $figure: no slack"
    exit 1
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-5s %-5s %-5s %-10s WNS %8.1f ps  TNS %10.1f ps" $verdict $mode $corner $figure $worst $total]
}
exit $failed
