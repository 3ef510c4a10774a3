# Partition abstract
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

# Load one corner only
# With several corners loaded, every view would get the slow corner's clock-to-output.
set out $::env(LEVEL_DIR)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set database $::env(ABSTRACT_DB)
load_checkpoint $database $corner

# Constrain without a driving cell on the clock
# A routed database has its tree, so the port budgets count from its registers' mean arrival.
set timing_model_view 1
set routed [expr {[file tail $database] eq "final.odb"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_checked_sdc $func_sdc
check_constrained
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "Views from $database ([expr {$routed ? "routed, extracted" : "placed, estimated"}])"

# Write the timing view, and the LEF once
write_timing_model -library_name ils_slice_$view -cell_name ils_slice $out/ils_slice.$view.lib
puts "Wrote $out/ils_slice.$view.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ils_slice.lef
  puts "Wrote $out/ils_slice.lef"
}
