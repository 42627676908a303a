# ============================================================================
# scan.tcl : scan chain walk and scan_en tree procs
# ============================================================================

# The caller sets ::block, ::db, ::units and ::scan_strip.

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc scan_place_near {inst x y} {
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Members are {object x y}. A column is walked in strips, each strip in the
# opposite direction of the one before.
proc scan_walk_column {members upward} {
  set strips {}
  foreach member $members {
    dict lappend strips [expr {int(floor([lindex $member 2] / $::scan_strip))}] $member
  }
  set order {}
  set forward 1
  foreach strip [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# A group climbs its west half and comes back down its east half, so that
# both ends lie near the scan pins on the south edge.
proc scan_walk_group {members} {
  set by_x  [lsort -real -index 1 $members]
  set split [expr {[llength $by_x] / 2}]
  concat [scan_walk_column [lrange $by_x 0 [expr {$split - 1}]] 1] \
         [scan_walk_column [lrange $by_x $split end] 0]
}

# Splits members into count groups of equal size from west to east.
proc scan_split {members count} {
  set by_x [lsort -real -index 1 $members]
  set total [llength $by_x]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last  [expr {($group + 1) * $total / $count - 1}]
    lappend groups [lrange $by_x $first $last]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Buffers that repair put on scan_en go, and every load returns to the net.
proc scan_enable_loads {scan_enable} {
  set loads {}
  set dead_nets {}
  set front [list $scan_enable]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set out [[$inst findITerm Y] getNet]
          lappend next $out
          lappend dead_nets $out
          odb::dbInst_destroy $inst
        } elseif {[string match INV* $master]} {
          error "scan: inverter [$inst getName] on scan_en"
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
  foreach net $dead_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $loads
}

proc scan_cluster {items pitch limit} {
  set cells {}
  foreach item $items {
    lassign $item object x y
    dict lappend cells [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]] $item
  }
  set groups {}
  foreach key [lsort [dict keys $cells]] {
    set members [lsort -real -index 1 [dict get $cells $key]]
    set parts [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

proc scan_drive_group {scan_enable group master_name name} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $scan_enable
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  scan_place_near $buffer $x $y
  list [$buffer findITerm A] $x $y
}

# Each level is {master pitch loads}, from the leaves up, and the last
# level's cells hang on a root buffer at the port. Loads are placed by their
# pin, so that a block's pin counts where it is and not at its middle.
proc scan_enable_tree {port_name levels root_master} {
  set scan_enable [$::block findNet $port_name]
  set loads [scan_enable_loads $scan_enable]
  set items {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
  }
  set counts {}
  set level 0
  foreach entry $levels {
    lassign $entry master pitch limit
    incr level
    set drivers {}
    set index 0
    foreach group [scan_cluster $items $pitch $limit] {
      lappend drivers [scan_drive_group $scan_enable $group $master ${port_name}_l${level}_[incr index]]
    }
    lappend counts [llength $drivers]
    set items $drivers
  }
  set root [lindex [scan_drive_group $scan_enable $items $root_master ${port_name}_root] 0]
  set port_box [[lindex [[$::block findBTerm $port_name] getBPins] 0] getBBox]
  scan_place_near [$root getInst] [expr {[$port_box xMin] / double($::units)}] \
    [expr {[$port_box yMax] / double($::units) + 1.0}]
  puts [format "scan: %s drives %d loads through %s buffers by level and a root" \
    $port_name [llength $loads] [join $counts " + "]]
}
