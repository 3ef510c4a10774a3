# Partition abstract
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

# Load one corner only
# With several corners loaded, every view would get the slow corner's clock-to-output.
set out $::env(LEVEL_DIR)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
load_checkpoint $out/place.odb $corner

# Constrain without a driving cell on the clock
set timing_model_view 1
read_checked_sdc $func_sdc
check_constrained
estimate_parasitics -placement

# Write the timing view, and the LEF once
write_timing_model -library_name ils_slice_$view -cell_name ils_slice $out/ils_slice.$view.lib
puts "Wrote $out/ils_slice.$view.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ils_slice.lef
  puts "Wrote $out/ils_slice.lef"
}
