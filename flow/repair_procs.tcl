# Procedures shared by the repair after routing and the ECO on the routed database

# List the pins over the slew limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return $pins
}

# List the driver pins over the capacitance limit
# The violator list can leave out a pin that the plain report gives as the worst (the
# top's AOI21x1 at 23.28 fF against 23.04 fF at FF), so the worst pin is added.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  report_check_types -max_capacitance
  set report [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Find the strongest cell of a master's kind and threshold voltage
proc strongest_cell {master} {
  if {![regexp {^(\w+?)x[0-9p]+f?(_ASAP7_75t_\w+)$} $master -> base flavour]} {
    return $master
  }
  set strongest $master
  set best 0
  foreach cell [get_lib_cells */${base}x*$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9\]+)f?$flavour\$" $name -> drive]} continue
    if {$drive > $best} {
      set best $drive
      set strongest $name
    }
  }
  return $strongest
}

# Place a point between two others
proc clock_step {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
}

# Find a pin's place in microns
proc pin_place {pin} {
  if {[sta::object_type $pin] eq "Pin"} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  } else {
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split a clock net's sinks into groups of limited span and count
proc clock_groups {places span count} {
  set xs {}
  set ys {}
  foreach {pin x y} $places {
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $places] / 3 <= $count) || [llength $places] == 3} {
    return [list $places]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -stride 3 -index $axis $places]
  set half [expr {([llength $sorted] / 3 / 2) * 3}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [clock_groups [lrange $sorted $half end] $span $count]]
}

# Rebuffer the clock nets whose sinks see a slow edge
# The tree builder's leaves reach up to 60 um and 30 sinks, and the register clock's root
# buffer stands far from its pin. Each sink group gets a buffer at its centre, and a long
# single-load net gets a chain of buffers. New buffers are named PREFIX and a number.
# A group of sinks that holds a pin named in KEEP stays on its net, which the other
# groups leave, so that port registers keep the arrival that their budget counts from.
proc rebuffer_slow_clock_sinks {prefix {keep {}}} {
  global clock_sink_slew clock_buffers clock_leaf_span clock_leaf_sinks clock_chain_step
  set kept 0
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_sink_slew} {
      set net [get_nets -of_objects $pin]
      dict set slow_nets [get_full_name $net] $net
    }
  }
  foreach pin [slew_violators] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
    if {[llength [get_property $sta_pin clocks]] == 0} continue
    set net [get_nets -of_objects $sta_pin]
    dict set slow_nets [get_full_name $net] $net
  }
  set clock_master [lindex $clock_buffers 0]
  set added 0
  dict for {name net} $slow_nets {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1 || [llength $loads] == 0} continue
    set driver [lindex $drivers 0]
    set source [pin_place $driver]

    # Chain a long single load, or give a short one a stronger driver
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[dict exists $keep [get_full_name $load]]} {
        incr kept
        continue
      }
      set target [pin_place $load]
      set reach [expr {abs([lindex $target 0] - [lindex $source 0]) + abs([lindex $target 1] - [lindex $source 1])}]
      if {$reach < $clock_chain_step} {
        if {[sta::object_type $driver] eq "Pin"} {
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          set strongest [strongest_cell $master]
          if {$strongest ne $master} {
            replace_cell [get_full_name $cell] $strongest
            puts "Clock net $name: driver from $master to $strongest"
          }
        }
        continue
      }
      set stages [expr {int(ceil($reach / $clock_chain_step))}]
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set place [clock_step $source $target [expr {($stage - 0.5) / $stages}]]
        set buffer "$prefix$added"
        insert_buffer -buffer_cell $clock_master -net [get_nets -of_objects $load] -load_pins $load \
          -location $place -buffer_name $buffer -net_name ${buffer}_net
        # The next stage drives the new buffer, found as the driver of the load's net:
        # the buffer's name carries a number after the one given, so that looking it up
        # by the given name found nothing and the chain on the top's reg_clk ended
        # after its first buffer (STA-0363, RSZ-3015), at 345 ps of slew.
        set new_driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {[llength $new_driver] != 1} {
          error "clock net $name: no single driver after buffer $buffer"
        }
        set load [get_pins [get_full_name [get_cells -of_objects $new_driver]]/A]
        incr added
      }
      puts "Clock net $name: $stages buffers over [format %.0f $reach] um"
      continue
    }

    # Give each compact group of sinks a buffer at its centre
    set places {}
    foreach load $loads {
      lappend places $load {*}[pin_place $load]
    }
    set groups [clock_groups $places $clock_leaf_span $clock_leaf_sinks]
    set buffered 0
    foreach group $groups {
      set kept_group 0
      foreach {pin px py} $group {
        if {[dict exists $keep [get_full_name $pin]]} {
          set kept_group 1
        }
      }
      if {$kept_group} {
        incr kept
        continue
      }
      incr buffered
      set pins {}
      set x 0.0
      set y 0.0
      foreach {pin px py} $group {
        lappend pins $pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set place [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      set buffer "$prefix$added"
      insert_buffer -buffer_cell $clock_master -net $net -load_pins $pins -location $place \
        -buffer_name $buffer -net_name ${buffer}_net
      incr added
    }
    puts "Clock net $name: [llength $loads] sinks in [llength $groups] groups, $buffered buffered"
  }
  puts "Clock buffers added: $added; $kept sink groups with port registers kept on their nets"
}

