# ============================================================================
# 7_scan_stitch.tcl : rr_core scan chains by clock and scan_en tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source flow/common/scan.tcl
source flow/common/clock_balance.tcl

open_stage 6_place
set report_dir $layout_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set domains {}
set clocked 0
foreach entry $scan_domains {
  lassign $entry clock ports
  set flops [clocked_flops $clock]
  dict set domains $clock $flops
  incr clocked [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$clocked != $scan_flops} {
  error "scan stitch: $clocked of $scan_flops scan flops traced to a clock port"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage must drive its second stage alone, so it
# never ends a chain and the flop after it in the chain is always its own
# second stage. The pair moves as one member.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_first_stage {inst} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc second_stage_of {inst} {
  set front [list [[$inst findITerm QN] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  error "scan stitch: no second stage behind [plain_name $inst]"
}

set pairs 0
set pair_of {}
set members_by_clock {}
dict for {clock flops} $domains {
  set followers {}
  foreach inst $flops {
    if {[is_first_stage $inst]} {
      set second [second_stage_of $inst]
      dict set followers [$second getName] $inst
      dict set pair_of [$inst getName] $second
      incr pairs
    }
  }
  set members {}
  foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} continue
    set unit [list $inst]
    if {[dict exists $pair_of [$inst getName]]} {
      set second [dict get $pair_of [$inst getName]]
      if {[lsearch -exact $flops $second] < 0} {
        error "scan stitch: [plain_name $inst] and [plain_name $second] are on different clocks"
      }
      lappend unit $second
    }
    lappend members [list $unit {*}[scan_centre $inst]]
  }
  dict set members_by_clock $clock $members
}
puts "scan stitch: $pairs synchronizer pairs kept together"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each clock's flops are split into groups of equal count from west to east,
# one group a chain.
set chains {}
foreach entry $scan_domains {
  lassign $entry clock ports
  set groups [scan_split [dict get $members_by_clock $clock] [llength $ports]]
  foreach port $ports group $groups {
    set order {}
    foreach member [scan_walk_group $group] {
      lappend order {*}[lindex $member 0]
    }
    lappend chains [list $port $clock $order]
  }
}

# The channel-head registers are dont_touch from placement on. They are
# freed while their SI and SE pins are connected.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}

# The tie cells that held the top's own scan outputs low go first.
foreach chain $chains {
  set port [lindex $chain 0]
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %-12s %-12s %7s %s" chain clock scan_in scan_out length parity]
set lines {}
foreach chain $chains {
  lassign $chain port clock order
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    incr position
    lappend lines [format "%-6d %7d %9.3f %9.3f %s" $port $position {*}[scan_centre $inst] [plain_name $inst]]
  }
  if {[is_first_stage [lindex $order end]]} {
    error "scan stitch: chain $port ends on [plain_name [lindex $order end]]"
  }

  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_bterm getNet]
  $out_bterm disconnect
  if {![llength [$out_net getITerms]]} {
    odb::dbNet_destroy $out_net
  }

  # The port buffers skip a port whose net has other loads, and a chain end
  # that also feeds logic then drove 390 um to scan_out unbuffered, at a
  # slew of 1.15 ns. Such a port gets a buffer of its own beside the flop.
  if {[llength [$previous getITerms]] > 1} {
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_${port}_buffer"]
    lassign [scan_centre $last] x y
    scan_place_near $buffer $x $y
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_${port}_net"]
    [$buffer findITerm Y] connect $previous
  }
  $out_bterm connect $previous

  # Every SDFH inverts from SI to QN, so an odd length inverts the chain.
  set length [llength $order]
  puts $chain_report [format "%-6d %-8s %-12s %-12s %7d %s" $port $clock "scan_in\[$port\]" "scan_out\[$port\]" \
    $length [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}
puts $chain_report ""
puts $chain_report [format "%-6s %7s %9s %9s %s" chain order x_um y_um instance]
puts $chain_report [join $lines \n]
close $chain_report
puts "scan stitch: chains of [join [lmap chain $chains {llength [lindex $chain 2]}] {, }] flops"

# ----------------------------------------------------------------------------
# scan_en tree and port buffers
# ----------------------------------------------------------------------------
scan_enable_tree scan_en $scan_en_levels $scan_en_root
foreach inst $held {
  $inst setDoNotTouch 1
}

# The repairs see scan_en as a constant and checked no slew on it, so they
# shrank and took out tree buffers until 81 SE pins saw 335 ps. The tree is
# dont_touch from here on.
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# scan_en is under case analysis and keeps its own root buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_scan_stitch
