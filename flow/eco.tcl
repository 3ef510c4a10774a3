# ECO on the routed database
# A last round on the repaired, routed and extracted level: port register clocks
# moved up the tree, hold buffers taken off setup paths that have hold to spare,
# slow clock sinks, slew, capacitance, hold and setup, then a route of the changed
# nets only, or of every net on its kept global route or on a new one. Each move is one that the
# level's settings ask for; the changed nets are timed on estimated wires where
# the level names a source for them.
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/repair_procs.tcl

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
# A level may run a second round on the first round's result: ECO_SOURCE names the
# stage that it starts from and ECO_STAGE the one that it writes, and the settings'
# eco_round_<stage> dictionary overrides the first round's settings.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route_repair"}]
set tag [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
if {[info exists eco_round_$tag]} {
  # An empty value switches the first round's setting off
  dict for {name value} [set eco_round_$tag] {
    if {$value eq ""} {
      unset -nocomplain $name
      puts "ECO stage $tag: $name off"
    } else {
      set $name $value
      puts "ECO stage $tag: $name = $value"
    }
  }
}
load_corners $out/$eco_source.odb
set block [ord::get_db_block]

# Read the repaired level's extraction ahead of the SDC, as the repair does
foreach corner $::session_corners {
  read_spef -corner $corner $out/$eco_source.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
write_timing_reports $reports ${tag}_before extracted

# Time the nets that the ECO changes on estimated wires
# Every other net keeps its extracted parasitics. With no source set, a changed or
# new net carried no wire at all (EST-0027), so the earlier ECO runs placed buffers
# and delay cells whose routed wires then cost far more than they were timed at (221
# ps in one BUFx2 at SS, run record "lajes_ils: routing"). With the placement
# source, each changed net is estimated from its Steiner tree at the kit's signal
# resistance and capacitance per micron.
if {[info exists eco_changed_net_parasitics]} {
  est::set_parasitics_src $eco_changed_net_parasitics
  write_timing_reports $reports ${tag}_source extracted
}

# A level may keep its repaired route as it is
# The repaired route already ends on threshold voltage swaps, and any other change
# here reroutes nets that this stage times without wires.
if {[info exists eco_pass_through] && $eco_pass_through} {
  write_db $out/$tag.odb
  puts [format "ECO on the routed database: none, the repaired route kept as it is (%d s)" \
    [expr {[clock seconds] - $start}]]
  exit
}
set before [cell_snapshot $block]
# Route every net globally again after the ECO's changes, where the level asks
# The incremental route moves only the changed nets, round the unchanged ones. On the
# top of the build of d545e8f it ended with congestion (GRT-0115), and the changed
# request inputs of port 0 took global routes over 200 um long between cells 17 um
# apart (-3,141.2 ps at SS). A full global route on the ECO's placement shares the
# room among all nets, as the repair after routing does (flow/route_repair.tcl).
set full_global_route [expr {[info exists eco_full_global_route] && $eco_full_global_route}]
if {!$full_global_route} {
  global_route -start_incremental
}
# Where the level asks, the cells that each step adds or changes are legalized before
# the next step, which times them at their legal places (flow/eco_legal_steps.tcl).
if {[info exists eco_legal_steps] && $eco_legal_steps} {
  source $::env(FLOW_DIR)/eco_legal_steps.tcl
} else {
  proc legal_step {name} {}
}

# The registers on port paths, as the names of their clock pins among ARRIVALS
# These are the endpoints of paths from inputs and the startpoints of paths to outputs.
proc port_register_clock_pins {arrivals} {
  set clock_pin_of {}
  foreach pin [dict keys $arrivals] {
    dict set clock_pin_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
  }
  set found {}
  foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach end [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [expr {$option eq "-from" ? [$end pin] : [get_property $end startpoint]}]
      if {[sta::object_type $pin] ne "Pin"} continue
      set name [get_full_name $pin]
      set cell [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $clock_pin_of $cell]} {
        dict set found [dict get $clock_pin_of $cell] 1
      }
    }
  }
  return [dict keys $found]
}

# The registers later than the window after the mean that start a path to an
# output, as clock pin names among ARRIVALS
# The endpoints of paths from inputs are all found above; asking the inputs again
# for each register took the top's session over ten minutes.
proc late_port_registers {arrivals mean window} {
  set found {}
  set outputs [all_outputs]
  dict for {pin time} $arrivals {
    if {$time - $mean <= $window} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    if {[llength [find_timing_paths -from $sta_pin -to $outputs -path_delay max]]} {
      lappend found $pin
    }
  }
  return $found
}

