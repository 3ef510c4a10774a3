# lajes_ils settings

# Synthesis and timing
set clock_period 943
set func_sdc constraints/lajes_ils.func.sdc
set shift_sdc constraints/lajes_ils.shift.sdc

# Outline
# The die holds two columns of partitions around the spine, with one channel between rows.
# The spine holds the top's own scan-netlist cells and SRAMs at about 47%. At 84 um they
# filled 89% of it after the tree, and routes detoured around the crowded centre.
set spine_width 100.0
set channel_height 12.0
set partition_places {SW R0 SE MY NW MX NE R180}

# Macros in the spine
set macro_halo 2.0
set macro_edge_gap 6.0
# The reorder buffers stand 6 um from the north partitions. At 20 um the horizontal
# routes from the partitions' pins and from the spine met in the macros' band and
# overflowed on M4 and M6 (4,596 gcells after two iterations).
set reorder_edge_gap 6.0
set reorder_north_distance 16.0
set reorder_gap 4.32
set parked_gap 12.0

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
# Routability-driven placement spreads logic from where the router estimates overflow.
set place_density 0.55
# The request entries and the fill registers are held beside their pins in global placement.
set place_region_script $::env(FLOW_DIR)/regions_top.tcl
set place_region_density 0.5
set place_routability 1

# Routing
# Every clock net that drives no register, the H-tree among them, is routed on M6 and M7
# and estimated on them.
set min_clock_routing_layer M6
set clock_wire_layers {M6 M7}
set routing_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 15
# Setup and hold are repaired on the global route, so that detailed routing starts close
# to met and one ECO stage after it routes only the nets that it changes.
set global_route_repair 1

# Scan
# The top's own chains are 0 to 3; the partitions stitch their own.
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_strip_height 2.16
# The chains are cut again after the tree and stitched leaf by leaf, in strips of leaves.
set scan_restitch_script $::env(FLOW_DIR)/restitch_scan.tcl
set scan_leaf_strip_height 20.0
# Shift links between the register port's clock and the core clock get a lockup latch.
set scan_clock_port clk
set scan_lockup_cell DLLx1_ASAP7_75t_L

# Clock tree
# The H-tree is the top's own script, with its trunk buffers about 140 um apart on the
# spine's centre line.
set clock_tree_script $::env(FLOW_DIR)/htree_top.tcl
set htree_buffer BUFx16f_ASAP7_75t_L
set htree_trunk_step 140.0
# The partition taps are delayed to the top's registers by chains of these buffers.
set htree_delay_buffer BUFx4_ASAP7_75t_L
set htree_delay_step 20.0
set htree_delay_limit 12
# The partition's own registers spread by about 40 ps below the tap plus its internal
# latency (flat timing at SS on the top of c7740a2: 501.4 to 542.6 ps).
set htree_partition_spread 40.0
set macro_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 60

# Timing repair
set setup_margin 0
# Setup repair works on the worst tenth of the failing endpoints, because the top still
# misses by far more than repair can recover and a full pass takes hours.
set repair_tns_percent 10
set hold_margin 10
# The shift paths from QN to SI need about one hold buffer for every register at the fast
# corner, because the top's gated branches spread by about 60 ps, so repair may add up to
# 40% of the instances.
set hold_buffer_percent 40
set route_repair_congestion_iterations 3
set clock_leaf_span 25
set clock_leaf_sinks 12
set clock_chain_step 80
# Hold repair may use the kit's delay cells, which the rest of the flow keeps out. With
# buffers alone it stopped at -102 ps after 12,941 of them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL* DECAP* FILLER*}

