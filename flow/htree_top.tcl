# Top clock tree, sourced by the clock tree stage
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

# Take the partitions and SRAMs off the clock
# The partitions' clock pins become taps of the H-tree. The SRAMs are hung on a nearby leaf
# later, because the tree builder would balance them against the registers.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "ils_slice"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
puts [format "Clock loads taken off: %d partition pins, %d SRAM pins" [llength $partition_pins] [llength $sram_pins]]
if {[llength $partition_pins] != 4} {
  error "expected 4 partition clock pins, found [llength $partition_pins]"
}
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm disconnect
}

# Find the registers behind each clock gate, through the buffers of a built tree
proc gated_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

# Move each clock gate to the centre of its registers
# Placement leaves a gate near its enable logic, up to 100 um from its registers, and the
# builder then gives that branch a tree 260 ps deep where a local one takes about 130.
set moved 0
foreach gate $clock_gates {
  set registers [gated_registers $gate]
  if {![llength $registers]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $registers]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement
puts "Clock gates moved to their registers: $moved"

# Build the top's own trees from the clock ports
# The builder balances the branches behind the clock gates only when it traces through them
# from the root itself.
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none {*}$clock_tree_options

# Take the builder's roots off the clock port
# The builder traces through the clock gates and balances their branches only from a root
# of its own, so its roots (one for the registers and one for the gates) hang together on
# the top's tap.
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_roots [$iterm getInst]
  }
}
if {[llength $top_roots] == 0} {
  error "the tree builder left no root on the clock port"
}
foreach inst $top_roots {
  [$inst findITerm A] disconnect
}

# Place the H-tree buffers on the spine's centre line
# The trunk runs from the north pin to the root at the die centre. The root drives two
# branch points half a partition height above and below it, each driving the two
# partitions beside it. The builder's own roots hang on the trunk beside the root, since
# the top's tree is deeper than the partitions' and the partition taps are delayed to it.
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
  dict set branch_nets $half [add_buffer htree_$half $centre_x $y $root_net]
}

# Join each partition to its branch through a tap buffer beside its clock pin
# The router keeps a clock net on M6 and M7 only while it drives no register, and the
# partition's clock pin counts as one. The tap buffer ends the H-tree a few microns from
# the pin, so the branch runs on M6 and M7 up to it.
set tap_inputs {}
set index 0
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set branch [dict get $branch_nets [expr {$y >= $centre_y ? "north" : "south"}]]
  set pin_box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set side [expr {$pin_x < $centre_x ? 1.0 : -1.0}]
  set tap_net [add_buffer htree_tap$index [expr {$pin_x + $side * ($buffer_width / 2.0 + 1.0)}] $pin_y $branch]
  $iterm connect $tap_net
  lappend tap_inputs [[$block findInst htree_tap$index] findITerm A]
  incr index
}
foreach inst $top_roots {
  [$inst findITerm A] connect $trunk_net
}
puts "H-tree: $trunk_index trunk buffers, root, two branches, top roots [lmap inst $top_roots {$inst getName}]"

# Legalize the new buffers
detailed_placement

