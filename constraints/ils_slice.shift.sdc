# ils_slice scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode
# Hold SE of every scan flop at 1 rather than the scan_en port. OpenSTA passes no clock
# edge through an ICG whose test enable is held at 1, which would leave every register
# behind a clock gate unclocked; the gates' test enable is on the same net and opens them.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# Drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit's SRAM views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Partition ports, split as in the functional mode
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
