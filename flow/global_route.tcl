# Global route
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_corners $out/cts.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
check_constrained
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Route on the level's own layers, the clock on the upper ones
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Take the tree's non-default rules off its nets
# With them, the incremental route after repair stopped on a clock net (GRT-0183, heap
# underflow).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
# Route with a bounded number of overflow iterations where the level allows it
# Each overflow iteration at the top takes minutes; the detailed router clears a residue of a
# few hundred gcells, and the count left is reported for the run record.
set congestion_options {-congestion_iterations 50}
if {[info exists route_congestion_iterations]} {
  set congestion_options [list -congestion_iterations $route_congestion_iterations -allow_congestion]
}
global_route {*}$congestion_options -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports $reports global_route_before_repair global-route

# Repair on the routed wires, then route again what moved
# Free scan_en as in the tree stage, so that the shift paths keep their hold repair.
# A level may leave this repair to the stage after detailed routing, where each
# incremental route at the top took over half an hour with its residual overflow.
if {![info exists global_route_repair] || $global_route_repair} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
  # Let hold repair take the level's delay cells
  # Repair prunes delay cells from its buffer list unless pruning is off.
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
    set_opt_config -disable_buffer_pruning true
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  if {[info exists hold_cells]} {
    set_opt_config -disable_buffer_pruning false
    set_dont_use $hold_cells
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
  puts [format "Worst hold with scan_en free: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  set_case_analysis 0 [get_ports scan_en]
}

# Check antennas on the guides
# The kit's technology LEF carries no antenna rules and the library no diode, so this
# only confirms that nothing is reported.
check_antennas -report_file $reports/global_route.antenna.rpt

# Check and save
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -global_routing
check_constrained
write_timing_reports $reports global_route global-route
puts [format "Global route took %d s" [expr {[clock seconds] - $start}]]

write_db $out/global_route.odb
write_guides $out/route.guide
