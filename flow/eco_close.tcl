# Closing ECO on the routed database
# The last edits on the ECO's routed database and SPEF (or, in the second round, on
# the first round's), each routed on its own nets only, with every other wire kept:
# - hold buffers come off failing setup paths where the fast corner keeps hold to
#   spare, and go back where a load they served then falls under the hold floor;
# - delay cells left on those paths take a buffer's drive or a shorter delay where
#   hold allows, and long wires left on them get a repeater halfway;
# - slow partition outputs get a repeater near their pin;
# - drivers of pins over the slew limit step up in size while hold allows, and pins
#   still over it get a repeater halfway from their driver;
# - pins under the hold floor get delay cells;
# - the changed cells are legalized with every other cell locked;
# - the changed nets get a new global route, and they and the nets at the ECO
#   route's markers lose their wires and are routed again; where markers are left,
#   the nets round them follow, at the reaches that the level gives.
# The level's settings name the targets (close_* in the settings file).
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/repair_procs.tcl

set out $::env(LEVEL_DIR)
set reports $out/reports
set source_stage [expr {[info exists ::env(CLOSE_SOURCE)] ? $::env(CLOSE_SOURCE) : "eco"}]
# A second round runs on the first round's result under a tag of its own
set tag [expr {[info exists ::env(CLOSE_TAG)] ? $::env(CLOSE_TAG) : "eco_close"}]
set start [clock seconds]
foreach file [list $out/$source_stage.odb $out/$source_stage.spef $reports/$source_stage.drc.rpt] {
  if {![file readable $file]} {
    error "the closing ECO needs $file"
  }
}
load_corners $out/$source_stage.odb
set block [ord::get_db_block]
foreach corner $::session_corners {
  read_spef -corner $corner $out/$source_stage.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
check_constrained
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
write_timing_reports $reports ${tag}_before extracted
# Changed nets are timed on their Steiner estimates, every other net on its extraction
if {[info exists eco_changed_net_parasitics]} {
  est::set_parasitics_src $eco_changed_net_parasitics
}
set before [cell_snapshot $block]
set markers [read_markers $reports/$source_stage.drc.rpt]
puts "Markers left by the $source_stage route: [llength $markers]"

# Take hold buffers off failing setup paths
# On each path under the setup target, from its start on, a buffer named hold*,
# eco_hold* or eco_close*_hold* (the delay cells of the flow's hold repairs) goes
# while the hold slack at its output, less the fast delays of the buffers already
# taken on the path and its own, stays at or above the keep margin.
# Buffers go until their slow delays cover the path's miss. The paths are read out
# as names first, since reading pin slacks while path objects are held crashed the
# timer. Each taken buffer is cut loose here, before the incremental global route
# starts, so that the router does not route its merged net again: the merged net
# takes the global routes of both of the buffer's nets, which meet at the buffer's
# place, and the buffer is deleted after the global route. In a first run that
# routed the merged nets again globally, the router sent them round the congested
# request entries of port 0 (43 fF on a BUFx2, -229.5 ps at SS once routed).
set cut_loose {}
set former_loads {}
proc cut_loose_buffer {name} {
  global cut_loose former_loads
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
  dict set cut_loose $name [list [[sta::sta_to_db_net $input_net] getName] [[sta::sta_to_db_net $output_net] getName] \
    [get_full_name $input_net] [get_full_name $output_net]]
  dict set former_loads $name [lmap load $loads {get_full_name $load}]
  return 1
}
# Put a cut-loose buffer back between its nets
proc restore_buffer {name} {
  global cut_loose former_loads
  lassign [dict get $cut_loose $name] - - input_name output_name
  set input_net [get_nets $input_name]
  set output_net [get_nets $output_name]
  foreach load [dict get $former_loads $name] {
    disconnect_pin $input_net [get_pins $load]
    connect_pin $output_net [get_pins $load]
  }
  connect_pin $input_net [get_pins $name/A]
  connect_pin $output_net [get_pins $name/Y]
  dict unset cut_loose $name
  dict unset former_loads $name
}

set paths {}
foreach end [find_timing_paths -path_delay max -slack_max $close_setup_target -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[[$end pin] is_top_level_port]} continue
  set names {}
  foreach pin [[$end path] pins] {
    if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
      lappend names [get_full_name $pin]
    }
  }
  lappend paths [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $names
}
puts "Setup paths under $close_setup_target ps: [expr {[llength $paths] / 3}]"
set chosen {}
foreach {endpoint slack names} $paths {
  set need [expr {$close_setup_target - $slack}]
  set gain 0.0
  set taken 0.0
  foreach pin_name [lreverse $names] {
    if {$gain >= $need} break
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set cell_name [get_full_name $cell]
    if {![regexp {^(eco_close[0-9]*_|eco_)?hold} $cell_name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
    set input [get_pins $cell_name/A]
    set slow [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set fast [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[dict exists $chosen $cell_name]} {
      set gain [expr {$gain + $slow}]
      set taken [expr {$taken + $fast}]
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold - $taken - $fast < $close_hold_keep} continue
    dict set chosen $cell_name $endpoint
    set gain [expr {$gain + $slow}]
    set taken [expr {$taken + $fast}]
  }
}
dict for {name endpoint} $chosen {
  if {[cut_loose_buffer $name]} {
    puts "Hold buffer $name off the setup path to $endpoint"
  }
}
puts "Hold buffers taken off setup paths: [dict size $cut_loose]"
# Put back each buffer whose former loads then miss the hold floor
for {set pass 0} {$pass < 4 && [dict size $cut_loose]} {incr pass} {
  set back {}
  dict for {name loads} $former_loads {
    foreach load $loads {
      if {[get_property [get_pins $load] slack_min] < $close_hold_floor} {
        lappend back $name
        break
      }
    }
  }
  puts "Hold check, pass $pass: [llength $back] buffers back for hold"
  if {![llength $back]} break
  foreach name $back {
    restore_buffer $name
    puts "Hold buffer $name back for hold"
  }
}
write_timing_reports $reports ${tag}_trim "extracted, with changed nets estimated"

global_route -start_incremental

# Read the pins of every path still under the setup target, endpoint first
# The names are read out first, since reading pin slacks while path objects are held
# crashed the timer.
proc setup_path_pins {target} {
  set paths {}
  foreach end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[[$end pin] is_top_level_port]} continue
    set names {}
    foreach pin [[$end path] pins] {
      if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
        lappend names [get_full_name $pin]
      }
    }
    lappend paths [get_full_name [$end pin]] $names
  }
  return $paths
}