# The clock input of a cell in the tree, and the cell that drives it
proc clock_input {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  return ""
}
proc driving_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# The register clock pins below a cell of the tree, with their slow-corner arrivals
proc sinks_below {cell arrivals} {
  set found {}
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $arrivals $name]} {
        dict set found $name [dict get $arrivals $name]
      } else {
        set load_cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG|HB)} [get_property $load_cell ref_name]]} {
          set found [dict merge $found [sinks_below $load_cell $arrivals]]
        }
      }
    }
  }
  return $found
}

# Move late port registers up the clock tree
# Sign-off holds the registers on port paths within a share of the period of the
# mean register arrival at every corner. A late register's lowest tree cell whose
# whole subtree fits the window once moved takes its clock from one level higher:
# its input joins the input net of the cell that drove it, which gains that cell's delay.
if {[info exists eco_port_skew_target]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] measured latencies means
    if {![dict size $means]} continue
    set period [get_property $clock period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set window [expr {$limit - $eco_port_skew_target}]
    set mean [sta::time_sta_ui [dict get $means SS]]
    set arrivals {}
    dict for {pin corners} $latencies {
      dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]
    }
    set moved {}
    set late 0
    set candidates [port_register_clock_pins $arrivals]
    # The worst path to each output names one startpoint, so a register behind an
    # output's multiplexer is missed there (four of sign-off's late port registers of
    # the top were); where the level asks, every late register is asked in turn
    # whether it reaches an output.
    if {[info exists eco_port_skew_registers] && $eco_port_skew_registers} {
      set candidates [lsort -unique [concat $candidates [late_port_registers $arrivals $mean $window]]]
    }
    foreach pin $candidates {
      if {![dict exists $arrivals $pin] || [dict get $arrivals $pin] - $mean <= $window} continue
      incr late
      set node [driving_cell [get_pins $pin]]
      set done 0
      # Where the level asks, the register alone first takes its clock from the input
      # net of the buffer that drives it, if the arrival there keeps it in the window.
      if {[info exists eco_port_skew_registers] && $eco_port_skew_registers && $node ne ""
          && [regexp {^BUF} [get_property $node ref_name]]} {
        set input [clock_input $node]
        set gain [expr {[get_property [get_pins $pin] arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set time [expr {[dict get $arrivals $pin] - $gain}]
        if {abs($time - $mean) <= $window} {
          set iterm [sta::sta_to_db_pin [get_pins $pin]]
          set target [[sta::sta_to_db_pin $input] getNet]
          $iterm disconnect
          $iterm connect $target
          puts [format "Port skew: %s now on %s ahead of %s, %.1f ps earlier, from %+.1f to %+.1f ps of the mean" \
            $pin [$target getName] [get_full_name $node] $gain [expr {$time + $gain - $mean}] [expr {$time - $mean}]]
          set done 1
        }
      }
      for {set level 0} {$level < 4 && $node ne "" && !$done} {incr level} {
        set node_name [get_full_name $node]
        if {[dict exists $moved $node_name]} {
          set done 1
          break
        }
        set input [clock_input $node]
        if {$input eq ""} break
        set parent [driving_cell $input]
        if {$parent eq ""} break
        set parent_input [clock_input $parent]
        if {$parent_input eq ""} break
        set gain [expr {[get_property $input arrival_max_rise] - [get_property $parent_input arrival_max_rise]}]
        set times [dict values [sinks_below $node $arrivals]]
        set latest [expr {[tcl::mathfunc::max {*}$times] - $gain}]
        set earliest [expr {[tcl::mathfunc::min {*}$times] - $gain}]
        if {$latest - $mean <= $window && $mean - $earliest <= $window} {
          set iterm [sta::sta_to_db_pin $input]
          set target [[sta::sta_to_db_pin $parent_input] getNet]
          $iterm disconnect
          $iterm connect $target
          dict set moved $node_name 1
          puts [format "Port skew: %s now on %s, %.1f ps earlier, %d sinks from %+.1f..%+.1f ps to %+.1f..%+.1f ps of the mean" \
            $node_name [$target getName] $gain [llength $times] [expr {$earliest + $gain - $mean}] \
            [expr {$latest + $gain - $mean}] [expr {$earliest - $mean}] [expr {$latest - $mean}]]
          set done 1
        } else {
          set node $parent
        }
      }
      if {!$done} {
        puts "Port skew: no tree cell above $pin fits the window"
      }
    }
    puts [format "Port skew of %s: mean %.1f ps, %d registers over %.1f ps, %d tree cells moved" \
      $name $mean $late $window [dict size $moved]]
  }
}

# Take hold buffers off setup paths that have hold to spare
# Hold repair at earlier stages timed new nets without wires and buffered some port
# paths at corners where the hold window has room. A buffer named hold* on a failing
# setup path goes, while the hold slack at its output stays above the margin after
# its own fast delay is taken off.
# Take a buffer out: its loads move to its input net
# The router's own removal merges the two nets' global routes, which it can't find
# on a detailed route (GRT-0703), and deleting cells and nets while the incremental
# route watches crashed the session, so the buffer and its output net are only cut
# loose here and deleted after the global route.
proc bypass_buffer {cell} {
  set name [get_full_name $cell]
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/Y]]
  if {[llength [get_ports -quiet -of_objects $output_net]]} {
    return 0
  }
  set loads [get_pins -of_objects $output_net -filter "direction == input"]
  disconnect_pin $input_net [get_pins $name/A]
  disconnect_pin $output_net [get_pins $name/Y]
  foreach load $loads {
    disconnect_pin $output_net $load
    connect_pin $input_net $load
  }
  lappend ::cut_loose $name [get_full_name $output_net]
  return 1
}
set cut_loose {}

