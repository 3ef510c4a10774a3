# Scan chain stitching
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
set reports $out/reports
set start [clock seconds]
load_checkpoint $out/place.odb
read_checked_sdc $func_sdc
set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_procs.tcl

# Find each chain's input net and end register
set chains [find_chains]
set ends [lmap chain [dict keys $chains] {dict get $chains $chain end}]

# Order every other scan flop along strips, alternating in direction
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $ends} continue
  lassign [location $inst] x y
  set strip [expr {int($y / $scan_strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend flops [list $strip $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $flops]]]
puts "Stitching [llength $flops] scan flops and $scan_chains end registers into $scan_chains chains"

# Cut the order into equal chains and stitch them
stitch_chains $chains $flops $out/scan_chains.txt

# Repair the new nets and legalize
# Free scan_en as in placement, so that its tree and the scan nets are repaired alike.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Check and save
global_connect
check_supply_pins
estimate_parasitics -placement
check_constrained
write_timing_reports $reports stitch
puts [format "Stitching took %d s" [expr {[clock seconds] - $start}]]

write_db $out/stitch.odb
write_verilog $out/stitch.v
