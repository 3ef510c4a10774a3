# The ECO's last steps, on its extracted route
# Threshold voltage swaps for setup and slew, the return of swaps that break hold, and
# slower flavours where hold is still short; each swap keeps the cell's footprint and
# so its wires. Sourced by flow/eco.tcl once its route is extracted, or by
# flow/eco_resume.tcl on the ECO's saved route and SPEF.
check_constrained
write_timing_reports $reports ${tag}_routed extracted
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent -sequence vt_swap -skip_last_gasp
slew_flavour_swaps
# Where the level asks, swaps on paths that then miss hold go back
# On the top's first run of this stage with every net rerouted, the swaps took hold
# at FF from +4.7 to -8.9 ps, on request inputs whose buffers became SLVT for setup.
if {[info exists eco_swap_hold_margin]} {
  revert_hold_breaking_swaps $block $masters $eco_swap_hold_margin $out/$tag.spef
}
# Where the level asks, paths still under its hold margin get slower flavours
if {[info exists eco_hold_flavour_margin]} {
  hold_flavour_swaps $eco_hold_flavour_margin $eco_hold_flavour_guard $out/$tag.spef
}
save_flavour_swaps $block $masters $out/$tag.odb
# Read the extraction back before the last report
# Where a source for changed nets is set, each swap above put a Steiner estimate on
# the nets at the swapped cell's pins in place of their extracted wires; the first
# top run of this stage reported -73.8 ps here, and -161.9 ps once extracted again.
foreach corner $::session_corners {
  read_spef -corner $corner $out/$tag.spef
}
write_timing_reports $reports $tag extracted
puts [format "ECO on the routed database took %d s" [expr {[clock seconds] - $start}]]