# Take hold buffers off setup paths that have hold to spare
# Hold repair at earlier stages timed new nets without wires and buffered some port
# paths at corners where the hold window has room. On each failing setup path, the
# buffers named hold* go in path order until their slow delays cover the miss, while
# the hold slack at each one's output stays above the margin once the fast delays of
# the buffers taken so far on the path are off. All are chosen first, on one timing.
if {[info exists eco_hold_keep]} {
  set chosen {}
  # A timing query can free the path objects, so each path is read out as names first.
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![[$end pin] is_top_level_port]} {
      lappend endpoints [get_full_name [$end pin]]
    }
  }
  foreach endpoint $endpoints {
    set end [find_timing_paths -to [get_pins $endpoint] -path_delay max]
    set path_pins {}
    foreach pin [[$end path] pins] {
      if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
        lappend path_pins [get_full_name $pin]
      }
    }
    set need [expr {2.0 - [get_property [get_pins $endpoint] slack_max]}]
    set gain 0.0
    set taken 0.0
    foreach pin_name $path_pins {
      if {$gain >= $need} break
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set cell_name [get_full_name $cell]
      if {![string match hold* $cell_name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
      set input [get_pins $cell_name/A]
      set slow [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
      set fast [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
      if {[dict exists $chosen $cell_name]} {
        set gain [expr {$gain + $slow}]
        set taken [expr {$taken + $fast}]
        continue
      }
      if {[get_property $pin slack_min] - $taken - $fast < $eco_hold_keep} continue
      dict set chosen $cell_name $endpoint
      set gain [expr {$gain + $slow}]
      set taken [expr {$taken + $fast}]
    }
  }
  set removed 0
  dict for {name endpoint} $chosen {
    if {[bypass_buffer [get_cells $name]]} {
      incr removed
      puts "Bypassed $name on the setup path to $endpoint"
    }
  }
  puts "Hold buffers taken off setup paths: $removed"
}

# Rebuffer clock sinks still slow on the routed wires
# Where the level names its port edges, their port registers stay on their clock nets.
set port_edge_pins {}
if {[info exists eco_port_edges]} {
  foreach {edge inputs outputs} $eco_port_edges {
    dict set port_edge_pins $edge [port_edge_clock_pins [get_ports $inputs] [get_ports $outputs]]
    puts "Port registers of the $edge edge: [llength [dict get $port_edge_pins $edge]]"
  }
}
if {[info exists eco_clock_sink_slew]} {
  set clock_sink_slew $eco_clock_sink_slew
  set keep {}
  foreach pin [concat {*}[dict values $port_edge_pins]] {
    dict set keep $pin 1
  }
  rebuffer_slow_clock_sinks ${tag}_clock_fix_ $keep
}

# Give the early port registers of each edge a clock buffer
# The port register target holds each edge's port registers within 30 ps of their
# mean. On the top of release 1.0, 17 north port registers on ungated leaves of the
# result drains arrived 20 to 31 ps before the mean of the gated request entries.
# The registers of one clock net that arrive more than the given time (ps) before
# their edge's mean share one buffer at their centre, which delays them by its own
# delay; setup and hold repair below time the change.
if {[info exists eco_port_early]} {
  set early_buffers 0
  dict for {edge pins} $port_edge_pins {
    set times {}
    foreach pin $pins {
      lappend times [get_property [get_pins $pin] arrival_max_rise]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set early_nets {}
    foreach pin $pins time $times {
      if {$mean - $time > $eco_port_early} {
        dict lappend early_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      }
    }
    dict for {net loads} $early_nets {
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign [pin_place [get_pins $load]] px py
        set x [expr {$x + $px / [llength $loads]}]
        set y [expr {$y + $py / [llength $loads]}]
      }
      set buffer "${tag}_port_clock_$early_buffers"
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets $net] \
        -load_pins [get_pins $loads] -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      incr early_buffers
      puts [format "Port registers of the %s edge: %d on %s arrive over %.1f ps before the mean of %.1f ps, now behind a buffer" \
        $edge [llength $loads] $net $eco_port_early $mean]
    }
  }
  puts "Clock buffers for early port registers: $early_buffers"
}
legal_step clock

# Repair slew and capacitance, then hold and setup
# Free scan_en as in the earlier stages, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# A margin on slew and capacitance leaves room for the router's detours on new nets.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
set cap_margin [expr {[info exists eco_cap_margin] ? $eco_cap_margin : 0}]
# A level may leave this out, where a round should change only the nets over the
# limits, which the repeaters below split.
if {![info exists eco_repair_design] || $eco_repair_design} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  upsize_slew_drivers
}
# Split the wires that are still over the slew limit
# repair_design judges an extracted net by its Steiner estimate, and a net that the
# router had taken round on M3 kept its slew (354 ps at SS behind a BUFx24 on the
# top's result buffers). A repeater halfway between the driver and its slow loads
# halves the wire on each side. Clock nets are left to the clock sink rebuffering.
if {[info exists eco_slew_repeater]} {
  set repeaters 0
  set slow_nets {}
  set slow_pins [slew_violators]
  # Where the level asks, the pins on failing setup paths whose edge is slower than
  # the given slew (ps) join them: a long wire under the limit can still cost the
  # path its slack (85 ps of wire at 257 ps of slew on the top's request port 3).
  if {[info exists eco_setup_repeater_slew]} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend endpoints [get_full_name [$end pin]]
    }
    set on_paths 0
    foreach endpoint $endpoints {
      set end [find_timing_paths -to [get_pins -quiet $endpoint] -path_delay max]
      if {$end eq ""} continue
      foreach pin [[$end path] pins] {
        if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] > $eco_setup_repeater_slew} {
          lappend slow_pins [get_full_name $pin]
          incr on_paths
        }
      }
    }
    puts "Slow pins on [llength $endpoints] failing setup paths: $on_paths over $eco_setup_repeater_slew ps"
  }
  # Where the level asks, the loads of each net over the capacitance limit join
  # them, so that the repeater takes half the wire off the driver.
  if {[info exists eco_capacitance_repeaters] && $eco_capacitance_repeaters} {
    foreach pin [capacitance_violators] {
      if {[catch {get_pins $pin} sta_pin] || $sta_pin eq ""} continue
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == input"] {
        lappend slow_pins [get_full_name $load]
      }
      puts "Capacitance: the loads of $pin get a repeater"
    }
  }
  # Where the level asks, the data loads of nets that no repair can resize, those
  # driven by an input port or by a partition or SRAM pin, join them when their slew
  # is within a margin of the limit, since the ECO's route may detour the wires: a
  # partition rebuild read 317.8 ps at SS on the input buffer of fill_data[9] before
  # its ECO and 329.8 ps after, and release 1.0's top 344.6 ps behind a partition
  # output. Nets of standard cells are left to repair_design and its margin: a first
  # run that split every near net also split a register's QN net, which sped its
  # scan link and took shift hold at FF from +23.8 to -5.6 ps.
  if {[info exists eco_slew_repeater_threshold]} {
    set near 0
    set fixed_drivers [get_ports -quiet [all_inputs -no_clocks]]
    foreach cell [get_cells -quiet *] {
      if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        set fixed_drivers [concat $fixed_drivers [get_pins -quiet -of_objects $cell -filter "direction == output"]]
      }
    }
    foreach driver $fixed_drivers {
      if {[sta::object_type $driver] eq "Port"} {
        set net [get_nets -quiet [get_full_name $driver]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} continue
      foreach sta_pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $sta_pin slew_max] <= $eco_slew_repeater_threshold} continue
        if {[llength [get_property $sta_pin clocks]]} continue
        lappend slow_pins [get_full_name $sta_pin]
        incr near
      }
    }
    puts "Loads of ports, partitions and SRAMs over $eco_slew_repeater_threshold ps of slew: $near"
  }
  foreach pin [lsort -unique $slow_pins] {
    if {[catch {get_pins $pin} sta_pin] || $sta_pin eq ""} continue
    if {[get_property $sta_pin direction] ne "input" || [llength [get_property $sta_pin clocks]]} continue
    set net [get_nets -of_objects $sta_pin]
    dict lappend slow_nets [get_full_name $net] $sta_pin
  }
  dict for {name loads} $slow_nets {
    set net [get_nets $name]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} continue
    lassign [pin_place [lindex $drivers 0]] x0 y0
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [pin_place $load] px py
      set x [expr {$x + $px / [llength $loads]}]
      set y [expr {$y + $py / [llength $loads]}]
    }
    set buffer "${tag}_repeater_$repeaters"
    insert_buffer -buffer_cell $eco_slew_repeater -net $net -load_pins $loads \
      -location [clock_step [list $x0 $y0] [list $x $y] 0.5] -buffer_name $buffer -net_name ${buffer}_net
    puts "Slew: $name split halfway to [llength $loads] slow loads"
    incr repeaters
  }
  puts "Repeaters on slow wires: $repeaters"
}
legal_step design
write_timing_reports $reports ${tag}_design "extracted, with changed nets estimated"
if {[info exists eco_hold_cells]} {
  hold_cells_at_pins $eco_hold_margin $eco_hold_setup_guard $eco_hold_cells $eco_hold_passes
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
legal_step hold
if {[info exists eco_repair_tns_percent]} {
  set repair_tns_percent $eco_repair_tns_percent
}
repair_setup_keeping_port_buffers -skip_buffer_removal

# Move clock gates that still miss setup at their enable to the fastest flavour
# Setup repair leaves the gates alone, and the fastest flavour has the shortest
# setup time on the same footprint.
set gate_ends {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[sta::object_type [$end pin]] eq "Pin" && ![[$end pin] is_top_level_port]} {
    lappend gate_ends [get_full_name [$end pin]]
  }
}
foreach pin_name $gate_ends {
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
  replace_cell [get_full_name $cell] ${stem}SL
  puts "Clock gate [get_full_name $cell] from $master to ${stem}SL for setup at [get_full_name $pin]"
}
legal_step setup
write_timing_reports $reports ${tag}_placed "extracted, with new nets unwired"

