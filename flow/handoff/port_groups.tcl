# ============================================================================
# port_groups.tcl : rr_core interfaces and their worst port slack
# ============================================================================

# Interfaces of the top by port name. Clock ports belong to none.
set port_groups {
  mask  {mask_*}
  out   {out_*}
  ahb   {h*}
  scan  {scan_*}
}

proc group_ports {patterns direction} {
  set clock_pins [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] in $clock_pins} continue
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  return $ports
}

# Worst slack of the paths from the group's inputs or to its outputs, or
# "none" where no constrained path is found. Paths between the two clocks
# are left out. They are bounded with -ignore_clock_latency, which a timing
# view cannot honour, since it folds the latency into its arcs.
proc group_slack {patterns direction side} {
  set ports [group_ports $patterns $direction]
  if {![llength $ports]} {
    return none
  }
  set option [dict get {input -from output -to} $direction]
  set worst none
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack '$slack' on a path $option $patterns"
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Every figure of the session as {group direction side slack}
proc port_slacks {} {
  set slacks {}
  foreach {group patterns} $::port_groups {
    foreach direction {input output} {
      if {![llength [group_ports $patterns $direction]]} continue
      foreach side {max min} {
        lappend slacks [list $group $direction $side [group_slack $patterns $direction $side]]
      }
    }
  }
  return $slacks
}
