# ============================================================================
# 5_scan_swap.tcl : rr_core flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 4_pdn

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each flop is rebuilt under its own name, so that register names still pair
# with the RTL. SI is tied to the flop's own QN until the chains are stitched
# by location, which keeps every input driven in the meantime.
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} continue
  set twin [[ord::get_db] findMaster $twin_name]
  set name  [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan swap: [llength $plain] registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops now scan flops"

save_stage 5_scan_swap