# Give every tap buffer the same distance from its partition's clock pin
# The spine's SRAMs stand beside the north partitions' clock pins, so legalization puts
# those tap buffers 13.8 um along the spine's edge, while the south ones stay at their
# pins. Each tap buffer then goes as far from its pin as the farthest one, on the side
# away from the die's centre, so that the taps and their branches stay mirror images
# (run record "Build of d545e8f": the north taps 17.8 to 20.1 ps later at SS).
proc tap_offsets {} {
  global block partition_pins centre_y
  set offsets {}
  set index 0
  foreach iterm $partition_pins {
    set pin_box [$iterm getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set site_y [expr {round($pin_y / 0.27) * 0.27}]
    set tap_y [ord::dbu_to_microns [lindex [[$block findInst htree_tap$index] getLocation] 1]]
    set outward [expr {$pin_y >= $centre_y ? 1.0 : -1.0}]
    lappend offsets [list $index $site_y $outward [expr {($tap_y - $site_y) * $outward}]]
    incr index
  }
  return $offsets
}
set reach 0.0
foreach entry [tap_offsets] {
  set offset [lindex $entry 3]
  if {abs($offset) > abs($reach)} {
    set reach $offset
  }
}
if {abs($reach) > 0.5} {
  foreach entry [tap_offsets] {
    lassign $entry index site_y outward offset
    set inst [$block findInst htree_tap$index]
    set y [expr {round(($site_y + $outward * $reach) / 0.27) * 0.27}]
    $inst setLocation [lindex [$inst getLocation] 0] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
set offsets [lmap entry [tap_offsets] {format %.2f [lindex $entry 3]}]
puts "Tap buffers from their clock pins, outward (um): $offsets"
if {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets] > 1.0} {
  puts "Warning: the tap buffers stand at unequal distances from their clock pins"
}

# Hold the H-tree's buffers where they are
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Give each SRAM a clock buffer of its own beside the nearest leaf buffer of the top's tree
# A leaf is a tree buffer that drives a register's clock pin directly. Only buffers reached
# from the top's roots through buffers count, because a leaf behind a clock gate would
# stop the SRAM's clock whenever the gate is off. The SRAM's buffer takes the leaf's input
# net. On the leaf's output the reorder buffers' two clock pins (25 fF each) arrived 40 to
# 90 ps after the registers around them, and on the leaf's input they slowed every leaf
# of that net by about 280 ps.
set leaves {}
set pending [lmap inst $top_roots {[$inst findITerm Y] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *DF* [$master getName]]} {
      set drives_register 1
    } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
      # Skip the builder's dummy loads, whose outputs are open
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  if {$drives_register && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
if {[llength $leaves] == 0} {
  error "the top's tree has no ungated leaf"
}
set sram_clocks {}
foreach iterm $sram_pins {
  dict lappend sram_clocks [$iterm getInst] $iterm
}
set sram_master [$db findMaster $clock_root_buffer]
set sram_index 0
dict for {sram iterms} $sram_clocks {
  lassign [$sram getLocation] x y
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
  set name htree_sram$sram_index
  incr sram_index
  set buffer [odb::dbInst_create $block $sram_master $name]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  puts "SRAM [$sram getName] clock on $name, beside [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement

# Delay the early clock gates to the top's register median
# The builder balances the gated branches only coarsely, so their means spread over about
# 120 ps. A buffer chain ahead of each early gate's clock pin brings its registers up to
# the median, and the shift links between branches then need far fewer hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_median {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}
set gate_target [register_median]
set gate_groups {}
foreach gate $clock_gates {
  set registers [gated_registers $gate]
  if {[llength $registers]} {
    dict set gate_groups $gate $registers
  }
}
set delay_master [$db findMaster $htree_delay_buffer]
set gate_stages 0
for {set round 0} {$round < $htree_delay_limit} {incr round} {
  set added 0
  dict for {gate registers} $gate_groups {
    if {[mean_arrival $registers] >= $gate_target - $htree_delay_step / 2.0} continue
    set clock_pin [$gate findITerm CLK]
    set input [$clock_pin getNet]
    set name "[$gate getName]_delay$round"
    set inst [odb::dbInst_create $block $delay_master $name]
    set box [$gate getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    incr added
  }
  if {!$added} break
  incr gate_stages $added
  estimate_parasitics -placement
}
puts [format "Clock gates: %d delay buffers in %d rounds against the median %.1f ps" \
  $gate_stages $round $gate_target]
detailed_placement

# Delay the partition taps to the top's registers
# The partitions' own registers sit the partition's internal latency (max_clock_tree_path
# in its slow view) after their taps, while the top's registers sit at the end of the
# builder's tree. Equal buffer chains on both branch nets bring the two to one median, so
# that skew through the hierarchy stays small and the four taps stay equal.
proc internal_latency {} {
  set latency 0.0
  set lines [split [read [open [lindex $::env(BLOCK_LIBS) 0]]] "\n"]
  set index [lsearch -regexp $lines {timing_type : max_clock_tree_path}]
  if {$index < 0} {
    error "the partition's slow view has no max_clock_tree_path"
  }
  foreach line [lrange $lines $index [expr {$index + 6}]] {
    if {[regexp {values\("([0-9.]+)"\)} $line -> value]} {
      set latency [expr {max($latency, $value)}]
    }
  }
  return $latency
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set internal [internal_latency]
set target [register_median]
set partition_pins_names [lmap iterm $partition_pins {format "%s/clk" [[$iterm getInst] getName]}]
set tap [get_property [get_pins [lindex $partition_pins_names 0]] arrival_max_rise]
set delay_master [$db findMaster $htree_delay_buffer]
set delay_width [ord::dbu_to_microns [$delay_master getWidth]]
set stages 0
while {$tap + $internal < $target - $htree_delay_step / 2.0 && $stages < $htree_delay_limit} {
  foreach half {north south} sign {1 -1} {
    set net [dict get $branch_nets $half]
    set name htree_${half}_delay$stages
    set inst [odb::dbInst_create $block $delay_master $name]
    set x [expr {round(($centre_x + 2.0 + $stages * ($delay_width + 0.2)) / 0.054) * 0.054}]
    set y [expr {round(($centre_y + $sign * $branch_offset) / 0.27) * 0.27}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $tap_inputs {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$inst findITerm A] connect $net
    dict set branch_nets $half $output
  }
  incr stages
  estimate_parasitics -placement
  set tap [get_property [get_pins [lindex $partition_pins_names 0]] arrival_max_rise]
}
puts [format "Partition taps: %d delay stages, tap %.1f ps + internal %.1f ps against the top's median %.1f ps" \
  $stages $tap $internal $target]

# Delay the top's roots to the middle of the partitions' registers
# Once the clock gates sit at their registers, the top's tree can be shallower than
# the partition's own, so the top's registers would run ahead of the partitions'.
# One buffer chain on the trunk ahead of the builder's roots moves them all alike.
# The partitions' registers spread below their tap plus max_clock_tree_path.
set root_stages 0
set top_root_net $trunk_net
set goal [expr {$tap + $internal - $htree_partition_spread / 2.0}]
while {$target < $goal - $htree_delay_step / 2.0 && $root_stages < $htree_delay_limit} {
  set name htree_top_delay$root_stages
  set inst [odb::dbInst_create $block $delay_master $name]
  set x [expr {round(($centre_x - 2.0 - ($root_stages + 1) * ($delay_width + 0.2)) / 0.054) * 0.054}]
  set y [expr {round($centre_y / 0.27) * 0.27 + 0.27}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $top_root_net
  [$inst findITerm Y] connect $output
  foreach root $top_roots {
    set input [$root findITerm A]
    $input disconnect
    $input connect $output
  }
  set top_root_net $output
  incr root_stages
  estimate_parasitics -placement
  set target [register_median]
}
puts [format "Top roots: %d delay stages, the top's median %.1f ps against %.1f ps, the middle of the partitions' registers" \
  $root_stages $target $goal]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Report the taps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $reports
sta::redirect_file_begin $reports/htree.taps.rpt
puts "H-tree taps, latest arrival over the loaded corners, estimated parasitics"
foreach pin [concat [lmap iterm $partition_pins {format "%s/clk" [[$iterm getInst] getName]}] \
    [lmap inst $top_roots {format "%s/A" [$inst getName]}]] {
  puts [format "%-24s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
sta::redirect_file_end
