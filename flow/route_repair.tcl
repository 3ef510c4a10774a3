# Repair on extracted wires
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_corners $out/route.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]

# Read the routed stage's parasitics
# Extracting here would drop the router's patches, which the next route then reads as opens.
foreach corner $::session_corners {
  read_spef -corner $corner $out/route.spef
}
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
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent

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
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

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