# Give the delay cells left on failing setup paths a buffer's drive or a shorter delay
# A delay cell drives its wire slowly: the ECO's last HB1 on a request input of port 0
# drove 9.8 fF to its register at 184 ps of slew, 98 ps at SS, where the fast corner
# still kept 37 ps of hold. On each path still under the setup target, from its start
# on, each delay cell of the flow's hold repairs tries the buffer of the
# level's list for its class, of its flavour, then the delay cells of the smaller
# classes, fastest first, and keeps the first that leaves the hold slack at its output
# at the keep margin and makes the endpoint's setup slack grow. The smaller classes
# are narrower, so they stay in place. Where two HB4 cells stood on one request input,
# the buffer took too much hold at FF, and the path stayed at -1.0 ps at legal places
# in the build of this stage without them.
set upsized_cells {}
set swapped 0
foreach {endpoint names} [setup_path_pins $close_setup_target] {
  foreach pin_name [lreverse $names] {
    if {[get_property [get_pins $endpoint] slack_max] >= $close_setup_target} break
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set cell_name [get_full_name $cell]
    set original [get_property $cell ref_name]
    if {![regexp {^(eco_close[0-9]*_|eco_)?hold} $cell_name] || ![regexp {^HB([0-9])xp67(_ASAP7_75t_\w+)$} $original -> class flavour]} continue
    set candidates {}
    if {[dict exists $close_delay_buffers $class]} {
      lappend candidates [dict get $close_delay_buffers $class]$flavour
    }
    for {set smaller 1} {$smaller < $class} {incr smaller} {
      lappend candidates HB${smaller}xp67$flavour
    }
    set setup [get_property [get_pins $endpoint] slack_max]
    foreach candidate $candidates {
      if {[get_lib_cells -quiet */$candidate] eq ""} continue
      replace_cell $cell_name $candidate
      if {[get_property $pin slack_min] < $close_hold_keep || [get_property [get_pins $endpoint] slack_max] <= $setup} {
        replace_cell $cell_name $original
        continue
      }
      dict set upsized_cells [[sta::sta_to_db_inst $cell] getName] $original
      puts [format "Setup at %s: %s from %s to %s" $endpoint $cell_name $original $candidate]
      incr swapped
      break
    }
  }
}
puts "Delay cells given a buffer's drive or a shorter delay: $swapped"
write_timing_reports $reports ${tag}_swap "extracted, with changed nets estimated"

