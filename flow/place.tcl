# Placement
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_checkpoint $out/pdn.odb
read_checked_sdc $func_sdc
check_constrained

# Keep repair off the cells that synthesis left out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Give every constant load its own tie cell, and every port a buffer
# The port buffers go in ahead of global placement, which then finds them a row; at the top
# some pins lie over the partitions, too far from a row for legalization alone.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
buffer_ports

# Set out and hold the level's anchored cells during global placement
set anchored {}
if {[info exists place_region_script]} {
  source $place_region_script
}

# Place globally for timing, and for routing where the level asks for it
# The routability mode estimates congestion with the global router, so it needs the
# level's routing layers and adjustments first.
set placement_modes {-timing_driven}
if {[info exists place_routability] && $place_routability} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -skip_io -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
write_timing_reports $reports global_place

# Repair slew, capacitance and fanout
# Free scan_en while repairing, or its net to every SE pin counts as a constant and keeps
# no buffer tree.
# Keep 10% of slew and capacitance in hand for the wires that legalization stretches.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalize
# Repair puts wire buffers along routes over the partitions, far from any top row.
detailed_placement -max_displacement {2000 400}

# Repair again on the legal placement, then legalize the few new buffers
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Check the placed database
global_connect
check_supply_pins
check_macro_placement
estimate_parasitics -placement
check_constrained
write_timing_reports $reports place
report_design_area
sta::redirect_file_begin $reports/place.area.rpt
report_design_area
report_cell_usage -verbose
sta::redirect_file_end
puts [format "Placement took %d s" [expr {[clock seconds] - $start}]]

write_db $out/place.odb
write_def $out/place.def
write_picture_shapes $out/place.shapes