# List the clock pins of the port registers of one edge
# A port register is a register that one of the INPUTS reaches, or that reaches one
# of the OUTPUTS, with no other register between; clock gates are left out. This is
# the definition of the port register target (scripts/targets/port_registers.tcl).
proc port_edge_clock_pins {inputs outputs} {
  set names {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set names [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set names [get_full_name $cell] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $names] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin ne "" && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return $clock_pins
}

# Note every cell's master, place, orientation and pin nets
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

# Legalize only new and resized cells
# Every other cell is locked, so that legalization leaves the routed cells and
# their wires where they are.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "Locked [llength $locked] unchanged cells for legalization"
  # Where the locked cells leave a new cell no site within reach, every cell is freed
  # and legalized again; the nets of the cells that move then lose their wires too.
  # The top's repair after routing stopped on two crossbar wire buffers (DPL-0036) in
  # a region at 89% utilization.
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "Legalization with unchanged cells locked failed ($message), legalizing every cell"
    detailed_placement
  }
}

# Mark the nets of every cell that legalization moved for a new estimate
# The estimator follows the resizer's edits, but not the moves of detailed
# placement outside a repair, so a delay cell that legalization took 15.7 um from
# its register kept its estimate at the pin (the top's ECO of release 1.0 timed
# +0.8 ps there and -80.9 ps once routed). Taking a pin off its net and back
# marks the net.
proc mark_moved_nets {block before} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "Nets of $moved cells moved by legalization marked for a new estimate"
}

# Drop the wires of every net whose pins changed or moved
# A cell that is new, removed, resized, moved or reconnected marks the nets on its
# pins before and after the repair. The router keeps every other net's wires.
proc drop_changed_wires {block before} {
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      dict unset before $name
      if {$old eq $now} continue
      foreach {pin net} [lindex $old 3] {
        dict set dirty $net 1
      }
    }
    foreach {pin net} $pins {
      dict set dirty $net 1
    }
  }
  dict for {name old} $before {
    foreach {pin net} [lindex $old 3] {
      dict set dirty $net 1
    }
  }
  set destroyed 0
  foreach name [dict keys $dirty] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Dropped the wires of $destroyed nets whose pins changed or moved"
  return $destroyed
}

# Count the nets left for the router
proc count_unrouted {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
  }
  return $unrouted
}

# Route the nets without wires and count what the router leaves
# Nets on untouched neighbours can lose their pin access when a new cell lands
# next to them, and the router then stops with DRT-1231. Those nets' wires are
# dropped too and the route runs again. Extra options go to detailed_route.
proc route_changed_nets {block reports tag maze_log args} {
  set attempts 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/$tag.drc.rpt -output_maze $maze_log -verbose 1 {*}$args
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $pins eq "" || [incr attempts] > 3} {
      error "detailed route of $tag failed: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net NULL
      if {$inst ne "NULL"} {
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "Dropped the wires of [$net getName] for $pin, which has no access point"
      }
    }
  }
  set violations 0
  if {[file exists $reports/$tag.drc.rpt]} {
    set channel [open $reports/$tag.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "Detailed route of $tag: $violations violations left"
  return $violations
}

# Swap the drivers of pins still over the slew limit to the fastest flavour
# The kit's flavours of a cell share every pin and metal shape, so a swap keeps the wires.
proc slew_flavour_swaps {} {
  foreach pin [slew_violators] {
    # A name that holds the hierarchy divider inside a flat cell name matches no pin
    if {[catch {get_pins $pin} sta_pin] || $sta_pin eq ""} continue
    set net [get_nets -of_objects $sta_pin]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1} continue
    set master [get_property $driver ref_name]
    if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
    if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
    replace_cell [get_full_name $driver] ${stem}SL
    puts "Slew at $pin: [get_full_name $driver] from $master to ${stem}SL"
  }
}

