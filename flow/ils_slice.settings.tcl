# ils_slice settings

# Synthesis and timing
set clock_period 943
set func_sdc constraints/ils_slice.func.sdc
set shift_sdc constraints/ils_slice.shift.sdc

# Outline
# Utilization counts standard cells of the scan netlist and macros over the core.
set utilization 0.53
set aspect 1.3
set core_margin_x 0.864
set core_margin_y 1.08

# Macros
set data_macro_gap 20.0
set tag_macro_gap 4.0
set tag_edge_distance 12.0
set macro_halo 2.0

# Pins
set pin_layer M4
set pin_edge east
set pin_edge_margin 2.0

# Routing and supply
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5
set tap_distance 25.0
set min_row_width 6.0

# Placement
set place_density 0.60
