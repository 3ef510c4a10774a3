# lajes_ils settings

# Synthesis and timing
set clock_period 943
set func_sdc constraints/lajes_ils.func.sdc
set shift_sdc constraints/lajes_ils.shift.sdc

# Outline
# The die holds two columns of partitions around the spine, with one channel between rows.
set spine_width 60.0
set channel_height 12.0
set partition_places {SW R0 SE MY NW MX NE R180}

# Macros in the spine
set macro_halo 2.0
set macro_edge_gap 6.0
set reorder_north_distance 16.0
set reorder_gap 4.32
set parked_centre_distance 12.0

# Pins
set north_pin_layer M7
set south_pin_layer M7
set east_pin_layer M6

# Routing and supply
set min_routing_layer M2
set max_routing_layer M7
set supply_layers {M8 M9}
set tap_distance 25.0
set min_row_width 6.0

# Placement
set place_density 0.55

# Clock tree
# The H-tree's trunk buffers stand about 70 um apart on the spine's centre line.
set htree_buffer BUFx16f_ASAP7_75t_L
set htree_trunk_step 70.0
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
