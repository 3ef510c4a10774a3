# Scan chain procedures

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Follow single-input cells from a net to the flop that drives it
# Returns the flop and the number of inverting cells passed.
proc driving_flop {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[is_scan_flop $driver]} {
      return [list $driver $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} break
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return {NULL 0}
}

# Follow port buffers from a net to the net that the first flop reads
proc buffered_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Find each chain's input net and end register
proc find_chains {} {
    global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "chain $chain has no $scan_in_port or $scan_out_port port"
    }
    lassign [driving_flop [$out_port getNet]] end inversions
    if {$end eq "NULL"} {
      error "no scan flop drives [$out_port getName] through buffers alone"
    }
    dict set chains $chain [dict create input [buffered_net [$in_port getNet]] end $end \
      out_inversions $inversions end_y [lindex [location $end] 1]]
  }
  return $chains
}

# Cut an ordered list of flops into equal chains and stitch them
# The southern pieces go to the southern end registers, and each piece is turned to
# end nearer its end register. Writes the chain report that the shift simulation reads.
# With keep_first, the first piece keeps its order, so that its head stays at its scan input.
proc stitch_chains {chains flops report {keep_first 0}} {
  global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set count [llength $flops]
  set order [lsort -real -index 1 [lmap chain [dict keys $chains] {list $chain [dict get $chains $chain end_y]}]]
  set first 0
  set piece 0
  foreach pair $order {
    set chain [lindex $pair 0]
    set last [expr {($piece + 1) * $count / $scan_chains - 1}]
    set members [lmap item [lrange $flops $first $last] {lindex $item 3}]
    set first [expr {$last + 1}]
    incr piece

    # Turn the piece so that it ends nearer its end register
    set end [dict get $chains $chain end]
    lassign [location $end] end_x end_y
    lassign [location [lindex $members 0]] head_x head_y
    lassign [location [lindex $members end]] tail_x tail_y
    if {!($keep_first && $piece == 1) &&
        abs($head_x - $end_x) + abs($head_y - $end_y) < abs($tail_x - $end_x) + abs($tail_y - $end_y)} {
      set members [lreverse $members]
    }
    lappend members $end
    dict set chains $chain members $members
  }

  # Connect each SI to the previous flop's output
  set wire 0.0
  foreach chain [lsort -integer [dict keys $chains]] {
    set previous [dict get $chains $chain input]
    set previous_inst NULL
    foreach inst [dict get $chains $chain members] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      if {$previous_inst ne "NULL"} {
        lassign [location $previous_inst] x0 y0
        lassign [location $inst] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $qn connect $previous
      }
      set previous_inst $inst
    }
  }
  puts [format "Chain wire between flops: %.0f um (Manhattan)" $wire]

  # Write the chain report that the shift simulation reads
  # Every SDFH inverts from SI to QN, so a chain inverts once per flop and once per
  # inverter between the end register and the port.
  set channel [open $report w]
  foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain members]
    set length [llength $members]
    set inverted [expr {($length + [dict get $chains $chain out_inversions]) % 2}]
    set line "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] length $length inverted $inverted"
    puts $line
    puts $channel $line
    foreach inst $members {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
  return $wire
}
