ils_slice: placement after the slice retiming
=============================================

The partition was built from a clean build directory by ``make slice-place``
(synthesis to LVT, scan swap, floorplan from the flow's settings, M5 grid,
timing-driven global placement, repair with 10% slew and capacitance margin,
detailed placement) at six threads. Timing is at the slow corner with
estimated parasitics, ideal clocks, 30 ps setup uncertainty and 5% derates
(10% on the SRAMs). The layout is in ``ils_slice-place.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (commit 4c5861b, depth 8)
     - This run (6543265 with depth 4)
   * - Cells of the scan netlist
     - 26,592 (3,897.0 um2)
     - 27,378 (3,910.9 um2), all LVT
   * - Die
     - 103.248 x 134.460 um
     - 103.248 x 134.460 um, aspect 1.302
   * - WNS, TNS at global placement
     - -773.5 ps, -117,682 ps
     - +19.3 ps, 0 ps
   * - WNS, TNS after detailed placement
     - -777.8 ps, -90,948 ps
     - +14.6 ps, 0 ps
   * - Worst hold
     - +14.2 ps
     - +11.1 ps

What changed
------------

The first placement failed inside single register stages: the issue
multiplexer fed the cone-width multiply unregistered, the product tree and the
rounding add shared one cycle, stage 5 of the cone/LOD unit aligned and
subtracted in one cycle, and the tag compare drove the pseudo-LRU and pin
updates in the same cycle. The issue word is now registered ahead of the
cone/LOD unit, the multiply and the threshold path take the cycles that the
plan gives them, and the hit way is registered before the pseudo-LRU and pin
updates.

The next placement of that RTL (queue depth 12) stopped at -76.3 ps. Every
failing path started at the fill's second slot flop::

   u_fill/second_slot_reg/QN    82.5 ps
   u_tags/wire1659/Y           503.3 ps   (buffer tree of the set select)
   u_tags/_3338_/Y             821.2 ps   (update set equals access set)
   u_tags/valid_read[3]_reg/D  952.7 ps   slack -76.3 ps

The fill slot select was an OR of two flops that reached the tag macros, the
valid and pseudo-LRU row multiplexers and the queue pop through one buffer
tree. The select is now a flop of its own, and the valid and pseudo-LRU rows
are read at the fill's set and at the lookup's set in parallel and chosen
late. The slice then placed at +11.4 ps at depth 12 and +14.6 ps at depth 4.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - ``SLICE_QUEUE_DEPTH``
     - Scan-netlist cells
     - Workload rate (lookups per cycle)
   * - 4
     - 27,378
     - 2.687
   * - 8
     - 30,228
     - 2.922
   * - 12
     - 33,357
     - 2.954

Depth 4 comes nearest the estimate of 24,000 cells and is the one chosen. All
three depths are above the estimate, so the corrected partition size is about
27,400 cells before placement. The rate is below the required 3.2 at every
depth.

At commit 053e51a, which gives the pseudo-LRU row offsets an explicit
width, the CI flow run gave 28,978 cells and +9.9 ps (hold +11.6 ps) on a
104.5 x 136.1 um outline.

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run on this RTL.
Scan chains are not stitched, and each scan flop's SI is looped back from its
own output.
