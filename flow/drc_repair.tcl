# Repair of the router's last violations on the routed database
# The ECO's detailed route can end with a few markers where its passes stop converging.
# Each attempt drops the wires of every signal net that a marker names or that reaches a
# cell within reach of a marker, and routes those nets again on their global routes, with
# the rest of the level's wires kept. The reach widens with each attempt, from the named
# nets alone, so that the router has room to find other tracks. A level whose ECO left no marker passes through.
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)
source $::env(FLOW_DIR)/repair_procs.tcl

set out $::env(LEVEL_DIR)
set reports $out/reports
set source_stage [expr {[info exists ::env(REPAIR_SOURCE)] ? $::env(REPAIR_SOURCE) : "eco"}]
set tag drc_repair
set start [clock seconds]
load_corners $out/$source_stage.odb
set block [ord::get_db_block]

# The markers that the source stage's route left
set report $reports/$source_stage.drc.rpt
set markers [read_markers $report]
puts "Markers left by the $source_stage route: [llength $markers]"
# The first attempt reroutes the nets that the markers name and those of the cells under
# them. On the top of 260b00b,
# 503 nets within 2 um of its 10 markers still had 86 markers after 13 passes.
set reaches {0.0 2.0 5.0}
set attempt 0
while {[llength $markers] && $attempt < [llength $reaches]} {
  set dropped [drop_marker_wires $block $markers [lindex $reaches $attempt]]
  puts [format "Attempt %d: wires dropped on %d nets within %.1f um of %d markers" \
    [expr {$attempt + 1}] $dropped [lindex $reaches $attempt] [llength $markers]]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set route_options {}
  if {[info exists eco_route_end_iteration]} {
    set route_options [list -droute_end_iter $eco_route_end_iteration]
  }
  file delete -force $reports/$tag.drc.rpt
  route_changed_nets $block $reports $tag $out/logs/maze_$tag.log {*}$route_options
  set markers [read_markers $reports/$tag.drc.rpt]
  incr attempt
}
if {[llength $markers]} {
  puts "Warning: [llength $markers] router markers left after $attempt attempts ($reports/$tag.drc.rpt)"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
global_connect
check_supply_pins

# Save before extraction, which drops the router's patches, then time the result
write_db $out/$tag.odb
extract_all_corners $out/$tag.spef
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $::session_corners {
  read_spef -corner $corner $out/$tag.spef
}
write_timing_reports $reports $tag extracted
puts [format "Repair of the router's markers took %d s" [expr {[clock seconds] - $start}]]
