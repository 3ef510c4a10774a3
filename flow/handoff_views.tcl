# Top abstract and timing view
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

# Load one corner only
# With several corners loaded, the fast view would get the slow corner's delays.
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set design $::env(DESIGN)
set database $::env(VIEW_DB)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work
load_checkpoint $database $corner
puts "Loaded $database at $corner"

# Leave the clocks out of the driving cells
# write_timing_model adds a clock driving cell's delay to every arc. The partition's SDC
# skips that cell under timing_model_view, and the top's SDC, which has no such branch,
# is read with its set_driving_cell on all inputs narrowed to the data inputs.
set timing_model_view 1
set channel [open $func_sdc]
set text [read $channel]
close $channel
set narrowed [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$narrowed == 0 && ![string match *timing_model_view* $text]} {
  error "$func_sdc drives the clocks and has neither a set_driving_cell on all_inputs nor a timing_model_view branch"
}
set view_sdc $work/$design.func.$view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
puts "Wrote $view_sdc from $func_sdc, $narrowed driving-cell lines narrowed to the data inputs"

# Constrain on the built tree
set ::clock_tree_built 1
read_checked_sdc $view_sdc
check_constrained
set_propagated_clock [all_clocks]

# Read the final stage's extraction
# The finish stage extracts the final database with the kit's one rules file and writes it
# as final.spef, so the view reads that file rather than extracting again.
set spef [file rootname $database].spef
read_spef $spef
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
  error "$spef left every input without wire"
}
puts "Read $spef, inputs with wire in the timer: $wired"

# Write the timing model
# The model goes to the log folder first, so that a failed session leaves no view.
set model $work/$design.$view.model.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
set channel [open $model]
set text [read $channel]
close $channel

# Close the area attribute, which write_timing_model leaves without its semicolon
if {[regsub {(\n *area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  error "no area attribute in $model"
}

# Limit the slew at every input
# The kit's cells allow 320 ps at every corner, and the view has no limit of its own.
set inputs [regexp -all {direction : input;} $text]
set limited [regsub -all {(\n *)(direction : input;)} $text {\1\2\1max_transition : 320;} text]
if {$inputs == 0 || $limited != $inputs} {
  error "slew limit set on $limited of $inputs inputs"
}

# Write the view
set lib $out/$design.$view.lib
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
file delete $model
puts "Wrote $lib, a slew limit on $limited inputs"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Wrote $out/$design.lef"
}
