lajes_ils: regions on the 100 um spine
======================================

The top was placed again on a spine of 100 um (die 308.4 x 281.9 um, 86,945
um2, 43.9% start utilization of the top's own area), with the parked-request
macros side by side at the die centre and placement regions derived from the
pins. Each trial ran floorplan, power grid, placement, stitching and the
clock stage on the scan netlist and partition views of c7740a2, in a copy of
the build with its own folder, at 12 threads for placement and global route
and 3 for the clock stage. Timing is at SS with estimated wires, and at SS
and FF together in the clock stage.

Regions as placement groups
---------------------------

The first form gave each region to global placement as a group
(``dbRegion`` of type INCLUSIVE). Placement diverged once the regions had
converged, with and without timing-driven and routability-driven modes:

.. code-block:: text

      300 |   0.7384 |  7.778585e+05 |   +7.67% |  1.91e-07 |
      400 |   0.5554 |  7.659275e+06 |  +41.38% |  7.30e-06 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The region script now sets out each region's cells in rows inside its box
and holds them fixed while the rest is placed, then releases them for
legalization.

Offer slots and return buffers beside their slices
--------------------------------------------------

Regions held the offer slots of every port for slice s and the return buffers
for slice s in the half of the spine beside slice s, the request entries
below the north pins and the fill registers above the south pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 84 um spine, no regions (c7740a2)
     - 100 um spine, slot and return regions
   * - placed WNS, TNS
     - -64.5 ps, -740.2 ps
     - -83.8 ps, -2,143.8 ps
   * - hold buffers after the tree, hold-buffer area
     - 14,466, 9.50% at sign-off
     - 3,140, 1.42% (``hold_buffer_area.tcl`` on the tree)
   * - global route wire
     - 1,246,634 um
     - 2,018,683 um
   * - global route overflow
     - 6 gcells
     - 67,128 gcells after 15 iterations, 3,780 s
   * - WNS on the global route
     - -128.9 ps
     - -1,440.2 ps

The wire grew by 62%. A slot region holds four ports' slots for one slice, so
every entry bit fans out to four regions across the spine, and a return
region holds four ports' buffers for one slice, so every result bit crosses
the spine four times to the ports' drains. Beside the ports the same units
need one crossing per bit. These regions were dropped.

Lane registers beside their slices
----------------------------------

With only the crossbar's lane registers beside the lane pins (and the
entries and fill registers as before), placement reached WNS -189.8 ps and
TNS -23,939.6 ps. The worst path runs from an offer slot's valid flop through
the grant and the select fan-out to the lane register, and its last 110 ps
are one buffered wire across the spine:

.. code-block:: text

   g_port[3].u_input/g_slice[0].slot_valid[0]_reg/QN     63.9
   u_crossbar/_17530_/Y (AO21x1, fanout 21)               337.5
   u_crossbar/_16992_/Y (AO221x2)                          936.7
   wire1713/Y, wire1712/Y (BUFx12f)                       1051.7
   u_crossbar/g_slice[0].lane0_word[19]_reg/D             1065.9   slack -189.8

The lane register's next path, to the partition pin, has 566 ps of its own,
so the register belongs between the slots and the pin, where timing-driven
placement puts it. This region was dropped as well, and only the request
entries and the fill registers keep regions. Placement then reached WNS
-50.9 ps and TNS -273.9 ps.

Clock tree and scan on the new placement
----------------------------------------

The chains are now stitched again after the tree, leaf by leaf. Links
between leaves fell from 11,806 to 1,683 (13,017 to 1,685 on the last
placement), and hold repair in the clock stage inserted 3,140 buffers, against
14,466 on c7740a2.

With the clock gates at their registers the top's tree came out shallower
than the partitions' (top median 394.8 ps, partition registers at up to
505.4 ps), and skew through the hierarchy read 170.4 ps. The clock stage now
delays the builder's roots by one chain on the trunk. Three stages put the
top's median at 519.0 ps, and the insertion then read 608.4 ps. The latest
clock pins were the reorder buffers' (597.8 to 608.4 ps on ``wclk`` and
``rclk``), hung on a leaf buffer together with its 30 registers, while the
top's own registers ran from 496.4 ps (1%) to 561.2 ps (max). The root delay
now aims at the middle of the partitions' registers, 20 ps below the tap plus
``max_clock_tree_path``.

Hanging the SRAMs on the leaf's input net instead put 140.9 fF on that net,
and every leaf of it took 322.8 ps, so the ungated port and crossbar control
registers reached 732.2 ps. Each SRAM now gets a clock buffer of its own on
the leaf's input net.

A first chain order put the register port's ``reg_clk`` flops at the head of
one chain. The functional mode then timed ``scan_in[2]`` into a ``reg_clk``
flop at -223.3 ps, because the scan input's budget counts from ``clk``. The
``reg_clk`` flops now follow the chain's first leaf of ``clk``, and each of the
two links between the clocks has a lockup latch.

With a clock buffer of its own for each SRAM, on the same placement, the
target scripts read on the tree (estimated wires, SS):

.. code-block:: text

   PASS tap spread           1.0 ps, bar at most 15.0 ps
   PASS insertion delay      526.4 ps, bar at most 595.0 ps
   PASS skew                 69.3 ps, bar at most 100.0 ps
   PASS north port registers: 1064, mean arrival 482.4 ps, from 21.6 ps early to 22.6 ps late, bar 30.0 ps
   PASS south port registers: 319, mean arrival 461.2 ps, from 4.0 ps early to 9.6 ps late, bar 30.0 ps
   PASS hold-buffer area 2.03% (2647 buffers, 270.2 of 13290.1 um2), bar under 8.0%

The clock stage ended at WNS -58.4 ps, TNS -1,476.4 ps and hold -19.1 ps.
The worst setup paths are the request inputs of port 0 into its entries,
where hold repair at FF put two HB4 delay cells (208 ps at SS) on each input.
These figures are on the tree with estimated wires; the routed figures can
differ, as they did on c7740a2.

Reorder macros at 20 um
-----------------------

The same placement had the reorder macros 20 um from the north partitions'
edges. A global route of two iterations on its tree (run for the congestion
map only) left 4,596 gcells of overflow, 98% of it horizontal on M4 and M6, in
the band of the reorder macros (y = 180 to 270 um) on both sides of the spine.
The partitions' pins and the spine's logic then both route horizontally
through the macros' band. The macros stand at 6 um again.

.. code-block:: text

   M4              848506        355052           41.84%             5 /  0 / 2408
   M6             1113752        182573           16.39%             8 /  0 / 1725
   Total          6474388       1877151           28.99%            20 / 10 / 4596
