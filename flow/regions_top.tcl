# Top placement regions
# Sourced by the placement stage. Each region is anchored on the pins that its cells
# talk to and grows away from the die edge until its free area holds the cells at the
# region density. Only the registers behind the request and fill pins have regions.
# Offer slots, return buffers or lane registers beside the slices took four times the
# wires across the spine, or put the crossbar's whole cycle on one wire.
# Global placement with the regions as groups diverged (GPL-0305), so the cells of a
# region are set out in rows inside it and held fixed while the rest is placed around
# them. They are left in anchored, which the stage releases after global placement.

set block [ord::get_db_block]

proc box_microns {box} {
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
}

# Find the die and the macros in it
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ils_slice"} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend blockages [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}

# Return the area of a box left after the macros
proc free_area {x0 y0 x1 y1} {
  global blockages
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set height [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  return $area
}

# Return the x range of the top's pins that match a pattern
proc port_span {pattern} {
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set x [ord::dbu_to_microns $x]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  if {$low > $high} {
    error "no port matches $pattern"
  }
  return [list $low $high]
}

# Collect the cells whose names match a regular expression, and their area
proc matching_cells {expression} {
  set cells {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $expression [string map {\\ {}} [$inst getName]]]} continue
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Grow a box from its anchor edge in y until its free area holds the cells
# direction is 1 to grow north from y and -1 to grow south from it.
proc grow_box {x0 x1 y direction need} {
  global die_y0 die_y1
  set step 0.27
  set other $y
  while {1} {
    set other [expr {$other + $direction * $step}]
    if {$other < $die_y0 || $other > $die_y1} {
      error [format "no room for %.1f um2 from y = %.1f" $need $y]
    }
    set y0 [expr {min($y, $other)}]
    set y1 [expr {max($y, $other)}]
    if {[free_area $x0 $y0 $x1 $y1] >= $need} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
}

# Set out the cells of one region in rows from its anchor edge, and hold them
# direction is 1 when the region grew north from its anchor and -1 when south.
set anchored {}
proc add_region {name expression box direction} {
  global anchored place_region_density
  lassign [matching_cells $expression] cells area
  if {![llength $cells]} {
    error "region $name: no cell matches $expression"
  }
  lassign $box x0 y0 x1 y1
  set cells [lmap pair [lsort -dictionary -index 0 [lmap inst $cells {list [$inst getName] $inst}]] {lindex $pair 1}]
  set row_y [expr {$direction > 0 ? ceil($y0 / 0.27) * 0.27 : floor($y1 / 0.27) * 0.27 - 0.27}]
  set x $x0
  set forward 1
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set step [expr {$width / $place_region_density}]
    if {$forward && $x + $width > $x1 || !$forward && $x - $width < $x0} {
      set row_y [expr {$row_y + $direction * 0.27}]
      set forward [expr {!$forward}]
      set x [expr {$forward ? $x0 : $x1}]
    }
    set left [expr {$forward ? $x : $x - $width}]
    set left [expr {round($left / 0.054) * 0.054}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    set x [expr {$forward ? $x + $step : $x - $step}]
    lappend anchored $inst
  }
  puts [format "Region %s: %d cells, %.1f um2, in %.1f um2 free at %.1f %.1f %.1f %.1f (%.0f%%), last row at %.2f" $name \
    [llength $cells] $area [free_area {*}$box] $x0 $y0 $x1 $y1 [expr {100.0 * $area / [free_area {*}$box]}] $row_y]
}
proc region_need {expression} {
  global place_region_density
  return [expr {[lindex [matching_cells $expression] 1] / $place_region_density}]
}

# Put each port's request entries and ready flops below its north pins
for {set port 0} {$port < 4} {incr port} {
  lassign [port_span "req${port}_*"] low high
  set expression "^g_port\\\[$port\\\]\\.u_input/(g_entry\\\[|u_ready)"
  set need [region_need $expression]
  add_region entries$port $expression [grow_box $low $high [expr {$die_y1 - 0.5}] -1 $need] -1
}

# Put the fill registers above the south pins
lassign [port_span "fill_*"] low high
set expression {^(u_miss/fill_|fill_)}
add_region fill $expression [grow_box $low $high [expr {$die_y0 + 0.5}] 1 [region_need $expression]] 1
