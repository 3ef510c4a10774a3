# Top power grid
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
load_checkpoint $out/floorplan.odb
read_checked_sdc $func_sdc
check_constrained

# Rails and M5 straps in the spine and channel, M8 and M9 over the die
# The M5 straps stop at the partitions, whose own M5 straps are joined from M8 below.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
lassign $supply_layers lower_layer upper_layer
define_pdn_grid -name core -voltage_domains CORE -pins $upper_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Centre the M5 strap pairs across the die, so that neither end of the channel rows
# is left farther than half a pitch from a pair; pdngen cannot repair such an end.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
# Drop one pair when the outer pairs would stand within 0.3 um of the die edge, since
# pdngen then leaves the east column's channel unrepaired (PDN-0179).
set pairs [expr {int(floor(($die_width - 0.312) / 2.976))}]
if {($die_width - 0.312 - $pairs * 2.976) / 2.0 < 0.3} {
  incr pairs -1
}
set strap_offset [format %.3f [expr {($die_width - 0.312 - $pairs * 2.976) / 2.0}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset $strap_offset
# The M8 pairs stand every 5.4 um, because the partitions take their current through
# their M5 pins, and at 10.8 um the run along those pins dropped 2.4%.
add_pdn_stripe -grid core -layer $lower_layer -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer $upper_layer -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Keep each stack from M5 to M8 within 640 nm of M6 height and its cuts 45 nm apart,
# as the deck's M6 width and V6 spacing rules need. Eight rows of 80 nm pitch give
# 592 nm, which also avoids M6's banned multiples of 64 nm.
set stack_options {-cut_pitch {0.08 0.08} -max_rows 8}
add_pdn_connect -grid core -layers [list M5 $lower_layer] {*}$stack_options
# Space the M8 to M9 cuts to the deck's rule; pdngen's default array breaks it.
add_pdn_connect -grid core -layers [list $lower_layer $upper_layer] -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 bars to the M5 straps
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Drop via stacks from M8 to the partitions' M5 supply pins
# The stacks use M6 and M7 only where an M8 strap crosses an M5 strap.
define_pdn_grid -name partition -macro -cells ils_slice -voltage_domains CORE
add_pdn_connect -grid partition -layers [list M5 $lower_layer] {*}$stack_options

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_placement

write_db $out/pdn.odb
