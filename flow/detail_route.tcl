# Detailed route
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_corners $out/global_route.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Route on the level's own layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# Bound the router's passes where the level asks for it
# At the top each pass takes 8 to 16 minutes, and the violations left go to the run record.
set route_options {}
if {[info exists route_passes]} {
  lappend route_options -droute_end_iter $route_passes
}
detailed_route -output_drc $reports/route.drc.rpt -output_maze $out/logs/maze.log -drc_report_iter_step 10 -verbose 1 \
  {*}$route_options

# Count what the router left
set violations 0
if {[file exists $reports/route.drc.rpt]} {
  set channel [open $reports/route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Detailed route: $violations violations left"
check_antennas -report_file $reports/route.antenna.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Save before extraction, which drops the router's patches
write_db $out/route.odb

# Time on extracted wires
extract_all_corners $out/route.spef
write_timing_reports $reports route extracted
puts [format "Detailed route took %d s" [expr {[clock seconds] - $start}]]
