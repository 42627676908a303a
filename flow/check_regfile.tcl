# ============================================================================
# check_regfile.tcl : register-file area and read slack in every tile
# ============================================================================

source flow/common/hierarchy.tcl
source flow/check_annotation.tcl

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

set lanes   8
set entries 64
if {[info exists ::env(CHECK_LANES)]} {
  set lanes $::env(CHECK_LANES)
}

set failures 0
proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
}

check_annotation $check_dir/annotation_regfile_$corner.rpt [format "%-6s %-9s" $corner all]

# ----------------------------------------------------------------------------
# Register-file cells
# ----------------------------------------------------------------------------
# Synthesis keeps names on registers only, so the logic is found by walking
# back from the read and write registers to the next register or tile pin.
# Clock-tree buffers are not counted.
proc is_register {cell} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]
}

proc is_latch {cell} {
  regexp {^(DHL|DLL)} [get_property $cell ref_name]
}

proc fanin_cells {pins} {
  set nets  {}
  set cells {}
  set front $pins
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $nets [get_full_name $net]]} continue
      dict set nets [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net] {
        if {[get_property $driver direction] ne "output"} continue
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $cells $name] || [is_register $cell]} continue
        dict set cells $name $cell
        foreach input [get_pins -of_objects $cell] {
          if {[get_property $input direction] eq "input"} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Read paths
# ----------------------------------------------------------------------------
# The capture edge must lie one period after the launch for setup and on it
# for hold, and every pixel bit must be reached, so that a false path, a
# multicycle path or a delay bound on these paths shows as a miss.
proc edge_gap {report_file} {
  set channel [open $report_file]
  set edges {}
  set group ""
  foreach line [split [read $channel] \n] {
    regexp {^Path Group: (.*)$} $line -> group
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock core_clk \(rise edge\)} $line -> time]} {
      lappend edges $time
    }
  }
  close $channel
  if {[llength $edges] != 2} {
    return [list $group ""]
  }
  list $group [expr {[lindex $edges 1] - [lindex $edges 0]}]
}

set period [get_property [get_clocks core_clk] period]
set report_file $check_dir/regfile_$corner.rpt
file delete $report_file

for {set index 0} {$index < 12} {incr index} {
  set tile u_tile_$index
  set entry_cells [get_cells -quiet $tile/u_regfile.g_entry*.value*]
  set gate_cells  [get_cells -quiet $tile/u_regfile.g_entry*.u_gate*]
  set pixel_pins  [get_pins -quiet $tile/g_lane*u_lane.pixel*/D]
  set expected [list [expr {$entries * 8}] $entries [expr {$lanes * 8}]]
  if {[list [llength $entry_cells] [llength $gate_cells] [llength $pixel_pins]] ne $expected} {
    verdict 0 [format "%-6s %-9s %-10s %d entry flops, %d clock gates, %d pixel flops, expected %s" \
      $corner $tile cells [llength $entry_cells] [llength $gate_cells] [llength $pixel_pins] [join $expected {, }]]
    continue
  }

  # Area and latches
  set members {}
  foreach cell [concat $entry_cells $gate_cells] {
    dict set members [get_full_name $cell] $cell
  }
  set write_pins {}
  foreach cell $entry_cells {
    lappend write_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  foreach cell $gate_cells {
    lappend write_pins [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  set read_cells  [fanin_cells $pixel_pins]
  set write_cells [fanin_cells $write_pins]
  set members [dict merge $members $read_cells $write_cells]
  set latches [llength [lmap cell [dict values $members] {expr {[is_latch $cell] ? $cell : [continue]}}]]
  verdict [expr {$latches == 0}] [format "%-6s %-9s %-10s %.1f um2 in %d cells (%d read logic, %d write logic), %d latches" \
    $corner $tile area [cell_area [dict values $members]] [dict size $members] \
    [dict size $read_cells] [dict size $write_cells] $latches]

  # Slack from the entries to the lane's pixel registers
  foreach {figure side gap} [list setup max $period hold min 0.0] {
    set paths [find_timing_paths -from $entry_cells -to $pixel_pins -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      verdict 0 [format "%-6s %-9s %-10s no timed path" $corner $tile $figure]
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set single $check_dir/regfile_path.rpt
    report_checks -from $entry_cells -to $pixel_pins -path_delay $side -format full_clock > $single
    lassign [edge_gap $single] group measured
    set channel [open $single]
    set text [read $channel]
    close $channel
    set channel [open $report_file a]
    puts $channel $text
    close $channel
    set ok [expr {$worst >= 0 && [llength $paths] == [llength $pixel_pins] && $group eq "core_clk"
                  && $measured ne "" && abs($measured - $gap) < 0.01}]
    verdict $ok [format "%-6s %-9s %-10s WNS %7.1f ps over %d of %d pixel bits, group %s, capture %s ps after launch" \
      $corner $tile $figure $worst [llength $paths] [llength $pixel_pins] $group \
      [expr {$measured eq "" ? "unread" : [format %.1f $measured]}]]
  }
}
file delete $check_dir/regfile_path.rpt

exit [expr {$failures ? 1 : 0}]
