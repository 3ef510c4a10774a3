# Scan chains by clock leaf
# Sourced by the clock tree stage once the tree is built. A shift link from QN to SI
# between registers of different leaves needs hold buffers at the fast corner, so
# the chains are cut again and stitched leaf by leaf.
source $::env(FLOW_DIR)/scan_procs.tcl
set block [ord::get_db_block]
set chains [find_chains]
set ends [lmap chain [dict keys $chains] {dict get $chains $chain end}]

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port behind [$net getName]"
}

# Group the scan flops by the net on their clock pin
# The leaves of the other clocks follow the first leaf of the core clock, so that the
# first chain leaves the core clock once and comes back once, and its scan input still
# reaches a register of the core clock.
set leaves {}
set other_leaves {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $ends} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net] && [clock_port $net] ne $scan_clock_port} {
    lappend other_leaves $net
  }
  dict lappend leaves $net $inst
}

# Order the leaves along strips by their centre, alternating in direction
set order {}
dict for {net members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set strip [expr {int($y / $scan_leaf_strip_height)}]
  lappend order [list $strip [expr {$strip % 2 ? -$x : $x}] [$net getName] $net]
}
set order [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $order]]]
set first {}
set rest {}
foreach item $order {
  if {[lindex $item 3] in $other_leaves} {
    lappend first $item
  } else {
    lappend rest $item
  }
}
set order [concat [lrange $rest 0 0] $first [lrange $rest 1 end]]

# Walk each leaf's flops from the one nearest the previous leaf's last flop
set flops {}
set here {0.0 0.0}
foreach item $order {
  set rest [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $leaves [lindex $item 3]]]
  while {[llength $rest]} {
    set best 0
    set best_distance 1e30
    lassign $here hx hy
    for {set index 0} {$index < [llength $rest]} {incr index} {
      lassign [location [lindex $rest $index]] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    set here [location $inst]
    lappend flops [list 0 0 [$inst getName] $inst]
  }
}
puts "Restitching [llength $flops] scan flops of [dict size $leaves] clock leaves into $scan_chains chains"

# Count the links between leaves before and after
proc leaf_crossings {} {
  set crossings 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [driving_flop [[$inst findITerm SI] getNet]] previous inversions
    if {$previous eq "NULL"} continue
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
    }
  }
  return $crossings
}
set before [leaf_crossings]
stitch_chains $chains $flops $out/scan_chains.txt [expr {[llength $other_leaves] > 0}]

# Put a lockup latch on each link between clocks
# The latch opens while the launching clock is low, so the link keeps half a shift
# cycle of hold when both clocks shift in phase.
set lockups 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set si [$inst findITerm SI]
  lassign [driving_flop [$si getNet]] previous inversions
  if {$previous eq "NULL"} continue
  set launch_clock [[$previous findITerm CLK] getNet]
  if {[clock_port $launch_clock] eq [clock_port [[$inst findITerm CLK] getNet]]} continue
  set name "[$inst getName]_lockup"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] $name]
  set box [$inst getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  set data [$si getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $si disconnect
  $si connect $output
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $launch_clock
  [$latch findITerm Q] connect $output
  incr lockups
  puts "Lockup latch on the link from [$previous getName] to [$inst getName]"
}

# Remove the buffers that the old links left without a load
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Shift links between clock leaves: $before before, [leaf_crossings] after; $removed idle buffers removed, $lockups lockup latches"

# Repair the new links and legalize
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
