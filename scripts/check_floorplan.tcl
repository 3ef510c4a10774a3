# Floorplan and scan check

# Targets from the specification
set targets {
  ils_slice {utilization 0.53 aspect 1.3 data_macro_gap 20.0 max_routing_layer M5 supply_pin_layer M5 pin_layer M4}
  lajes_ils {max_routing_layer M7 supply_layers {M8 M9} channel_height 12.0 spine_width 100.0}
}
set utilization_tolerance 0.01
set aspect_tolerance 0.01
set gap_tolerance 1.0
set failures 0

proc result {passed name figure {target ""}} {
  global failures
  set line [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {$target ne ""} {
    append line "  (target $target)"
  }
  puts $line
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {object} {
  set box [expr {[catch {$object getBBox} found] ? $object : $found}]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Hold every macro and partition clear of rows by the halo
proc check_keepouts {halo} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box_of $row]
  }
  set macros 0
  set intrusions 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    lassign [box_of $inst] x0 y0 x1 y1
    set margin [expr {$halo - 0.01}]
    foreach row $rows {
      lassign $row r0 s0 r1 s1
      if {$r0 < $x1 + $margin && $x0 - $margin < $r1 && $s0 < $y1 + $margin && $y0 - $margin < $s1} {
        incr intrusions
      }
    }
  }
  result [expr {$macros > 0 && $intrusions == 0}] "keep-outs" \
    "$macros macros, $intrusions rows within [format %.1f $halo] um" "no row inside the halo"
}

# Require every flop outside the asynchronous-reset synchronizers to be a scan flop
proc check_scan {} {
  set scan 0
  set asynchronous {}
  set plain {}
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
      foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          incr open
        }
      }
    } elseif {[string match DFFASR* $master]} {
      lappend asynchronous [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  result [expr {$scan > 0 && [llength $plain] == 0}] "scan flops" \
    "$scan scan flops, [llength $plain] plain flops" "every functional flop SDFH"
  foreach name [lrange $plain 0 9] {
    puts "     plain flop $name"
  }
  result [expr {$open == 0}] "scan pins" "$open open SE or SI pins" "none open"
  puts "INFO asynchronous-reset flops left unscanned: [llength $asynchronous]"
}

# Compare the routing layer limit stored in the database
proc check_routing_layer {expected} {
  set block [ord::get_db_block]
  set level [$block getMaxRoutingLayer]
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  set name [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
  result [expr {$name eq $expected}] "routing layers (database)" "M[$block getMinRoutingLayer]-$name" "up to $expected"
}

# Sort the signal pins by die edge and layer
proc pin_sides {} {
  set block [ord::get_db_block]
  lassign [box_of [$block getDieArea]] x0 y0 x1 y1
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set side unplaced
    set layer none
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] b0 c0 b1 c1
        if {abs($b1 - $x1) < 0.001} {
          set side east
        } elseif {abs($b0 - $x0) < 0.001} {
          set side west
        } elseif {abs($c1 - $y1) < 0.001} {
          set side north
        } elseif {abs($c0 - $y0) < 0.001} {
          set side south
        } else {
          set side inside
        }
      }
    }
    dict set sides [$bterm getName] [list $side $layer [expr {($c0 + $c1) / 2.0}] [expr {($b0 + $b1) / 2.0}]]
  }
  return $sides
}

