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
set min_clock_routing_layer M4
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set supply_pin_layer M5
set tap_distance 25.0
set min_row_width 6.0

# Placement
set place_density 0.60

# Scan
# Chains run along horizontal strips of eight rows, alternating in direction.
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_strip_height 2.16

# Clock tree
# The tree is built from BUFx12 alone, with the clock wires estimated on M5. Leaves
# of 16 registers within 25 um keep the routed leaf wire to a few ps.
set clock_tree_script $::env(FLOW_DIR)/clock_tree_slice.tcl
set clock_port clk
set macro_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 30
# An early leaf gets up to five BUFx12 ahead of it, each about 24 ps at SS and 15 ps at FF.
# Leaves are raised to the arrival that 98% of them reach.
set clock_delay_step {SS 24 FF 15}
set clock_delay_stages 5
set clock_target_share 0.98

# Timing repair
# The 10 ps of hold margin covers the step from estimated to extracted parasitics.
set setup_margin 0
set repair_tns_percent 100
set hold_margin 10
set hold_buffer_percent 20
# After routing, hold is repaired again on extracted wires with the same margin,
# because sign-off read port hold paths about 6 ps worse than the flow.
set route_hold_margin 10
set port_buffer BUFx4_ASAP7_75t_L
set keep_port_buffers 1

# Fill
# Fill goes in after routing, so it takes no decap cells, whose shapes can break
# spacing to the routed wires.
# The filler takes its threshold from the neighbouring cells, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL* DECAP* FILLER*}

# ECO on the routed database
# Late port registers move up the clock tree until they sit this far inside the
# port skew limit (ps); hold buffers leave setup paths only where this much hold
# remains (ps); hold repair keeps this margin (ps).
set eco_port_skew_target 8
set eco_hold_keep 10
set eco_hold_margin 10
# Split a wire that is still over the slew limit with a repeater halfway to its slow
# loads. repair_design leaves the nets of input ports alone, and a rebuild of the
# partition kept 335.6 ps of slew at SS on the input buffer of fill_data[75], whose
# pin lies on the east edge and whose buffer sits about 84 um west of it.
set eco_slew_repeater BUFx4f_ASAP7_75t_SL
# Data pins within 50 ps of the limit get the repeater too: the ECO reroutes every
# net, and a rebuild's fill_data[9] input buffer went from 317.8 ps at SS before its
# ECO to 329.8 ps after it (release 1.0 sign-off).
set eco_slew_repeater_threshold 270
# Route every signal and clock net again on its global route
# The repair after routing of one rebuild kept 1,382 router violations through every
# pass, and an ECO that routed only its changed nets still left 83 to 197.
set eco_route_all_nets 1