# Split the long wires left on failing setup paths
# After the swaps on the top of 260b00b, the worst path at legal places ran from
# scan_in[5] through a wire buffer whose 31.6 fF wire took 66.7 ps at SS and reached
# the next buffer at 200 ps of slew (-3.8 ps). On each path still under the setup
# target, a wire of at least the level's delay from a buffer or gate to its load gets
# a repeater halfway, while the load keeps the repeater's hold margin over the floor;
# the repeater stays only where the endpoint's setup slack grows. The place is the
# load pin's own, since a partition's pin lies on its edge.
proc pin_point {pin} {
  if {[sta::object_type $pin] eq "Pin"} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      return [pin_place $pin]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [pin_place $pin]
}
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set split_wires 0
foreach {endpoint names} [setup_path_pins $close_setup_target] {
  set previous ""
  foreach pin_name [lreverse $names] {
    set pin [get_pins $pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set previous $pin
      continue
    }
    if {$previous eq ""} continue
    set driver $previous
    set previous ""
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq "" || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]} continue
    if {[get_property [get_pins $endpoint] slack_max] >= $close_setup_target} break
    set wire [expr {[pin_arrival $pin] - [pin_arrival $driver]}]
    if {$wire < $close_split_wire} continue
    if {[get_property $pin slack_min] < $close_hold_floor + $close_repeater_hold} continue
    set net [get_nets -of_objects $pin]
    set setup [get_property [get_pins $endpoint] slack_max]
    set buffer "${tag}_setup_repeater_$split_wires"
    insert_buffer -buffer_cell $eco_slew_repeater -net $net -load_pins [list $pin] \
      -location [clock_step [pin_point $driver] [pin_point $pin] 0.5] -buffer_name $buffer -net_name ${buffer}_net
    # insert_buffer may number the names that it is given, so the repeater is found
    # as the load's new driver
    set repeater_net [get_nets -of_objects $pin]
    set repeater [get_cells -of_objects [get_pins -of_objects $repeater_net -filter "direction == output"]]
    if {[get_full_name $repeater_net] eq [get_full_name $net] || [llength $repeater] != 1} {
      error "the repeater at $pin_name was not inserted"
    }
    set now [get_property [get_pins $endpoint] slack_max]
    if {$now <= $setup || [get_property $pin slack_min] < $close_hold_floor} {
      disconnect_pin $repeater_net $pin
      connect_pin $net $pin
      odb::dbInst_destroy [sta::sta_to_db_inst $repeater]
      odb::dbNet_destroy [sta::sta_to_db_net $repeater_net]
      puts [format "Setup at %s: no repeater on %s (%.1f ps)" $endpoint [get_full_name $net] $wire]
      continue
    }
    puts [format "Setup at %s: wire of %.1f ps to %s split, %.1f to %.1f ps" $endpoint $wire $pin_name $setup $now]
    incr split_wires
  }
}
puts "Long wires split on setup paths: $split_wires"

