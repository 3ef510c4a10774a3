ils_slice: first placement of the complete RTL
==============================================

The partition was built from a clean build directory by ``make flow-ci`` (synthesis
to LVT, scan swap, floorplan from the flow's settings, M5 grid, timing-driven global
placement, two rounds of ``repair_design`` with 10% slew and capacitance margin,
detailed placement, then the floorplan check). Timing is at the slow corner with
estimated parasitics, ideal clocks, 30 ps setup uncertainty and 5% derates (10% on
the SRAMs). The layout is in ``ils_slice-place.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (scan netlist, before placement)
     - 26,592 (3,897.0 um2), 4,624 scan flops, all LVT
   * - Die
     - 103.248 x 134.460 um, aspect 1.302
   * - Start utilization (scan netlist cells and macros over the core)
     - 52.5%
   * - Placed utilization (with taps, ties and repair buffers)
     - 54.3%
   * - Global placement overflow
     - 0.099
   * - WNS, TNS at global placement
     - -773.5 ps, -117,682 ps
   * - WNS, TNS after detailed placement
     - -777.8 ps, -90,948 ps
   * - Worst hold
     - +14.2 ps
   * - Slew, capacitance and fanout violations
     - none
   * - Placement stage run time
     - 32 s (6 threads); 3.5 minutes for the whole partition flow

The outline is 103 by 134 um, larger than the 92 by 119 um of the plan, because
the cells of the scan netlist take 3,897 um2. It is recomputed from the netlist at
every run, so it follows the RTL.

Data macro order
----------------

The floorplan first put the data macros west to east in the order of their names,
which set ``u_data_high`` against the west edge. It now traces ``wd_in[0]`` of each
macro back to the port ``fill_data[0]`` and puts the macro that holds record bits
127:0 (``u_data_low``) first, so that the strip between the macros holds its
registers. On the same RTL the worst slack moved from -633.4 ps to -777.8 ps and
the TNS from -67,960 ps to -90,948 ps. The worst path does not touch the data
macros; the cone-width logic was placed differently around them, and its
unpipelined multiply stage (below) is sensitive to that.

Worst paths
-----------

Every failing path lies inside one register stage of the RTL, so the flow cannot
close them. Arrival times are in ps from the launching clock edge, against a
required time of about 885 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint (count)
     - Slack (ps)
     - Path
   * - ``u_cone_lod/stage1_rounded_low[*]``, ``_high[*]``,
       ``stage1_product_high`` (48)
     - -777.8
     - ``u_replay/read_pointer`` selects the replay word (376 ps), the issue
       multiplexer in ``ils_slice`` chooses between replay and queue (781 ps),
       the partial products and ``u_product_tree`` reduce them (1,192 ps) and
       ``u_round_low`` adds and rounds (1,661 ps). The multiplier does not start
       from a register, and the tree and the final add share one cycle.
   * - ``u_cone_lod/stage5_difference[*]`` (24)
     - -322.0
     - From ``stage4_pick``: threshold select and ``u_threshold_align`` (776 ps),
       then ``u_difference_add`` (1,207 ps) in the same cycle.
   * - ``u_cone_lod/stage1_order_up[*]``, ``stage1_order[*]``,
       ``stage1_product_exponent[*]`` (22)
     - -302.9
     - The same unregistered issue multiplexer (759 ps into ``u_cone_lod``), then
       the exponent add and compare (1,193 ps).
   * - ``u_tags/lru_bits[*]`` (121)
     - -175.0
     - From ``compare_index``: the four tag compares in ``u_tags`` (181 to 660 ps),
       the hit vector through the slice's own logic and the pseudo-LRU update
       (1,060 ps).
   * - ``u_cone_lod/stage6_coarse`` (1)
     - -161.1
     - ``u_band_tree`` (421 to 667 ps), ``u_band_add`` and the random-byte compare
       (1,051 ps).
   * - ``u_pins/line_way[*]``, ``line_set[*]`` (95)
     - -127.5
     - The tag compare (789 ps into ``u_pins``), then the pin update (1,012 ps).
   * - ``u_cone_lod/stage3_cone_magnitude[*]`` (29)
     - -89.3
     - ``u_width_add`` from ``stage2_subtract``: alignment, add and normalization
       in one cycle (974 ps).

The fixes belong in the RTL. The issue multiplexer's output should be registered
before the multiplier, which then starts from a flop as the plan's cycle 3 does,
and the product tree and the rounding add should take the two cycles that the plan
gives the multiply. Stage 5 needs a register between the threshold alignment and
the difference add. The tag compare's hit vector should be registered before the
LRU and pin updates.

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run. No SLVT cell is in
the netlist yet; timing repair with SLVT up to the 25% limit is still to come, but
it cannot recover 778 ps. Scan chains are not stitched; each scan flop's SI is tied
to its own output.
