# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan rules
# ============================================================================

set level    $::env(LAYOUT_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file build/$level/layout/6_place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set def_file $::env(LAYOUT_DEF)
}
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Rules of the plan by level
# ----------------------------------------------------------------------------
# Utilization is judged after placement, before the tree and repair, so it
# must lie between the sizing share (target over the 1.2 growth allowance,
# less 3 points) and the target itself.
set rules [dict create \
  rr_tile [dict create \
    utilization 0.66 \
    top_signal  M6 \
    supply      {M1 M2 M5 M6} \
    supply_pins {M6} \
    sides       {core_clk west  rst_n west  tap_* west  pix_* west  par_* west
                 res_* east  scan_* south}] \
  rr_core [dict create \
    utilization 0.62 \
    top_signal  M7 \
    supply      {M1 M2 M5 M7 M8 M9} \
    supply_pins {M9} \
    sides       {mask_* west  h* west  core_rst_n west  out_* east
                 core_clk north  scan_* south}]]
set rule [dict get $rules $level]

set failures 0
proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr failures
  }
}

proc faults {text found} {
  if {[llength $found]} {
    append text ", [llength $found] faults: [join [lrange $found 0 4] {, }]"
  }
  return $text
}

proc layer_rank {name} {
  if {![regexp {^M([0-9]+)$} $name -> rank]} {
    error "check_floorplan: layer $name is not a metal"
  }
  return $rank
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "rr_core"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef build/rr_tile/layout/abstract/rr_tile.lef
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  expr {double($value) / $units}
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set block_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set target      [dict get $rule utilization]
set utilization [expr {($cell_area + $block_area) / $core_area}]
set low         [expr {$target / 1.2 - 0.03}]
verdict utilization [expr {$utilization >= $low && $utilization <= $target}] \
  [format "%.1f%% of %.0f um2 (band %.1f%% to %.1f%%)" \
     [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $target}]]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------
if {$level eq "rr_tile"} {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  verdict tile_aspect [expr {abs(2 * $width - $height) < 0.002}] \
    [format "die %.3f x %.3f um" $width $height]
}

# ----------------------------------------------------------------------------
# Ports on their sides
# ----------------------------------------------------------------------------
proc pin_side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set wrong {}
set unmatched {}
set signal_pin_layers {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial]} continue
  incr signal_ports
  set side ""
  foreach {pattern plan_side} [dict get $rule sides] {
    if {[string match $pattern $name]} {
      set side $plan_side
      break
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name (no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      dict set signal_pin_layers [[$box getTechLayer] getName] 1
      set found [pin_side $box]
      if {$found ne $side} {
        lappend wrong "$name ($found, not $side)"
      }
    }
  }
}
foreach name $unmatched {
  lappend wrong "$name (no side in the plan)"
}
verdict port_sides [expr {![llength $wrong]}] [faults "$signal_ports signal ports" $wrong]

# The clock pin sits at the middle of its edge, within 2 um.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
if {$level eq "rr_tile"} {
  set offset [expr {[um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]}]
} else {
  set offset [expr {[um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]}]
}
verdict clock_pin [expr {abs($offset) <= 2.0}] [format "%.2f um from the middle of its edge" $offset]

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
set top_rank [layer_rank [dict get $rule top_signal]]
set setting_top [lindex [split $signal_layers -] end]
set clock_top   [lindex [split $clock_layers -] end]
set above {}
foreach layer [concat $setting_top $clock_top [dict keys $signal_pin_layers]] {
  if {[layer_rank $layer] > $top_rank} {
    lappend above $layer
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[layer_rank [[$shape getTechLayer] getName]] > $top_rank} {
      lappend above "[$net getName] wire"
      break
    }
  }
}
verdict signal_layers [expr {![llength $above]}] \
  [faults "signals $signal_layers, clocks $clock_layers, pins on [lsort [dict keys $signal_pin_layers]]" $above]

set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_found [lsort [dict keys $supply_layers]]
set pins_found   [lsort [dict keys $supply_pin_layers]]
verdict supply_layers [expr {$supply_found eq [lsort [dict get $rule supply]]}] \
  "grid on $supply_found, plan [dict get $rule supply]"
verdict supply_pins [expr {$pins_found eq [lsort [dict get $rule supply_pins]]}] \
  "pins on $pins_found, plan [dict get $rule supply_pins]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set plain {}
