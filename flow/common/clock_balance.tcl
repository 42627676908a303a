# ============================================================================
# clock_balance.tcl : clock sinks, register-tree hookup and balance
# ============================================================================

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# Nets reached from a clock port through buffers and inverters alone, so
# that no clock gate lies between the port and any of them.
proc ungated_clock_nets {port_name} {
  set block [ord::get_db_block]
  set nets {}
  set front [list [[$block findBTerm $port_name] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  dict values $nets
}

# Each clock is traced from its port through buffers, inverters and clock
# gates to the flops' CLK pins. Tiles and SRAMs end the trace.
proc clocked_flops {port_name} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  set front [list [[$block findBTerm $port_name] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "CLK"} {
          lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front [lsearch -all -inline -not -exact $next NULL]
  }
  return $flops
}

proc iterm_centre {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# ----------------------------------------------------------------------------
# Register-tree hookup
# ----------------------------------------------------------------------------
# Each pin gets a buffer of its own beside the buffer that drives the
# ungated leaf net nearest to it, fed from the same net, so that it is
# clocked with that leaf's flops and adds no load to them. A leaf net is one
# that drives register clock pins.
proc hang_on_register_tree {iterms port_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [ungated_clock_nets $port_name] {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [iterm_centre $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count} {
      lappend leaves [list [$driver getInst] [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  if {![llength $leaves]} {
    error "clock: no ungated leaf net on $port_name"
  }
  set index 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] px py
    set best {}
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf buffer x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set name clock_macro_[incr index]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($px * $units)}] [expr {round($py * $units)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s beside %s, %.1f um from its flops" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] $best_distance]
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Sinks are {pin early late pace}: a register clock pin counts its own
# arrival, and a block's clock pin counts its own arrival plus the block's
# earliest and latest internal latency. Sinks with pace 0 are moved like the
# others but never set the latest arrival that the rest are raised to. The early sinks of a net move behind a delay
# buffer placed at their middle. A buffer that takes any of them past the
# latest sink is taken out again, and the net tries the next, faster buffer
# in a later round.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc clock_spread {sinks {pacing_only 0}} {
  set earliest 1e9
  set latest  -1e9
  foreach sink $sinks {
    lassign $sink pin early late pace
    if {$pacing_only && $pace ne "" && !$pace} continue
    set arrival [clock_arrival $pin]
    if {$arrival + $early < $earliest} {
      set earliest [expr {$arrival + $early}]
      set early_pin $pin
    }
    if {$arrival + $late > $latest} {
      set latest [expr {$arrival + $late}]
      set late_pin $pin
    }
  }
  puts [format "clock: earliest %.1f ps at %s, latest %.1f ps at %s" \
    $earliest [get_full_name $early_pin] $latest [get_full_name $late_pin]]
  list $earliest $latest
}

proc balance_sinks {sinks estimate aim rounds delay_cells} {
  set tries {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $estimate
    lassign [clock_spread $sinks] earliest
    lassign [clock_spread $sinks 1] -> latest
    puts [format "balance %d: sinks from %.1f to %.1f ps" $round $earliest $latest]
    if {$latest - $earliest <= $aim} break

    set by_net {}
    foreach sink $sinks {
      lassign $sink pin early late
      if {[clock_arrival $pin] + $early < $latest - $aim} {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $sink
      }
    }

    set trials {}
    dict for {net early_sinks} $by_net {
      set try [expr {[dict exists $tries $net] ? [dict get $tries $net] : 0}]
      if {$try >= [llength $delay_cells]} continue
      set pins [lmap sink $early_sinks {lindex $sink 0}]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [iterm_centre [sta::sta_to_db_pin $pin]] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
      }
      # Loads under dont_touch are freed for the insertion alone.
      set held {}
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} {
          lappend held $inst
          $inst setDoNotTouch 0
        }
      }
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells $try] -load_pins $pins \
        -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
      foreach inst $held {
        $inst setDoNotTouch 1
      }
      lappend trials [list $net [sta::sta_to_db_inst $buffer] $early_sinks]
    }

    estimate_parasitics $estimate
    set kept 0
    foreach trial $trials {
      lassign $trial net buffer early_sinks
      set worst -1e9
      foreach sink $early_sinks {
        lassign $sink pin early late
        set worst [expr {max($worst, [clock_arrival $pin] + $late)}]
      }
      if {$worst <= $latest} {
        incr kept
        continue
      }
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$downstream getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upstream
        $inst setDoNotTouch $held
      }
      odb::dbNet_destroy $downstream
      dict incr tries $net
    }
    puts "balance $round: $kept of [llength $trials] delay buffers kept"
    if {![llength $trials]} break
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the registers, and a
# port register clocked far from that mean gives the difference away to the
# wire outside. The registers on paths from or to the named ports are raised
# to the mean by delay buffers of their own, as balance_sinks does. On a
# routed database the estimate is "extracted": the SPEF read before stands,
# and the new buffers' short nets go unannotated until the next extraction.
proc register_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && name == GCLK"]]} continue
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "clock: no register on $clock"
  }
  expr {$total / $count}
}

proc port_registers_early {clock ports tolerance} {
  set mean [register_clock_mean $clock]
  set early 0
  foreach pin [port_register_pins $clock $ports] {
    if {[clock_arrival $pin] < $mean - $tolerance} {
      incr early
    }
  }
  return $early
}

proc port_register_pins {clock ports} {
  set clocked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {[llength $clock_pin] && [dict exists $clocked [get_full_name $clock_pin]]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

proc balance_port_registers {clock ports estimate tolerance rounds delay_cells} {
  set pins [port_register_pins $clock $ports]
  set tries {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate ne "extracted"} {
      estimate_parasitics $estimate
    }
    set mean [register_clock_mean $clock]
    set by_net {}
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {$arrival < $mean - $tolerance} {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "ports %d: %d registers from %.1f to %.1f ps, mean %.1f ps, %d nets early" \
      $round [llength $pins] $low $high $mean [dict size $by_net]]
    if {![dict size $by_net]} break
    set trials {}
    dict for {net early} $by_net {
      set try [expr {[dict exists $tries $net] ? [dict get $tries $net] : 0}]
      if {$try >= [llength $delay_cells]} continue
      set x 0.0
      set y 0.0
      foreach pin $early {
        lassign [iterm_centre [sta::sta_to_db_pin $pin]] px py
        set x [expr {$x + $px / [llength $early]}]
        set y [expr {$y + $py / [llength $early]}]
      }
      set held {}
      foreach pin $early {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} {
          lappend held $inst
          $inst setDoNotTouch 0
        }
      }
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells $try] -load_pins $early \
        -location [list $x $y] -buffer_name port_clock_delay -net_name port_clock_delay]
      foreach inst $held {
        $inst setDoNotTouch 1
      }
      lappend trials [list $net [sta::sta_to_db_inst $buffer] $early]
    }
    if {$estimate ne "extracted"} {
      estimate_parasitics $estimate
    }
    set kept 0
    foreach trial $trials {
      lassign $trial net buffer early
      set worst -1e9
      foreach pin $early {
        set worst [expr {max($worst, [clock_arrival $pin])}]
      }
      if {$worst <= $mean + $tolerance} {
        incr kept
        continue
      }
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$downstream getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upstream
        $inst setDoNotTouch $held
      }
      odb::dbNet_destroy $downstream
      dict incr tries $net
    }
    puts "ports $round: $kept of [llength $trials] delay buffers kept"
    if {![llength $trials]} break
  }
}