proc check_slice {settings} {
  global targets utilization_tolerance aspect_tolerance gap_tolerance
  set target [dict get $targets ils_slice]
  set block [ord::get_db_block]

  # Settings against the targets
  foreach key {utilization aspect data_macro_gap max_routing_layer supply_pin_layer pin_layer} {
    set value [dict get $settings $key]
    set expected [dict get $target $key]
    set same [expr {[string is double -strict $expected] ? abs($value - $expected) < 1e-6 : $value eq $expected}]
    result $same "setting $key" $value $expected
  }

  # Outline and starting utilization
  # Cells from the netlist count, taps and repair buffers do not.
  lassign [box_of [$block getDieArea]] x0 y0 x1 y1
  lassign [box_of [$block getCoreArea]] c0 d0 c1 d1
  set aspect [expr {($y1 - $y0) / ($x1 - $x0)}]
  result [expr {abs($aspect - [dict get $target aspect]) <= $aspect_tolerance}] "aspect" \
    [format "%.3f (%.3f x %.3f um)" $aspect [expr {$x1 - $x0}] [expr {$y1 - $y0}]] "[dict get $target aspect] +- $aspect_tolerance"
  set start_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [$inst getSourceType] in {NONE NETLIST}} {
      set start_area [expr {$start_area + $area}]
    }
  }
  set core_area [expr {($c1 - $c0) * ($d1 - $d0)}]
  set utilization [expr {$start_area / $core_area}]
  result [expr {abs($utilization - [dict get $target utilization]) <= $utilization_tolerance}] "start utilization" \
    [format "%.1f%%" [expr {100.0 * $utilization}]] "[expr {100 * [dict get $target utilization]}]% +- [expr {100 * $utilization_tolerance}] points"
  puts [format "INFO placed utilization with taps and repair buffers: %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

  # Data macros in the west half, pin edges east, the strip between them
  set data [instances_of fakeram_256x128]
  set orientations [lmap inst $data {$inst getOrient}]
  result [expr {[llength $data] == 2 && [lsort -unique $orientations] eq "MY"}] "data macro orientation" \
    [join $orientations ", "] "MY (pins east)"
  if {[llength $data] == 2} {
    set boxes [lsort -real -index 0 [lmap inst $data {box_of $inst}]]
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    result [expr {abs($gap - [dict get $target data_macro_gap]) <= $gap_tolerance}] "data macro gap" \
      [format "%.2f um" $gap] "[dict get $target data_macro_gap] +- $gap_tolerance um"
    set middle [expr {($x0 + $x1) / 2.0}]
    result [expr {[lindex $boxes 0 0] < $middle && [lindex $boxes 1 0] < $middle}] "data macros west" \
      [format "west edges at %.1f and %.1f um, middle %.1f um" [lindex $boxes 0 0] [lindex $boxes 1 0] $middle] "west half"
  }

  # Tag macros by the pin edge, pins toward the logic
  set tags [instances_of fakeram7_64x28]
  set orientations [lmap inst $tags {$inst getOrient}]
  set distance [expr {$x1 - [tcl::mathfunc::max 0 {*}[lmap inst $tags {lindex [box_of $inst] 2}]]}]
  result [expr {[llength $tags] == 4 && [lsort -unique $orientations] eq "R0" && $distance <= 20.0}] "tag macros" \
    [format "%d, %s, %.1f um from the pin edge" [llength $tags] [join [lsort -unique $orientations] ,] $distance] "4, R0, within 20 um"

  check_keepouts [dict get $settings macro_halo]

  # Signal pins on the east edge only, on M4, clock at mid height, lanes north
  set sides [pin_sides]
  set off {}
  dict for {name place} $sides {
    if {[lindex $place 0] ne "east" || [lindex $place 1] ne [dict get $target pin_layer]} {
      lappend off "$name ([lrange $place 0 1])"
    }
  }
  result [expr {[dict size $sides] > 0 && [llength $off] == 0}] "pins on the spine-facing edge" \
    "[expr {[dict size $sides] - [llength $off]}] of [dict size $sides] east on [dict get $target pin_layer]" "all"
  foreach line [lrange $off 0 9] {
    puts "     off the edge: $line"
  }
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set clock_y [expr {[dict exists $sides clk] ? [lindex [dict get $sides clk] 2] : -1}]
  result [expr {abs($clock_y - $middle_y) <= 1.0}] "clock pin" [format "at %.2f um, middle %.2f um" $clock_y $middle_y] "mid height"
  set lanes [dict filter $sides script {name place} {string match lane* $name}]
  set south_lanes [llength [lmap {name place} $lanes {if {[lindex $place 2] > $middle_y} continue; set name}]]
  result [expr {[dict size $lanes] > 0 && $south_lanes == 0}] "lane pins north" \
    "$south_lanes of [dict size $lanes] in the south half" "all in the north half"

  # Supply pins on the strap layer
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq [dict get $target supply_pin_layer]}] "supply pins $net" \
      [expr {$layers eq "" ? "none" : $layers}] [dict get $target supply_pin_layer]
  }

  check_routing_layer [dict get $target max_routing_layer]
  check_scan
}

