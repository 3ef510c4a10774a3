# Fill and final views
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
# The last ECO stage of the level, eco unless the level runs a second round
set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "eco"}]
load_corners $out/$finish_source.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# Fill the free sites
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Write the database, DEF, netlist and picture
# These go out before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend removed [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $removed $out/final.v
write_picture_shapes $out/final.shapes

# Time on extracted wires at both corners
extract_all_corners $out/final.spef
check_constrained
write_timing_reports $reports final extracted
foreach corner {SS FF} {
  sta::redirect_file_begin $reports/final.$corner.hold.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1
  sta::redirect_file_end
}
sta::redirect_file_begin $reports/final.area.rpt
report_design_area
report_cell_usage -verbose
sta::redirect_file_end
report_design_area