set open_scan {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open_scan "[$inst getName]/$pin"
      }
    }
  }
}
foreach name $plain {
  lappend open_scan "$name not swapped"
}
verdict scan_swap [expr {$scan_flops > 0 && ![llength $open_scan]}] [faults "$scan_flops scan flops" $open_scan]

# ----------------------------------------------------------------------------
# Macros and tiles
# ----------------------------------------------------------------------------
# Every gap beside an SRAM is either closed, wide enough for rows with taps
# (14 um), or a stacking gap under a placement blockage. Tiles face each
# other across plain channels of at most 10 um.
if {$level eq "rr_core"} {
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set blocks [$inst getName] [dict create inst $inst master [[$inst getMaster] getName] \
      orient [$inst getOrient] status [$inst getPlacementStatus] \
      box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
  }

  proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 0.0005 && $bx0 < $ax1 - 0.0005 && $ay0 < $by1 - 0.0005 && $by0 < $ay1 - 0.0005}
  }

  # Distance from one side of a box to the nearest block or core edge that
  # faces it
  proc gap {name side} {
    global blocks core_box
    lassign [dict get $blocks $name box] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    set nearest [dict get [dict create west [expr {$x0 - $cx0}] east [expr {$cx1 - $x1}] \
      south [expr {$y0 - $cy0}] north [expr {$cy1 - $y1}]] $side]
    dict for {other fields} $blocks {
      if {$other eq $name} continue
      lassign [dict get $fields box] ox0 oy0 ox1 oy1
      switch $side {
        west  { if {$oy0 < $y1 && $y0 < $oy1 && $ox1 <= $x0 + 0.0005} { set nearest [expr {min($nearest, $x0 - $ox1)}] } }
        east  { if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1 - 0.0005} { set nearest [expr {min($nearest, $ox0 - $x1)}] } }
        south { if {$ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0 + 0.0005} { set nearest [expr {min($nearest, $y0 - $oy1)}] } }
        north { if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1 - 0.0005} { set nearest [expr {min($nearest, $oy0 - $y1)}] } }
      }
    }
    return $nearest
  }

  # A stacking gap counts as closed where a placement blockage covers it
  # across the macro's width.
  proc gap_blocked {name side} {
    global blocks block macro_gap
    lassign [dict get $blocks $name box] x0 y0 x1 y1
    if {$side eq "north"} {
      set gap_box [list $x0 $y1 $x1 [expr {$y1 + $macro_gap}]]
    } else {
      set gap_box [list $x0 [expr {$y0 - $macro_gap}] $x1 $y0]
    }
    lassign $gap_box gx0 gy0 gx1 gy1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[um [$box xMin]] <= $gx0 + 0.0005 && [um [$box yMin]] <= $gy0 + 0.0005
          && [um [$box xMax]] >= $gx1 - 0.0005 && [um [$box yMax]] >= $gy1 - 0.0005} {
        return 1
      }
    }
    return 0
  }

  # Legal places
  set illegal {}
  set names [dict keys $blocks]
  foreach name $names {
    set fields [dict get $blocks $name]
    lassign [dict get $fields box] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 - 0.0005 || $y0 < $cy0 - 0.0005 || $x1 > $cx1 + 0.0005 || $y1 > $cy1 + 0.0005} {
      lappend illegal "$name outside the core"
    }
    if {[dict get $fields status] ni {FIRM LOCKED COVER}} {
      lappend illegal "$name [dict get $fields status]"
    }
    set origin [[dict get $fields inst] getLocation]
    if {[lindex $origin 1] % 48} {
      lappend illegal "$name off the M4 track step"
    }
    if {[dict get $fields master] eq "rr_tile"} {
      set allowed {R0}
    } else {
      set allowed {R0 MY}
    }
    if {[dict get $fields orient] ni $allowed} {
      lappend illegal "$name [dict get $fields orient]"
    }
  }
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      set a [lindex $names $i]
      set b [lindex $names $j]
      if {[overlap [dict get $blocks $a box] [dict get $blocks $b box]]} {
        lappend illegal "$a overlaps $b"
      }
    }
  }
  verdict macros_legal [expr {![llength $illegal]}] [faults "[llength $names] blocks" $illegal]

  # Tile array
  set tiles [dict filter $blocks script {name fields} {expr {[dict get $fields master] eq "rr_tile"}}]
  set places {}
  set faults {}
  set aspect_faults {}
  set channels {}
  dict for {name fields} $tiles {
    lassign [dict get $fields box] x0 y0 x1 y1
    if {abs(2 * ($x1 - $x0) - ($y1 - $y0)) > 0.002} {
      lappend aspect_faults $name
    }
    if {![regexp {u_tile_([0-9]+)$} $name -> index]} {
      lappend faults "$name without an index"
      continue
    }
    dict set places [expr {$index / 4}] [expr {$index % 4}] [list $x0 $y0 $x1 $y1]
  }
  if {[dict size $tiles] != 12} {
    lappend faults "[dict size $tiles] tiles"
  } else {
    for {set row 0} {$row < 3} {incr row} {
      for {set column 0} {$column < 4} {incr column} {
        lassign [dict get $places $row $column] x0 y0 x1 y1
        if {$column > 0} {
          lassign [dict get $places $row [expr {$column - 1}]] wx0 wy0 wx1 wy1
          lappend channels [expr {$x0 - $wx1}]
          if {abs($y0 - $wy0) > 0.0005} { lappend faults "row $row not aligned" }
        }
        if {$row > 0} {
          lassign [dict get $places [expr {$row - 1}] $column] nx0 ny0 nx1 ny1
          lappend channels [expr {$ny0 - $y1}]
          if {abs($x0 - $nx0) > 0.0005} { lappend faults "column $column not aligned" }
        }
      }
    }
  }
  foreach channel $channels {
    if {$channel <= 0 || $channel > 10.0005} {
      lappend faults [format "channel %.3f um" $channel]
    }
  }
  set orientations [lsort -unique [lmap name [dict keys $tiles] {dict get $tiles $name orient}]]
  if {[llength $orientations] != 1} {
    lappend faults "orientations $orientations"
  }
  verdict tile_aspect [expr {[dict size $tiles] && ![llength $aspect_faults]}] \
    [faults "[dict size $tiles] tiles" [lmap name $aspect_faults {string cat $name " not 1:2"}]]
  if {[llength $channels]} {
    set span [format "channels %.2f to %.2f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
  } else {
    set span "no channels"
  }
  verdict tile_array [expr {![llength $faults]}] [faults $span $faults]

  # SRAM sides, gaps and pin faces
  set array_box [list 1e9 1e9 -1e9 -1e9]
  dict for {name fields} $tiles {
    lassign [dict get $fields box] x0 y0 x1 y1
    lassign $array_box ax0 ay0 ax1 ay1
    set array_box [list [expr {min($ax0, $x0)}] [expr {min($ay0, $y0)}] [expr {max($ax1, $x1)}] [expr {max($ay1, $y1)}]]
  }
  set side_faults {}
  set gap_faults {}
  set face_faults {}
  dict for {name fields} $blocks {
    set master [dict get $fields master]
    if {$master eq "rr_tile"} continue
    lassign [dict get $fields box] x0 y0 x1 y1
    if {$x1 > [lindex $array_box 0]} {
      lappend side_faults "$name not west of the array"
    }
    foreach side {west east south north} {
      set distance [gap $name $side]
      if {$distance > 0.0005 && $distance < 14.0
          && !($side in {south north} && abs($distance - $macro_gap) < 0.0005 && [gap_blocked $name $side])} {
        lappend gap_faults [format "%s %s %.2f um" $name $side $distance]
      }
    }

    # The signal pins face a channel of at least 14 um.
    set pin_x 0.0
    set count 0
    foreach iterm [[dict get $fields inst] getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
    set face [expr {$pin_x / $count < ($x0 + $x1) / 2 ? "west" : "east"}]
    if {[gap $name $face] < 14.0} {
      lappend face_faults "$name pins $face"
    }
  }
  set srams [expr {[dict size $blocks] - [dict size $tiles]}]
  verdict macro_sides [expr {$srams == 17 && ![llength $side_faults]}] [faults "$srams SRAMs" $side_faults]
  verdict macro_gaps  [expr {![llength $gap_faults]}]  [faults "gaps closed, blocked stacking gaps or 14 um and wider" $gap_faults]
  verdict macro_pins  [expr {![llength $face_faults]}] [faults "pin edges facing channels of 14 um and wider" $face_faults]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
