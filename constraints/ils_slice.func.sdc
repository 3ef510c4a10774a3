# ils_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode
# Hold scan enable low, so that every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The clock keeps no driving cell while a timing model is written, because
# write_timing_model adds that cell's delay to every arc.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit's SRAM views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# Partition ports
# Every port is registered on both sides of the boundary. The top gets 60% of the cycle,
# because its side can cross the whole die, and the slice keeps 40% for one buffered
# wire to or from a register beside its pin edge. The split is the same on every edge,
# so it holds in all four orientations.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
