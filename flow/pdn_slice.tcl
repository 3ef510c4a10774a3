# Slice power grid
source $::env(FLOW_DIR)/platform.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_DIR)
load_checkpoint $out/floorplan.odb
read_checked_sdc $func_sdc
check_constrained

# Rails on M1 and M2, straps on M5
# The M5 straps are the partition's supply pins, which the top reaches from above.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_pin_layer]

# Join the SRAMs' M4 supply bars to the straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x28 fakeram_256x128} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $supply_pin_layer]

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_macro_placement

write_db $out/pdn.odb
