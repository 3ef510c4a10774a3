# Repair on extracted wires
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_corners $out/route.odb
set block [ord::get_db_block]

# Read the routed stage's parasitics ahead of the SDC
# Extracting here would drop the router's patches, which the next route then reads as opens.
# The port budgets count from the mean register clock arrival when the SDC is read, so
# the wires must be in place by then, as in sign-off.
foreach corner $::session_corners {
  read_spef -corner $corner $out/route.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

write_timing_reports $reports route_repair_before extracted

# Note every cell's master, place and pin nets
set before {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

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
# single-load net gets a chain of buffers.
if {[info exists clock_sink_slew]} {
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
        set buffer "clock_fix_$added"
        insert_buffer -buffer_cell $clock_master -net [get_nets -of_objects $load] -load_pins $load \
          -location $place -buffer_name $buffer -net_name ${buffer}_net
        set load [get_pins $buffer/A]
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
    foreach group $groups {
      set pins {}
      set x 0.0
      set y 0.0
      foreach {pin px py} $group {
        lappend pins $pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set place [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
      set buffer "clock_fix_$added"
      insert_buffer -buffer_cell $clock_master -net $net -load_pins $pins -location $place \
        -buffer_name $buffer -net_name ${buffer}_net
      incr added
    }
    puts "Clock net $name: [llength $loads] sinks in [llength $groups] groups"
  }
  puts "Clock buffers added: $added"
}

# Repair slew and hold on the extracted wires
# Free scan_en as in the earlier stages, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0

# Buffer every input port that still drives logic directly or over the slew limit
# buffer_ports skipped inputs under case analysis at placement, such as scan_en.
# Placement ignores the pins, so a port buffer can stand far from its pin, and the
# port's own driver then runs the whole wire. A new buffer at the pin takes it over.
set slew_pins [slew_violators]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [get_clocks -quiet [$bterm getName]] ne ""} continue
  set loads [$net getITerms]
  set slow 0
  foreach iterm $loads {
    if {[lsearch -exact $slew_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] >= 0} {
      set slow 1
    }
  }
  if {!$slow && [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name "input_[string map {[ _ ] _} [$bterm getName]]"
  set master $buffer_master
  if {$slow} {
    set master [[ord::get_db] findMaster [strongest_cell $port_buffer]]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [expr {[$box xMin] - 3000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered input [$bterm getName] with [$master getName]"
}

# Upsize the drivers of what is still over the slew limit
# On extracted wires repair_design judges a long net by its estimate and can leave
# it over the limit, so its driver takes the strongest cell of its kind.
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

# Repair hold, then setup
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent

# Keep the input port buffers at their size through setup repair
# Setup repair upsized the partition's port buffers, and the larger load slowed the
# port's own wire by more than the buffer gained (lane0_valid took 37 ps on its wire
# into a BUFx3 and 66 ps into a BUFx6f), so each resized port buffer goes back.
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
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent
foreach {name master} $kept {
  set cell [get_cells -quiet $name]
  if {$cell ne "" && [get_property $cell ref_name] ne $master} {
    replace_cell $name $master
    puts "Port buffer $name back to $master"
  }
}

# Legalize only new and resized cells
# Every other cell is locked, so that legalization leaves the routed cells and
# their wires where they are.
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_case_analysis 0 [get_ports scan_en]

# Drop the wires of every net whose pins changed or moved
# A cell that is new, removed, resized, moved or reconnected marks the nets on its
# pins before and after the repair. The router keeps every other net's wires.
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
# Bound the incremental route's congestion passes where the routed design still has overflow
# Each pass reroutes every changed net by maze search, and the top's leftover overflow kept
# 50 passes going for over half an hour.
set incremental_options {}
if {[info exists route_repair_congestion_iterations]} {
  set incremental_options [list -congestion_iterations $route_repair_congestion_iterations -allow_congestion]
}
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt {*}$incremental_options

# Count the nets left for the router
# The incremental global route also drops the wires of nets that it reroutes.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "Nets to route after the repair: $unrouted"

# Route the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Nets on untouched neighbours can lose their pin access when a new cell lands
# next to them, and the router then stops with DRT-1231. Drop those nets' wires
# too and route again.
set attempts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/route_repair.drc.rpt -output_maze $out/logs/maze_repair.log -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $pins eq "" || [incr attempts] > 3} {
    error "detailed route after repair failed: $message"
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
if {[file exists $reports/route_repair.drc.rpt]} {
  set channel [open $reports/route_repair.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Detailed route after repair: $violations violations left"
check_antennas -report_file $reports/route_repair.antenna.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect
check_supply_pins

# Save before extraction, which drops the router's patches
write_db $out/route_repair.odb

# Time on extracted wires
extract_all_corners $out/route_repair.spef
check_constrained
write_timing_reports $reports route_repair_routed extracted

# Recover setup on the extracted wires by threshold voltage alone
# The repair above counts no wire on the nets that it adds, so the reroute can cost
# setup. The kit's flavours of a cell share every pin and metal shape, so a
# swap leaves the wires as they are. The swaps go into the saved database, which
# still holds the router's patches.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent -sequence vt_swap -skip_last_gasp

# Move the drivers of pins still over the slew limit to the fastest flavour
# The reroute lengthens some nets past what the repair saw, and a flavour swap keeps
# the wires.
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $driver] != 1} continue
  set master [get_property $driver ref_name]
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
  if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
  replace_cell [get_full_name $driver] ${stem}SL
  puts "Slew at $pin: [get_full_name $driver] from $master to ${stem}SL"
}
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    dict set swaps [$inst getName] $master
  }
}
puts "Threshold voltage swaps: [dict size $swaps]"
if {[dict size $swaps]} {
  set saved [odb::dbDatabase_create]
  odb::read_db $saved $out/route_repair.odb
  set saved_block [[$saved getChip] getBlock]
  dict for {name master} $swaps {
    [$saved_block findInst $name] swapMaster [$saved findMaster $master]
  }
  odb::write_db $saved $out/route_repair.odb
}
write_timing_reports $reports route_repair extracted
puts [format "Repair on extracted wires took %d s" [expr {[clock seconds] - $start}]]
