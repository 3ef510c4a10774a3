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
  # Read the extraction back from its SPEF
  # In a session of one unnamed corner, extract_parasitics leaves the timer without a
  # wire, and the views written before this were timed on pins alone (an input of 30.6
  # fF read 0.52 fF, and the clock reached the registers about 80 ps early at SS).
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $out/abstract_$view.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set wired 0
  foreach port [get_ports -filter "direction == input"] {
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $port]
    set report [sta::redirect_string_end]
    if {[regexp -line {^ Wire capacitance: ([0-9.]+)} $report -> wire] && $wire > 0} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "the extraction left every input without wire"
  }
  puts "Inputs with wire in the timer: $wired"
} else {
  estimate_parasitics -placement
}
puts "Views from $database ([expr {$routed ? "routed, extracted" : "placed, estimated"}])"

# Write the timing view with a slew limit on every input, and the LEF once
# The view has no slew limit of its own, so nothing limited the slew at the fill
# inputs (2.3 ns at the rebuilt top's global route). The limit is the kit's cells'
# 320 ps at every corner.
set lib $out/ils_slice.$view.lib
write_timing_model -library_name ils_slice_$view -cell_name ils_slice $lib
set channel [open $lib]
set text [read $channel]
close $channel
set inputs [regexp -all {direction : input;} $text]
set limited [regsub -all {(\n *)(direction : input;)} $text {\1\2\1max_transition : 320;} text]
if {$inputs == 0 || $limited != $inputs} {
  error "slew limit set on $limited of $inputs inputs"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "Wrote $lib, a slew limit on $limited inputs"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ils_slice.lef
  puts "Wrote $out/ils_slice.lef"
}