# Undo threshold voltage swaps on paths that miss hold
# The swaps after routing are chosen for setup and slew alone. Every swapped cell on a
# path under MARGIN of hold slack (ps) goes back to its master in MASTERS, keyed by
# database name; each pass reads the SPEF back first, since a swap leaves the nets
# at the cell's pins on estimates.
proc revert_hold_breaking_swaps {block masters margin spef} {
  set reverted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach corner $::session_corners {
      read_spef -corner $corner $spef
    }
    set swapped {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set swapped [string map {\\ {}} $name] [dict get $masters $name]
      }
    }
    set undo {}
    set misses 0
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr misses
      foreach pin [[$end path] pins] {
        if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $cell]} {
          dict set undo $cell [dict get $swapped $cell]
        }
      }
    }
    puts "Hold after swaps, pass $pass: $misses endpoints under $margin ps, [dict size $undo] swapped cells on their paths"
    if {![dict size $undo]} break
    dict for {cell master} $undo {
      replace_cell $cell $master
      puts "Hold: $cell back to $master"
      incr reverted
    }
  }
  puts "Swaps undone for hold: $reverted"
  return $reverted
}

# Slow the paths that still miss hold by threshold voltage
# After the route a swap is the only edit that keeps every wire. On each path under
# MARGIN of hold slack (ps), the cell whose output has the most setup slack above GUARD
# (ps) moves to the next slower flavour, SL to L or L to R. Each pass reads the SPEF
# back first, since a swap leaves the nets at the cell's pins on estimates.
proc hold_flavour_swaps {margin guard spef} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach corner $::session_corners {
      read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_worst_slack -max -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {worst slack max (-?[0-9.]+)} $report -> setup_floor]} {
      error "cannot read the worst setup slack: $report"
    }

    # Collect each failing path's output pins by name
    # The pins run from the endpoint back through the launching register's clock pin
    # into the clock tree, which must keep its cells. Setup slacks are read only after
    # the paths are dropped, since timing the late paths frees the path objects.
    set candidates {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set path [$end path]
      if {$path eq "NULL"} continue
      set outputs {}
      foreach pin [$path pins] {
        if {[sta::object_type $pin] ne "Pin"} continue
        if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} break
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend candidates $outputs
    }

    # Swap the cell with the most setup slack on each path
    set changes {}
    foreach outputs $candidates {
      set best ""
      set best_slack $guard
      foreach name $outputs {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(\w+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
        set slower ${stem}[dict get {SL L L R} $flavour]
        if {[get_lib_cells -quiet */$slower] eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best [get_full_name $cell]
          set best_slack $slack
          set best_master $slower
        }
      }
      if {$best ne "" && ![dict exists $changes $best]} {
        dict set changes $best $best_master
      }
    }
    puts "Hold by flavour, pass $pass: [llength $candidates] endpoints under $margin ps, [dict size $changes] swaps"
    if {![dict size $changes]} break
    set before {}
    dict for {cell master} $changes {
      dict set before $cell [get_property [get_cells $cell] ref_name]
      replace_cell $cell $master
      puts "Hold: $cell to $master"
      incr swapped
    }

    # Take back this pass's swaps on paths that fall below the worst setup slack before it
    # Swaps for different hold paths can pile up on one setup path.
    foreach corner $::session_corners {
      read_spef -corner $corner $spef
    }
    set undo {}
    foreach end [find_timing_paths -path_delay max -slack_max [expr {$setup_floor - 0.01}] -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set path [$end path]
      if {$path eq "NULL"} continue
      foreach pin [$path pins] {
        if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $before $cell]} {
          dict set undo $cell [dict get $before $cell]
        }
      }
    }
    dict for {cell master} $undo {
      replace_cell $cell $master
      puts "Hold: $cell back to $master for setup"
      incr swapped -1
    }
    if {[dict size $undo]} break
  }
  foreach corner $::session_corners {
    read_spef -corner $corner $spef
  }
  puts "Swaps to slower flavours for hold: $swapped"
  return $swapped
}

# Copy threshold voltage swaps into a saved database
# Extraction drops the router's patches, so swaps made after it go into the database
# that was written before it.
proc save_flavour_swaps {block masters odb_file} {
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
      dict set swaps [$inst getName] $master
    }
  }
  puts "Threshold voltage swaps: [dict size $swaps]"
  if {[dict size $swaps]} {
    set saved [odb::dbDatabase_create]
    odb::read_db $saved $odb_file
    set saved_block [[$saved getChip] getBlock]
    dict for {name master} $swaps {
      [$saved_block findInst $name] swapMaster [$saved findMaster $master]
    }
    odb::write_db $saved $odb_file
  }
}