# ECO on the routed database
# Four earlier ECO runs on the top changed nets that the ECO timed without wires,
# and each routed result was worse in setup than the repaired route (-238.4 ps at
# SS in sign-off after the fourth, against -56.1 ps before; run record
# "lajes_ils: routing", "ECO on the routed database"). The stage now times every
# changed net on a placement estimate, and rebuffers slow clock sinks, repairs slew
# and capacitance, splits the wires still over the slew limit, puts delay cells at
# the failing hold pins and repairs setup (same record, "ECO with estimated wires
# on changed nets").
set eco_pass_through 0
set eco_changed_net_parasitics placement
set eco_slew_margin 10
set eco_cap_margin 10
set eco_slew_repeater BUFx4f_ASAP7_75t_SL
# Data pins within 70 ps of the limit get the repeater too, since the ECO reroutes
# every net: release 1.0's top kept 344.6 ps at SS on four miss-buffer registers
# behind a partition output pin, and the build of 52a6587, with a threshold of 280 ps,
# 336.7 ps on four others.
set eco_slew_repeater_threshold 250
# Few endpoints fail by then, so setup repair works on all of them.
set eco_repair_tns_percent 100
# The clock slew limit is 60 ps at TT, and the slow corner's edges are about 10% slower.
# The buffers that this adds are not kept off port registers: one of them put four
# port registers 56.7 ps after the mean in sign-off, against 47.15 ps (run record
# "lajes_ils: routing", "ECO with estimated wires on changed nets").
set eco_clock_sink_slew 64
# The port edges of the port register target (its inputs, then its outputs). Their
# port registers stay on their clock nets when slow sinks are rebuffered: in release
# 1.0 one such buffer put the request entry's accepted_reg of port 2 41.3 ps after
# the north mean, against 30 ps. Port registers more than eco_port_early (ps) before
# their edge's mean get a clock buffer.
set eco_port_edges {
  north {req*_valid req*_data* res*_ready} {req*_ready res*_valid res*_data*}
  south {fill_rsp_* fill_req_credit} {fill_req_valid fill_req_data* fill_rsp_credit}
}
set eco_port_early 20
set eco_hold_margin 8
# Delay cells for the failing hold pins, each with its hold gain at FF and its setup
# cost at SS in ps. The top's sign-off reports show an HB1 at about 9.5 ps at FF and
# an HB4 at about 36 ps at FF and 56 ps at SS; the costs are rounded up.
set eco_hold_cells {HB1xp67_ASAP7_75t_L 10 20 HB4xp67_ASAP7_75t_L 35 65}
set eco_hold_setup_guard 25
# Legalization moves the new cells, up to 74.2 um in release 1.0's top ECO, so each
# ECO step's cells are legalized and timed at their places before the next step.
set eco_legal_steps 1
set eco_hold_passes 6
set eco_route_end_iteration 30
# The ECO drops every wire and routes every net again on its kept global route. On the
# 100 um spine the route of the changed nets alone stopped three times on a scan pin
# without an access point (DRT-1231) among the kept wires, and its passes did not
# converge (73,065, 43,765, then 75,203 violations after the third restart). With every
# wire dropped, the clock's too, the same edits routed as the full route had (runs
# record "lajes_ils: regions on the 100 um spine", "ECO route on kept global routes").
set eco_route_all_nets 1
# The ECO routes every net globally again on its legal places, rather than only the nets
# that it changed. In the build of d545e8f the incremental route ended with congestion
# (GRT-0115) and sent port 0's changed request inputs round it (-3,141.2 ps at SS after
# the route). A full global route of that build's ECO placement ended with no overflow in
# 15 passes, at -44.2 ps on global-route parasitics.
set eco_full_global_route 1
# Threshold voltage swaps after the route that leave a path under this hold slack (ps)
# are undone.
set eco_swap_hold_margin 0.0
# Hold misses left after the route are mended by slower flavours on their paths. The
# build of 52a6587 missed hold at FF by 1.7 ps on three endpoints after this stage.
set eco_hold_flavour_margin 5.0
set eco_hold_flavour_guard 20.0
set eco_keep_clock_wires 0

# Closing ECO on the routed database (flow/eco_close.tcl)
# Failing setup paths give up hold buffers until they reach the target (ps, in the
# flow's timing, which read 7.1 ps worse than sign-off at SS on the build of 260b00b),
# while each buffer's output keeps this hold slack (ps) after the buffers taken off.
# The ECO of 260b00b left 41 request-input paths of port 0 at up to -81.3 ps at SS
# behind delay cells that it had added, where the fast corner kept over 25 ps of hold.
set close_setup_target 10.0
set close_hold_keep 10.0
# A buffer goes back where one of the loads that it served then reads less hold (ps)
set close_hold_floor 3.0
# Slew repair brings every pin of a driver's net to this slew (ps; the limit is 320 ps),
# and a pin gets a repeater only with this much hold slack (ps) above the floor.
set close_slew_target 300.0
set close_repeater_hold 15.0
# An upsized or swapped cell that legalization moves further than this (um) goes back
# to its size and place. At 1 um, the build of 5349f68 took back 12 of 23 upsizes for
# slew (moved 1.3 to 4.6 um), and 9 of its 10 pins over the slew limit were theirs; a
# moved cell's nets are routed again like every other changed net.
set close_upsize_move 5.0
# The buffer that each delay cell class (HB1 to HB4) may become, of the cell's own width
# or the next one up
set close_delay_buffers {1 BUFx2 2 BUFx2 3 BUFx3 4 BUFx4}
# A wire on a failing setup path that takes at least this long (ps, at SS) gets a
# repeater halfway
set close_split_wire 30.0
# A partition output with at least this slew at its pin (ps, at SS), on paths with less
# setup slack than this (ps), gets a repeater this far from the pin (um)
set close_partition_slew 150.0
set close_partition_setup 150.0
set close_partition_step 3.0
# Where the first route leaves markers, the nets of the cells within these reaches (um)
# of them are routed again, one reach an attempt.
set close_marker_reaches {2.0}
