# ============================================================================
# check_clock_hierarchy.tcl : core_clk insertion and skew at every flop
# ============================================================================

source flow/common/hierarchy.tcl
source flow/check_annotation.tcl
source flow/common/clock_balance.tcl

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Budgets of the whole core, plan section 11
set insertion_limit 650.0
set skew_limit      120.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

check_annotation $check_dir/annotation_clock_$corner.rpt [format %-6s $corner]

# ----------------------------------------------------------------------------
# Arrival at every flop
# ----------------------------------------------------------------------------
# Flops are those that core_clk reaches through buffers and gates, in the
# top and in every tile. Insertion is the late rising arrival from the
# core_clk pin, derates included. Skew is the spread of the same arrivals
# over all of them, whether or not a path joins them.
set core_flops {}
foreach inst [clocked_flops core_clk] {
  dict set core_flops [$inst getName] 1
}
set flops 0
set earliest 1e9
set latest  -1e9
foreach pin [get_pins -hierarchical */CLK] {
  if {![dict exists $core_flops [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL  $corner: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set early_pin [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set late_pin [get_full_name $pin]
  }
  incr flops
}
if {$flops != [dict size $core_flops]} {
  puts "FAIL  $corner: $flops of [dict size $core_flops] core_clk flops timed"
  exit 1
}
set skew [expr {$latest - $earliest}]

# SRAM clock pins are not flops, and are shown for the record.
set macro_arrivals [lmap pin [get_pins */clk] {get_property $pin arrival_max_rise}]
if {[llength $macro_arrivals]} {
  puts [format "%-6s %5d SRAM clock pins from %.1f to %.1f ps" $corner [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-6s %6d flops, earliest %.1f ps at %s" $corner $flops $earliest $early_pin]
puts [format "%-6s %6d flops, latest   %.1f ps at %s" $corner $flops $latest $late_pin]
set failed 0
foreach {figure value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%-5s %-6s %-10s %6.1f ps, limit %.1f ps" $verdict $corner $figure $value $limit]
}
exit $failed