proc check_top {settings} {
  global targets
  set target [dict get $targets lajes_ils]
  set block [ord::get_db_block]

  # Settings against the targets
  result [expr {[dict get $settings max_routing_layer] eq [dict get $target max_routing_layer]}] \
    "setting max_routing_layer" [dict get $settings max_routing_layer] [dict get $target max_routing_layer]
  result [expr {[dict get $settings supply_layers] eq [dict get $target supply_layers]}] \
    "setting supply_layers" [dict get $settings supply_layers] [dict get $target supply_layers]
  result [expr {[dict get $settings channel_height] <= [dict get $target channel_height]}] \
    "setting channel_height" [dict get $settings channel_height] "at most [dict get $target channel_height]"

  # Die near square
  lassign [box_of [$block getDieArea]] x0 y0 x1 y1
  set aspect [expr {($y1 - $y0) / ($x1 - $x0)}]
  result [expr {abs($aspect - 1.0) <= 0.05}] "die" \
    [format "%.1f x %.1f um, aspect %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aspect] "near square, within 5%"
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]

  # The top's own utilization, for information
  set own_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "ils_slice"} {
      set own_area [expr {$own_area - $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  puts [format "INFO placed utilization of the top's own area: %.1f%%" [expr {100.0 * $used / $own_area}]]

  # Partitions by quadrant and orientation
  set expected {SW R0 SE MY NW MX NE R180}
  set partitions [instances_of ils_slice]
  set found {}
  foreach inst $partitions {
    lassign [box_of $inst] b0 c0 b1 c1
    set quadrant [expr {($c0 + $c1) / 2.0 > $middle_y ? "N" : "S"}][expr {($b0 + $b1) / 2.0 > $middle_x ? "E" : "W"}]
    lappend found "[$inst getName] $quadrant [$inst getOrient]"
    if {[dict exists $expected $quadrant] && [dict get $expected $quadrant] eq [$inst getOrient]} {
      dict unset expected $quadrant
    }
  }
  result [expr {[llength $partitions] == 4 && [dict size $expected] == 0}] "partition orientations" \
    [join $found ", "] "SW R0, SE MY, NW MX, NE R180"

  # Channel between the rows and the spine between the columns
  if {[llength $partitions] == 4} {
    set boxes [lmap inst $partitions {box_of $inst}]
    set south_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] < $middle_y ? [lindex $box 3] : -1}}]]
    set north_bottom [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] > $middle_y ? [lindex $box 1] : 1e9}}]]
    set west_right [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 0] < $middle_x ? [lindex $box 2] : -1}}]]
    set east_left [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] > $middle_x ? [lindex $box 0] : 1e9}}]]
    set channel [expr {$north_bottom - $south_top}]
    set spine [expr {$east_left - $west_right}]
    result [expr {$channel > 0 && $channel <= [dict get $target channel_height] + 1e-6}] "channel" \
      [format "%.3f um" $channel] "at most [dict get $target channel_height] um"
    result [expr {abs($spine - [dict get $target spine_width]) <= 10.0}] "spine" \
      [format "%.3f um" $spine] "about [dict get $target spine_width] um"

    # Spine macros: reorder buffers north, parked requests just south of the centre
    set reorder [instances_of fakeregfile_128x64]
    set parked [instances_of fakeram_256x64]
    set inside 1
    foreach inst [concat $reorder $parked] {
      lassign [box_of $inst] b0 c0 b1 c1
      if {$b0 < $west_right || $b1 > $east_left} {
        set inside 0
      }
    }
    result [expr {[llength $reorder] == 4 && [llength $parked] == 2 && $inside}] "macros in the spine" \
      "[llength $reorder] reorder, [llength $parked] parked" "4 and 2, inside the spine"
    set lowest [tcl::mathfunc::min {*}[lmap inst $reorder {lindex [box_of $inst] 1}]]
    result [expr {$lowest > $middle_y}] "reorder buffers north" [format "lowest edge %.1f um, centre %.1f um" $lowest $middle_y] "north half"
    set highest [tcl::mathfunc::max {*}[lmap inst $parked {lindex [box_of $inst] 3}]]
    result [expr {$highest < $middle_y && $highest > $middle_y - 40.0}] "parked macros south of centre" \
      [format "top edge %.1f um, centre %.1f um" $highest $middle_y] "within 40 um below the centre"
  }

  check_keepouts [dict get $settings macro_halo]

  # Port sides
  set sides [pin_sides]
  set wrong {}
  dict for {name place} $sides {
    regsub {\[[0-9]+\]$} $name {} base
    switch -glob $base {
      req* - res* - clk - rst_n { set side north }
      fill_* { set side south }
      reg_* - scan_* { set side east }
      default { set side none }
    }
    if {[lindex $place 0] ne $side} {
      lappend wrong "$name on [lindex $place 0], wanted $side"
    }
  }
  result [expr {[dict size $sides] > 0 && [llength $wrong] == 0}] "port sides" \
    "[expr {[dict size $sides] - [llength $wrong]}] of [dict size $sides] on their side" "requests, results and clk north, fill south, register and scan east"
  foreach line [lrange $wrong 0 9] {
    puts "     $line"
  }
  if {[llength $partitions] == 4} {
    set spine_centre [expr {($west_right + $east_left) / 2.0}]
    set clock_x [expr {[dict exists $sides clk] ? [lindex [dict get $sides clk] 3] : -1}]
    result [expr {abs($clock_x - $spine_centre) <= 0.5}] "clock pin" \
      [format "at %.2f um, spine centre %.2f um" $clock_x $spine_centre] "spine centre"

    # East pins inside the channel between the partition rows, so that no wire from
    # them runs over a partition (review finding T10)
    set east_count 0
    set outside {}
    dict for {name place} $sides {
      if {[lindex $place 0] ne "east"} continue
      incr east_count
      set y [lindex $place 2]
      if {$y < $south_top || $y > $north_bottom} {
        lappend outside $name
      }
    }
    result [expr {$east_count > 0 && [llength $outside] == 0}] "east pins in the channel" \
      [format "%d of %d within %.2f to %.2f um" [expr {$east_count - [llength $outside]}] $east_count \
         $south_top $north_bottom] "all"
    foreach name [lrange $outside 0 9] {
      puts "     $name at [format %.3f [lindex [dict get $sides $name] 2]] um"
    }
  }

  check_routing_layer [dict get $target max_routing_layer]
  check_scan
}

# Read the settings and the placed database
if {[catch {
  foreach variable {LEVEL DB SETTINGS} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set level $::env(LEVEL)
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set reader [interp create -safe]
  interp expose $reader source
  # Give the settings the flow folder, which they name through the environment
  $reader eval [list set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]]
  $reader eval [list source $::env(SETTINGS)]
  set settings {}
  foreach name [$reader eval {info vars}] {
    if {![catch {$reader eval [list set $name]} value]} {
      dict set settings $name $value
    }
  }
  interp delete $reader
  puts "Checking $level: $::env(DB) against $::env(SETTINGS)"
  read_db $::env(DB)
  if {$level eq "ils_slice"} {
    check_slice $settings
  } else {
    check_top $settings
  }
} message]} {
  puts "FAIL check could not run: $message"
  exit 1
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
