# Top clock tree
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$out/place.odb"}]
load_checkpoint $input
read_checked_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Find the outline
set slice_master [$db findMaster ils_slice]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set branch_offset [expr {$slice_height / 2.0}]

# Collect the clock's loads
# The partitions' clock pins are taps of the H-tree. The SRAMs come off the tree and are hung
# on a nearby leaf later, because the tree builder would balance them against the partitions.
set clock_net [[$block findBTerm clk] getNet]
set reg_clock_net [[$block findBTerm reg_clk] getNet]
set partition_pins {}
set sram_pins {}
set north_sinks {}
set south_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "ils_slice"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lassign [$inst getLocation] x y
    if {[ord::dbu_to_microns $y] >= $centre_y} {
      lappend north_sinks $iterm
    } else {
      lappend south_sinks $iterm
    }
  }
}
puts [format "Clock loads: %d partition pins, %d SRAM pins, %d north and %d south sinks" \
  [llength $partition_pins] [llength $sram_pins] [llength $north_sinks] [llength $south_sinks]]
if {[llength $partition_pins] != 4} {
  error "expected 4 partition clock pins, found [llength $partition_pins]"
}
foreach iterm [concat $partition_pins $sram_pins $north_sinks $south_sinks] {
  $iterm disconnect
}

# Place the H-tree buffers on the spine's centre line
# The trunk runs from the north pin to the root at the die centre. The root drives two
# branch points half a partition height above and below it, and each branch drives the two
# partitions beside it and one top tap for its half of the spine.
set buffer_master [$db findMaster $htree_buffer]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
proc add_buffer {name x y input_net} {
  global block buffer_master buffer_width
  set inst [odb::dbInst_create $block $buffer_master $name]
  set site_x [expr {round(($x - $buffer_width / 2.0) / 0.054) * 0.054}]
  set site_y [expr {round($y / 0.27) * 0.27}]
  $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $site_y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}
set trunk_net $clock_net
set trunk_y [expr {$die_height - $htree_trunk_step / 2.0}]
set trunk_index 0
while {$trunk_y > $centre_y + $htree_trunk_step / 2.0} {
  set trunk_net [add_buffer htree_trunk$trunk_index $centre_x $trunk_y $trunk_net]
  set trunk_y [expr {$trunk_y - $htree_trunk_step}]
  incr trunk_index
}
set root_net [add_buffer htree_root $centre_x $centre_y $trunk_net]
set branch_nets {}
foreach half {north south} sign {1 -1} {
  set y [expr {$centre_y + $sign * $branch_offset}]
  set branch_net [add_buffer htree_$half $centre_x $y $root_net]
  dict set branch_nets $half $branch_net
  set tap_net [add_buffer htree_${half}_tap [expr {$centre_x + $htree_tap_offset}] $y $branch_net]
  dict set tap_nets $half $tap_net
}

# Join the partitions to their branch and the top's sinks to their half's tap
foreach iterm $partition_pins {
  lassign [[$iterm getInst] getLocation] x y
  set half [expr {[ord::dbu_to_microns $y] >= $centre_y ? "north" : "south"}]
  $iterm connect [dict get $branch_nets $half]
}
foreach iterm $north_sinks {
  $iterm connect [dict get $tap_nets north]
}
foreach iterm $south_sinks {
  $iterm connect [dict get $tap_nets south]
}
puts "H-tree: $trunk_index trunk buffers, root, two branches and two top taps"

# Legalize the new buffers, then hold them
detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the top's own trees below its taps, on the register port clock and behind each gate
# Clock wires go on M5, whose resistance the platform's clock estimate overstates.
set tree_nets [list [[dict get $tap_nets north] getName] [[dict get $tap_nets south] getName] \
  [$reg_clock_net getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
puts "Tree nets: [llength $tree_nets]"
set_wire_rc -clock -layer M5
# The tree builder splits its net list at spaces, so the names go in unquoted.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -apply_ndr none

# Hang each SRAM on the nearest leaf buffer of the top's tree
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend leaves $inst
    }
  }
}
if {[llength $leaves] == 0} {
  error "the tree builder made no buffers"
}
foreach iterm $sram_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts "SRAM [[$iterm getInst] getName] clock on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement

# Report the taps and the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $reports
sta::redirect_file_begin $reports/htree.taps.rpt
puts "H-tree taps, slow corner (SS), estimated parasitics"
foreach pin [concat [lmap iterm $partition_pins {format "%s/clk" [[$iterm getInst] getName]}] \
    htree_north_tap/A htree_south_tap/A] {
  puts [format "%-24s %.1f ps" $pin [sta::time_sta_ui [get_property [get_pins $pin] arrival_max_rise]]]
}
report_clock_skew
report_clock_min_period
sta::redirect_file_end
write_timing_reports $reports cts
puts [format "Clock tree took %d s" [expr {[clock seconds] - $start}]]

write_db $out/cts.odb
write_picture_shapes $out/cts.shapes
