lajes_ils: first clock trees
============================

The top's clock stage (``flow/cts.tcl`` with ``flow/htree_top.tcl``) was run
on three placed tops. None of them reached global routing. Timing is at SS
and FF together with estimated parasitics.

H-tree with the top's trees below per-half taps
-----------------------------------------------

The first form of the script split the top's sinks by half and built their
trees with ``clock_tree_synthesis -clk_nets`` below two top taps. It ran on
the top placed at eed5840 with partition views from a routed partition of
the same RTL. The taps were balanced, but the builder does not trace through
clock gates below a listed net, so the 106 gated nets got trees of their own
that nothing balanced:

.. code-block:: text

   u_slice0/clk .. u_slice3/clk   175.1 to 175.2 ps
   htree_north_tap/A               169.8 ps
   register clock arrivals         206 to 819 ps (12,508 registers)

H-tree with the builder's own tree at a third branch
----------------------------------------------------

The script now lets the builder make the top's tree from the clock port,
tracing through the gates, then moves the builder's roots onto a third
branch beside the H-tree root. On the same top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk every 70 um, BUFx4 to BUFx12
     - Trunk every 140 um, BUFx12 only, clusters of 30 within 60 um
   * - partition taps
     - 173.1 to 173.3 ps
     - 163.7 to 163.9 ps
   * - top taps (builder roots)
     - 159.7 and 175.7 ps
     - 150.6 and 168.9 ps
   * - top register arrivals
     - not measured
     - 200 to 748 ps, median 597 ps
   * - north port registers about their mean
     - 87 ps early to 93 ps late (bar 30 ps)
     - not measured
   * - south port registers about their mean
     - 6 ps early to 17 ps late
     - not measured

The tap spread (about 18 ps) is near its 15 ps bar, but the top's own tree is
far too deep. Its latest registers reach 748 ps, over the 595 ps insertion
bar, and the builder's balancing inserts delay buffers ahead of the ungated
registers to match the gated branches (the earliest ungated register of the
stock tree alone was at 443 ps from the port). The north port registers
spread by about 180 ps. A shallower tree for the top's gated registers, and
one branch each for the north and south port registers, are the next steps.

The rate RTL does not fit the spine after the tree
--------------------------------------------------

On the top of cd7d061 (58,189 cells at synthesis, 65.7% starting utilization
of the top's own area) and on the crossbar rework of a7296ba (66,834 cells,
70.5%, placed WNS -364.3 ps), the legalization after the tree failed:

.. code-block:: text

   [INFO DPL-0035]  g_result\[2\].u_reorder/slot_valid\[73\]_reg
   [INFO DPL-0035]  clkbuf_leaf_77_clk_regs
   [ERROR DPL-0036] Detailed placement failed.

The second run left 978 cells without a site, at the north end of the spine
where the port buffers, the result registers and the reorder macros stand.
The spine of 60 um cannot hold the top's own logic once the tree is added.
The port buffers that reached the workload rate grew the top's own cells
from 44,903 to about 58,000, and the registered crossbar offers add more.
Either the spine widens, which the floorplan of the plan fixes at about
60 um, or the port buffers shrink. Neither was tried.