# Buffer the slow top nets of the partitions' outputs
# A partition's outputs leave through small buffers, and its view times them on the
# load that the top gives them. In flat timing of the build of 5349f68, the worst
# register path ran from u_slice3's result register through its BUFx2 output, which
# drove 38.9 fF at 259 ps of slew, into a top wire buffer that then took 204 ps
# (-31.2 ps at SS), while the top's sign-off read the same path through the view with
# slack to spare. Each partition output whose pin reaches the level's slew, on paths
# under the level's setup slack, gets a repeater a short way from the pin ahead of all
# its loads, while every load keeps the repeater's hold margin over the floor; the
# repeater stays only where the pin's setup slack grows.
set partition_repeaters 0
if {[info exists close_partition_slew]} {
  set outputs {}
  foreach inst [get_cells -quiet -filter "ref_name == ils_slice"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin slew_max] < $close_partition_slew} continue
      if {[get_property $pin slack_max] >= $close_partition_setup} continue
      lappend outputs [get_full_name $pin]
    }
  }
  puts "Partition outputs at $close_partition_slew ps of slew or more, under $close_partition_setup ps of setup: [llength $outputs]"
  foreach name $outputs {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
    set hold_ok 1
    set x 0.0
    set y 0.0
    foreach load $loads {
      if {[get_property $load slack_min] < $close_hold_floor + $close_repeater_hold} {
        set hold_ok 0
      }
      lassign [pin_point $load] px py
      set x [expr {$x + $px / [llength $loads]}]
      set y [expr {$y + $py / [llength $loads]}]
    }
    if {!$hold_ok} {
      puts "Partition output $name: no repeater, a load has too little hold slack"
      continue
    }
    set from [pin_point $pin]
    set distance [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}]
    if {$distance <= 0.0} continue
    set setup [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    set buffer "${tag}_partition_repeater_$partition_repeaters"
    insert_buffer -buffer_cell $eco_slew_repeater -net $net -load_pins $loads \
      -location [clock_step $from [list $x $y] [expr {min(0.5, $close_partition_step / $distance)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    set repeater_net [get_nets -of_objects [lindex $loads 0]]
    set repeater [get_cells -of_objects [get_pins -of_objects $repeater_net -filter "direction == output"]]
    if {[get_full_name $repeater_net] eq [get_full_name $net] || [llength $repeater] != 1} {
      error "the repeater at $name was not inserted"
    }
    set now [get_property $pin slack_max]
    set held 1
    foreach load $loads {
      if {[get_property $load slack_min] < $close_hold_floor} {
        set held 0
      }
    }
    if {$now <= $setup || !$held} {
      foreach load $loads {
        disconnect_pin $repeater_net $load
        connect_pin $net $load
      }
      odb::dbInst_destroy [sta::sta_to_db_inst $repeater]
      odb::dbNet_destroy [sta::sta_to_db_net $repeater_net]
      puts [format "Partition output %s: repeater taken back (setup %.1f to %.1f ps)" $name $setup $now]
      continue
    }
    puts [format "Partition output %s: repeater ahead of %d loads, %.1f ps of slew at the pin, setup %.1f to %.1f ps" \
      $name [llength $loads] $slew $setup $now]
    incr partition_repeaters
  }
}
puts "Repeaters on partition outputs: $partition_repeaters"

# Repair what is over the slew limit
# The driver of each pin over the limit steps up through the sizes of its kind and
# flavour, and keeps the first that brings every pin of its net to the slew target,
# as long as the hold slack at its output stays at the hold floor; a driver that
# would break hold keeps its last size that did not. Registers keep their size, since
# a larger scan flop moves on the legalized rows. A pin still over the limit then gets
# a repeater halfway from its driver, with the other slow loads of its net, unless its
# hold slack has less than the repeater's margin. The ECO's first upsizing to the
# strongest cell of each kind sped an SRAM's write data and missed its hold by 19.6 ps
# at FF.
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc larger_sizes {master} {
  if {![regexp {^(\w+?)x([0-9p]+)(f?)(_ASAP7_75t_\w+)$} $master -> base drive suffix flavour]} {
    return {}
  }
  set own [string map {p .} $drive]
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9p\]+)f?$flavour\$" $name -> other]} continue
    set other [string map {p .} $other]
    if {$other > $own} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap pair [lsort -real -index 0 $sizes] {lindex $pair 1}]
}
set upsized 0
foreach pin [slew_violators] {
  if {[catch {get_pins $pin} sta_pin] || $sta_pin eq ""} continue
  set net [get_nets -of_objects $sta_pin]
  set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver_pins] != 1} continue
  set driver [get_cells -of_objects $driver_pins]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $driver ref_name]]} continue
  set original [get_property $driver ref_name]
  if {[net_worst_slew $net] <= $close_slew_target} continue
  set kept $original
  foreach size [larger_sizes $original] {
    replace_cell [get_full_name $driver] $size
    if {[get_property $driver_pins slack_min] < $close_hold_floor} {
      replace_cell [get_full_name $driver] $kept
      break
    }
    set kept $size
    if {[net_worst_slew $net] <= $close_slew_target} break
  }
  if {$kept ne $original} {
    puts "Slew at $pin: [get_full_name $driver] from $original to $kept"
    dict set upsized_cells [[sta::sta_to_db_inst $driver] getName] $original
    incr upsized
  }
}
puts "Drivers upsized for slew: $upsized"
set slow_nets {}
foreach pin [slew_violators] {
  if {[catch {get_pins $pin} sta_pin] || $sta_pin eq ""} continue
  if {[get_property $sta_pin direction] ne "input" || [llength [get_property $sta_pin clocks]]} continue
  if {[get_property $sta_pin slack_min] < $close_hold_floor + $close_repeater_hold} {
    puts "Slew at $pin: no repeater, hold slack [format %.1f [get_property $sta_pin slack_min]] ps"
    continue
  }
  dict lappend slow_nets [get_full_name [get_nets -of_objects $sta_pin]] $sta_pin
}
set repeaters 0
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

