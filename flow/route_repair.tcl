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

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair slew and hold on the extracted wires
# Free scan_en as in the earlier stages, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0

# Upsize the drivers of what repair_design leaves over the slew limit
# On extracted wires repair_design judges a long net by its estimate and can leave
# it over the limit, so its driver takes the strongest cell of its kind.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $driver] != 1} continue
  set master [get_property $driver ref_name]
  if {![regexp {^(\w+?)x[0-9p]+f?(_ASAP7_75t_\w+)$} $master -> base flavour]} continue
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
  if {$strongest ne $master} {
    replace_cell [get_full_name $driver] $strongest
    puts "Slew at $pin: [get_full_name $driver] from $master to $strongest"
  }
}

# Buffer every input port that still drives logic directly
# buffer_ports skipped inputs under case analysis at placement, such as scan_en.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [get_clocks -quiet [$bterm getName]] ne ""} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name "input_[string map {[ _ ] _} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [expr {[$box xMin] - 3000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered input [$bterm getName]"
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# Drop the wires of every net on a new or moved cell
# The router then routes those nets again from fresh guides and leaves the rest.
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $dirty] nets on new or moved cells"
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

# Route the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_repair.drc.rpt -output_maze $out/logs/maze_repair.log -verbose 1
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
write_timing_reports $reports route_repair extracted
puts [format "Repair on extracted wires took %d s" [expr {[clock seconds] - $start}]]
