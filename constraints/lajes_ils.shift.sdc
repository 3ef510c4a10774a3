# lajes_ils scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Shift mode
# Hold SE of every scan flop at 1 rather than the scan_en port. OpenSTA passes no clock
# edge through an ICG whose test enable is held at 1, which would leave every register
# behind a clock gate unclocked; the gates' test enable is on the same net and opens them.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit's SRAM views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Core ports, half the shift cycle
set core [at_mean_arrival clk]
set core_inputs [get_ports {req*_valid req*_data[*] res*_ready fill_req_credit fill_rsp_valid fill_rsp_id[*] fill_rsp_data[*] scan_en scan_in[*]}]
set core_outputs [get_ports {req*_ready res*_valid res*_data[*] fill_req_valid fill_req_data[*] fill_rsp_credit scan_out[*]}]
set_input_delay {*}$core -max [expr {0.5 * $period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.5 * $period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port, half the shift cycle
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max [expr {0.5 * $period}] $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max [expr {0.5 * $period}] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Register port crossing
# The two clocks stay unrelated while shifting; paths between them keep the bound of one
# shift period and no hold check, as in the functional mode.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Both resets assert at once and are released through reset synchronizers, so the path
# from each pin is bounded to one period of its clock and has no removal or hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