# Legalize the changed cells and time them at their places
# An upsized or swapped cell that legalization moves further than the level allows
# goes back to its size and place: in the first run, larger cells moved up to 22 um.
set unlegal [cell_snapshot $block]
legalize_changed $block $before
set returned 0
dict for {name original} $upsized_cells {
  set inst [$block findInst $name]
  lassign [lindex [dict get $unlegal $name] 1] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$moved <= $close_upsize_move} continue
  $inst swapMaster [[ord::get_db] findMaster $original]
  $inst setLocation $x0 $y0
  $inst setOrient [lindex [dict get $unlegal $name] 2]
  puts [format "Size: %s back to %s, legalization moved it %.1f um" $name $original $moved]
  incr returned
}
if {$returned} {
  legalize_changed $block $before
}
mark_moved_nets $block $unlegal
set_case_analysis 0 [get_ports scan_en]
write_timing_reports $reports ${tag}_placed "extracted, with changed nets estimated at legal places"
# Delay cells at the pins still under the hold floor, legalized in the same way
if {[info exists eco_hold_cells]} {
  set unlegal [cell_snapshot $block]
  if {[hold_cells_at_pins $close_hold_floor $eco_hold_setup_guard $eco_hold_cells $eco_hold_passes]} {
    set placed [cell_snapshot $block]
    legalize_changed $block $unlegal
    mark_moved_nets $block $placed
    write_timing_reports $reports ${tag}_hold "extracted, with changed nets estimated at legal places"
  }
}

# Route the changed nets globally, then drop their wires and those at the markers
drop_changed_wires $block $before
set incremental_options {}
if {[info exists route_repair_congestion_iterations]} {
  set incremental_options [list -congestion_iterations $route_repair_congestion_iterations -allow_congestion]
}
global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt {*}$incremental_options
dict for {name nets} $cut_loose {
  lassign $nets input_name output_name
  set input_net [$block findNet $input_name]
  if {$input_net eq "NULL" || [$block findNet $output_name] eq "NULL"} {
    error "cut-loose buffer $name: nets $input_name and $output_name not found"
  }
  set output_net [$block findNet $output_name]
  foreach guide [$output_net getGuides] {
    odb::dbGuide_create $input_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  odb::dbInst_destroy [sta::sta_to_db_inst [get_cells $name]]
  odb::dbNet_destroy $output_net
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_options {}
if {[info exists eco_route_end_iteration]} {
  set route_options [list -droute_end_iter $eco_route_end_iteration]
}
set reaches [concat 0.0 $close_marker_reaches]
set attempt 0
while {1} {
  if {[llength $markers]} {
    set reach [lindex $reaches $attempt]
    set dropped [drop_marker_wires $block $markers $reach]
    puts [format "Attempt %d: wires dropped on %d nets within %.1f um of %d markers" \
      [expr {$attempt + 1}] $dropped $reach [llength $markers]]
  }
  file delete -force $reports/$tag.drc.rpt
  route_changed_nets $block $reports $tag $out/logs/maze_$tag.log {*}$route_options
  set markers [read_markers $reports/$tag.drc.rpt]
  incr attempt
  if {![llength $markers] || $attempt >= [llength $reaches]} break
}
if {[llength $markers]} {
  puts "Warning: [llength $markers] router markers left after $attempt routes ($reports/$tag.drc.rpt)"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect
check_supply_pins

# Save before extraction, which drops the router's patches, then time the result
write_db $out/$tag.odb
extract_all_corners $out/$tag.spef
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $::session_corners {
  read_spef -corner $corner $out/$tag.spef
}
write_timing_reports $reports $tag extracted
puts [format "Closing ECO took %d s" [expr {[clock seconds] - $start}]]
