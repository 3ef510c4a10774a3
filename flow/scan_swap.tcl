# Scan flop swap
source $::env(FLOW_DIR)/platform.tcl

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)

# Link the synthesized netlist
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "$design has no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# The SDFH output is QN like the DFFHQN's, so the logic around it is unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive tag]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net

  # Loop SI back from the flop's own output until the chains are stitched
  # This costs no cell and no buffer tree, and the flop still takes D while scan_en is low.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# Count what stays without scan
set unscanned {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr registers
    if {![string match SDF* $name]} {
      lappend unscanned "[$inst getName] ($name)"
    }
  }
}
puts "Scan swap: $swapped flops to SDFH, $registers registers, [llength $unscanned] without scan"
foreach line $unscanned {
  puts "  without scan: $line"
}

# Report the threshold mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag]} {
    dict incr counts $tag
  }
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "Scan netlist: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $cells $area [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]
if {$slvt > 25.0} {
  error "SLVT is [format %.1f $slvt]% of cells, over the 25% allowed"
}

write_db $out/scan.odb
write_verilog $out/scan.v
