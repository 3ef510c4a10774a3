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

# Hold each group of cells that the settings name inside its box during global placement
# At the top the request pins are on the north edge, and placement pulled the port
# entry registers 130 to 230 um south towards the crossbar, so the inputs' budget went
# on wire. Legalization with the box kept left some of its cells outside it
# (DPL-0008), so the box is dropped once global placement has run. Each box must lie
# in the core and clear of every macro and partition.
set regions {}
if {[info exists place_regions]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {name pattern box} $place_regions {
    lassign $box x0 y0 x1 y1
    lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $v}] cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 || $x0 >= $x1 || $y0 >= $y1} {
      error "region $name: $box is not inside the core"
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      lassign [lmap v [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $v}] mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
        error "region $name: $box overlaps [$inst getName]"
      }
    }
    set region [odb::dbRegion_create $block $name]
    lassign [lmap v $box {ord::microns_to_dbu $v}] dx0 dy0 dx1 dy1
    odb::dbBox_create $region $dx0 $dy0 $dx1 $dy1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {!$count} {
      error "region $name: no cell matches $pattern"
    }
    puts [format "Region %s: %d cells, %.1f um2, in %.1f um2 at %s" $name $count $area \
      [expr {($x1 - $x0) * ($y1 - $y0)}] $box]
    lappend regions $group $region
  }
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
foreach {group region} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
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