# Upsize the drivers of what is still over the slew limit
# On extracted wires repair_design judges a long net by its estimate and can leave
# it over the limit, so its driver takes the strongest cell of its kind.
proc upsize_slew_drivers {} {
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1} continue
    set master [get_property $driver ref_name]
    set strongest [strongest_cell $master]
    if {$strongest ne $master} {
      replace_cell [get_full_name $driver] $strongest
      puts "Slew at $pin: [get_full_name $driver] from $master to $strongest"
    }
  }
}

# Repair setup, keeping the input port buffers at their size where the level asks
# Setup repair upsized the partition's port buffers, and the larger load slowed the
# port's own wire by more than the buffer gained (lane0_valid took 37 ps on its wire
# into a BUFx3 and 66 ps into a BUFx6f), so each resized port buffer goes back.
# Extra options go to repair_timing.
proc repair_setup_keeping_port_buffers {args} {
  global keep_port_buffers repair_tns_percent
  set kept {}
  if {[info exists keep_port_buffers] && $keep_port_buffers} {
    foreach port [all_inputs -no_clocks] {
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq ""} continue
      foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]] {
        lappend kept [get_full_name $cell] [get_property $cell ref_name]
      }
    }
  }
  repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent {*}$args
  foreach {name master} $kept {
    set cell [get_cells -quiet $name]
    if {$cell ne "" && [get_property $cell ref_name] ne $master} {
      replace_cell $name $master
      puts "Port buffer $name back to $master"
    }
  }
}

# Read the markers of a router report: their boxes and the nets that they name
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $x1 $y1 $x2 $y2 $layer $nets]
      set nets {}
    } elseif {[regexp {^violation type} $line] || [string trim $line] eq ""} {
      continue
    } else {
      close $channel
      error "unread line in $report: $line"
    }
  }
  close $channel
  return $markers
}

# Find a net by its name as the router writes it, with or without escapes
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Drop the wires of the nets at the router's markers
# These are the signal nets that a marker names and those of every cell within REACH
# (um) of a marker; a partition's or an SRAM's nets go only where a marker names them.
# Returns the number of nets whose wires were dropped.
proc drop_marker_wires {block markers reach} {
  set reach [ord::microns_to_dbu $reach]
  set dropped {}
  set boxes {}
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2 layer names
    foreach name $names {
      set net [find_net $block $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dropped [$net getName] $net
      }
    }
    lappend boxes [list [expr {[ord::microns_to_dbu $x1] - $reach}] [expr {[ord::microns_to_dbu $y1] - $reach}] \
      [expr {[ord::microns_to_dbu $x2] + $reach}] [expr {[ord::microns_to_dbu $y2] + $reach}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set near 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$cell xMax] >= $x1 && [$cell xMin] <= $x2 && [$cell yMax] >= $y1 && [$cell yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dropped [$net getName] $net
      }
    }
  }
  foreach net [dict values $dropped] {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has no global route to route again on"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $dropped]
}

# Repair hold with delay cells at the failing pins, where the level names a cell
# The new nets carry no wires here. In the first two ECO runs, repair_timing -hold
# put its buffers on long nets, whose driver then ran the wire to the buffer and
# the buffer the wire to its load (a BUFx2 behind an OAI22x1 took 221 ps at SS
# once routed, setup -289.5 ps). A delay cell at the failing pin drives only the
# few microns to it, and the wire in front of it stays as routed. Each pass reads
# every failing pin on one timing, then gives each a cell while its setup slack
# keeps the guard. CELLS lists delay cells from the smallest, each with its hold
# gain at the fast corner and its cost at the slow one, in ps: a pin takes the
# largest cell whose gain its miss still needs and whose cost its setup can pay.
proc hold_cells_at_pins {margin guard cells passes} {
  set block [ord::get_db_block]
  set added 0
  set counts {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set failing {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![[$end pin] is_top_level_port]} {
        lappend failing [get_full_name [$end pin]]
      }
    }
    set chosen {}
    foreach name $failing {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      set need [expr {$margin - [get_property $pin slack_min]}]
      set cell ""
      foreach {master gain cost} $cells {
        if {$setup - $cost < $guard} break
        if {$cell ne "" && $gain > $need} break
        set cell $master
      }
      if {$cell eq ""} continue
      lappend chosen $name $cell
    }
    puts "Hold pass $pass: [llength $failing] pins under [format %.1f $margin] ps,\
      [expr {[llength $chosen] / 2}] with setup to spare"
    if {![llength $chosen]} break
    foreach {name master} $chosen {
      set pin [get_pins $name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set buffer "${::tag}_hold_$added"
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $place -buffer_name $buffer -net_name ${buffer}_net
      dict incr counts $master
      incr added
    }
  }
  puts "Delay cells added at failing hold pins: $added ($counts)"
  return $added
}
