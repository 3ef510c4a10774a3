# Repair on extracted wires
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/repair_procs.tcl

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
set before [cell_snapshot $block]

# Rebuffer the clock nets whose sinks see a slow edge
if {[info exists clock_sink_slew]} {
  rebuffer_slow_clock_sinks clock_fix_
}

# Repair slew and hold on the extracted wires
# Free scan_en as in the earlier stages, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Route the whole level again where the routed design leaves no room for patches
# At the top, the incremental detailed route stopped at about 14,500 shorts in the
# spine after seven passes and made no progress over the next 57.
set full_route [expr {[info exists route_repair_full_route] && $route_repair_full_route}]
if {!$full_route} {
  global_route -start_incremental
}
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

upsize_slew_drivers

# Repair hold, then setup
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent

repair_setup_keeping_port_buffers

legalize_changed $block $before
set_case_analysis 0 [get_ports scan_en]

drop_changed_wires $block $before
if {$full_route} {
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
    -congestion_report_file $reports/congestion_route_repair.rpt -verbose
} else {
  # Bound the incremental route's congestion passes where the routed design still has overflow
  # Each pass reroutes every changed net by maze search, and the top's leftover overflow kept
  # 50 passes going for over half an hour.
  set incremental_options {}
  if {[info exists route_repair_congestion_iterations]} {
    set incremental_options [list -congestion_iterations $route_repair_congestion_iterations -allow_congestion]
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt {*}$incremental_options
}

puts "Nets to route after the repair: [count_unrouted $block]"

# Route the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
route_changed_nets $block $reports route_repair $out/logs/maze_repair.log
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
# The reroute lengthens some nets past what the repair saw.
slew_flavour_swaps
save_flavour_swaps $block $masters $out/route_repair.odb
write_timing_reports $reports route_repair extracted
puts [format "Repair on extracted wires took %d s" [expr {[clock seconds] - $start}]]