legalize_changed $block $before
set_case_analysis 0 [get_ports scan_en]

# Route the changed nets, or every net where the level asks
drop_changed_wires $block $before
if {$full_global_route} {
  foreach {name net} $cut_loose {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $net]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/congestion_$tag.rpt -verbose
  # Estimate every net on its new global route
  # The wires and cells dropped above leave the estimator with nets marked invalid,
  # and the threshold voltage swaps after the route then stopped on them (EST-0104,
  # inconsistent parasitics state). The extraction after the route replaces these
  # estimates.
  estimate_parasitics -global_routing
  if {[info exists eco_changed_net_parasitics]} {
    est::set_parasitics_src $eco_changed_net_parasitics
  }
} else {
  set incremental_options {}
  if {[info exists route_repair_congestion_iterations]} {
    set incremental_options [list -congestion_iterations $route_repair_congestion_iterations -allow_congestion]
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt {*}$incremental_options
  foreach {name net} $cut_loose {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $net]
  }
}
# Route every net again on its global route, where the level asks
# After an incremental global route, the global routes of unchanged nets stay as they
# were, so the detailed route follows the same paths. On the top, the detailed route of the changed nets
# alone had 60,877 violations after its first pass and 33,167 after its second,
# against 45,649 and 10,408 when every net was routed.
# Clock nets may keep their wires, so that register clock arrivals stay as the
# repaired route had them, apart from the clock nets that this stage changed.
if {[info exists eco_route_all_nets] && $eco_route_all_nets} {
  set keep_clocks [expr {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires}]
  set dropped 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$keep_clocks && [$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "Dropped the wires of $dropped routed nets, whose global routes stay;\
    $kept clock nets keep theirs"
}
puts "Nets to route after the ECO: [count_unrouted $block]"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_options {}
if {[info exists eco_route_end_iteration]} {
  set route_options [list -droute_end_iter $eco_route_end_iteration]
}
route_changed_nets $block $reports $tag $out/logs/maze_$tag.log {*}$route_options
check_antennas -report_file $reports/$tag.antenna.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect
check_supply_pins

# Save before extraction, which drops the router's patches
write_db $out/$tag.odb

# Time on extracted wires, and recover setup and slew by threshold voltage alone
extract_all_corners $out/$tag.spef
source $::env(FLOW_DIR)/eco_swaps.tcl
