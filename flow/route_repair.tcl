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
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin 0 -repair_tns 100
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
