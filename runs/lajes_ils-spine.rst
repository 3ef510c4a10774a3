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

Routed top on the 100 um spine
------------------------------

The last trial's flow (commit 0b0dff5, with the reorder macros at 6 um) ran
from the floorplan through detailed routing in a copy of the build at 12
threads (3 for the clock stage). Setup and hold were repaired on the global
route.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - -57.3
     - -379.6
     - +10.9
     - 82% of the core with the partitions
   * - clock tree and repair
     - -35.5
     - -1,349.1
     - +1.1
     - 3,121 hold buffers; links between leaves 13,025 to 1,685; two lockup
       latches
   * - global route, before repair
     - -46.6
     - -3,405.9
     - -1.1
     - 0 gcells of overflow, 1,203,690 um of wire
   * - global route, after repair
     - -11.7
     - -40.6
     - -18.9
     - 669 s for the stage
   * - detailed route, extracted
     - -57.5
     - -1,268.3
     - -18.6
     - 0 router violations, 1,734 s; 393 pins over the slew limit

On the tree the target scripts read tap spread 0.4 ps, insertion 534.7 ps,
skew 68.9 ps, north port registers from 30.0 ps early to 14.1 ps late, south
from 2.2 ps early to 10.6 ps late, hold-buffer area 2.06% and SLVT 1.3%, all
passing.

The worst setup paths after detailed routing run from the partitions'
result outputs into the result drains of port 1 (-57.5 ps from ``u_slice3``)
and into the crossbar's lane registers of slice 0 (-37.1 ps). The worst hold
paths are the request inputs into the entries at FF (-18.6 ps). The worst
slew is at the input of the ``reg_clk`` root buffer, 564.8 ps. ``reg_clk`` is
the first east pin, at y = 133.5 um, 2.1 um below the channel beside
``u_slice1``, so its wire runs over the partition to the spine (design review
T10).

The ECO stage on this route (``ECO_SOURCE=route``) repaired slew,
capacitance, hold (276 delay cells) and setup on estimated wires to WNS
+0.3 ps and hold +3.2 ps, legalized 974 cells with the others locked (74.4 um
at most), and dropped the wires of 7,556 nets whose pins changed or moved.
Its detailed route of those nets restarted twice on pins without an access
point (DRT-1231, the SE pins of two offer-slot registers), then read 73,065,
43,765 and 75,203 violations over its first three passes. It was stopped as
not converging. The final stage then ran on the detailed route itself
(``FINISH_SOURCE=route``), so the layout that was signed off is the detailed
route without an ECO, which the flow's ``top-final`` target does not build.

Sign-off of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lajes_ils.toml -j 12 --record`` at 0b0dff5 on that
layout (1,490 s for its longest check, DRC):

.. code-block:: text

   OPEN  slack        35 of 42 items passed
   FAIL  electrical   7 of 14 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  routing      6 of 7 items passed
   FAIL  clocks       16 of 17 items passed
   SIGNOFF FAIL lajes_ils (not signed off): 24 passed; failed: structure, routing, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - c7740a2 (84 um spine, three ECO rounds)
     - 0b0dff5 (100 um spine, no ECO)
   * - setup SS / TT / FF (ps)
     - -1,216.9 / -920.2 / -801.5
     - -57.5 / +73.7 / +123.1
   * - hold SS / TT / FF (ps)
     - -11.8 / -17.5 / -29.3
     - -18.6 / -19.1 / -21.7
   * - slew pins over 320 ps at SS
     - 74 (worst 2,464 ps)
     - 393 (worst 564.8 ps)
   * - capacitance drivers over the limit
     - 5
     - 0
   * - register clock slew at TT
     - 124.2 ps
     - 55.7 ps
   * - router violations
     - 2
     - 0
   * - clock skew (sign-off), port skew
     - 221.1 ps, 35.9 ps
     - 78.1 ps, 30.6 ps
   * - cells placed, cell area
     - 92,317, 14,610.7 um2
     - 77,436, 13,178.6 um2
   * - die
     - 82,440 um2
     - 86,945 um2

A run of ``--only structure,electrical,routing,clocks,slack,size`` on the same
layout after the corrections read structure, routing, clocks and size as
passing and slack and electrical as OPEN (SIGNOFF PARTIAL).

Routing and clocks failed only on pending rows under which nothing failed,
and electrical also on the capacitance row. Structure failed on the two
lockup latches, which ``signoff/lajes_ils.toml`` did not list. The rows and
the listing were corrected after the run. On the same layout the project's
scripts read tap spread 0.4 ps, insertion 538.2 ps, skew 71.4 ps (flat timing
564.6 ps and 93.0 ps at SS), hold-buffer area 2.11%, SLVT 1.5%, north port
registers 31.6 ps early against 30 ps, and ``make top-scan-sim`` passed on
all four chains. Flat timing between registers read setup -112.0 ps at SS and
hold -3.8 ps at FF. The setup path is the sign-off's worst one, 54.4 ps worse
flat. Inside the partition, its output buffer (``output1644``, BUFx2) drives
39.6 fF of the top's wire to the pin at 264.0 ps of slew, and the top's first
repeater then takes 204.9 ps, which the partition's timing view does not
carry in full. The hold path at FF runs from ``fill_rsp_data_q[9]_reg`` into
``u_miss/fill_word[9]_reg``, inside the top; why flat timing reads it 3.8 ps
short while the top's sign-off does not was not traced.

.. code-block:: text

   u_slice3/u_results/res_valid_reg/QN      64.4   552.6
   u_slice3/output1644/Y (BUFx2)   39.6 fF  264.0 slew   71.5   637.0
   wire4541/Y (BUFx16f)                    204.9   842.0
   g_result[1].u_return/drained_q[49]_reg/D                 slack -112.0

ECO route in a session of its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To test whether the restarts came from pin access computed before the ECO's
edits in the same session, the ECO's edits were written to a database before
routing and the 8,347 unrouted nets were routed in a fresh session (a trial
copy of ``flow/eco.tcl``, not in the flow). The fresh session stopped on the
same two pins in the same order:

.. code-block:: text

   Dropped the wires of net5651 for g_port\[3\].u_input/g_slice\[1\].g_slot\[0\].word\[97\]_reg/SE, which has no access point
   Dropped the wires of net5399 for g_port\[0\].u_input/g_slice\[2\].g_slot\[1\].word\[120\]_reg/SE, which has no access point

So the pins lose their access in the edited layout itself, not in the
session. Neither register nor the cells beside it in its row moved between
the detailed route and the ECO's database. The cause was not found, and the
trial was stopped after the second restart.

ECO route on kept global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage ran again on the same detailed route (``route.odb`` of the flow of
0b0dff5), in a copy of the build at 12 threads, with ``eco_route_all_nets 1``
and ``eco_keep_clock_wires 0``: after the edits the stage drops the wire of
every net, clock nets included, and routes every net again on its global
route, which stays as it was for every net that the edits left alone. The
edits were the same as in the earlier trial (276 HB1 delay cells, 106 cells
resized and 7 buffers inserted by setup repair, 974 cells legalized with
unchanged cells locked; the largest move 74.4 um). The stage's own lines:

.. code-block:: text

   Timing at eco_placed: WNS 0.3 ps, TNS 0.0 ps, worst hold 3.2 ps
   Dropped the wires of 7556 nets whose pins changed or moved
   Dropped the wires of 70879 routed nets, whose global routes stay; 0 clock nets keep theirs
   Nets to route after the ECO: 79226
   [INFO DRT-0199]   Number of violations = 49547.
   [INFO DRT-0199]   Number of violations = 10964.
   [INFO DRT-0199]   Number of violations = 9483.
   [INFO DRT-0199]   Number of violations = 584.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:27:52, elapsed time = 00:31:16
   Timing at eco_routed: WNS -14.0 ps, TNS -43.8 ps, worst hold 4.7 ps
   Threshold voltage swaps: 11
   Timing at eco: WNS -14.0 ps, TNS -15.4 ps, worst hold -8.9 ps
   ECO on the routed database took 2543 s

No pin lost its access point, and the route converged as the first detailed
route had (45,594, then 10,627 and 9,553 violations). So the kept wires of
the unchanged nets were what left the scan pins without access in the
incremental route. The flow now routes every net in its ECO stage.

Three faults showed in this run's report, and each has a change in the flow:

- Hold at FF fell from +4.7 ps on the route to -8.9 ps after the threshold
  voltage swaps, on request inputs into the entry registers
  (``req3_data[17]`` through ``hold7109``, ``input1032`` and an ECO delay
  cell, with both buffers SLVT). The swaps after the route look at setup and
  slew only. The stage now puts back every swapped cell that lies on a path
  under 0 ps of hold (``eco_swap_hold_margin``). A session on this run's
  database, with the SLVT cells on the failing hold paths taken as swapped,
  put back four cells and read hold -9.2 ps before and -6.0 ps after; the
  two remaining endpoints had no swapped cell on their paths. How far the
  change goes on a real run is for the next run of the stage to show.
- The one slew miss, ``eco_clock_fix_49517/A`` at 345.3 ps (limit 320 ps),
  is the end of ``reg_clk``'s chain. The stage meant to split the 271 um
  from the pin to the root buffer into four; the second lookup of a new
  buffer by the name that it had been given found nothing (``STA-0363``,
  ``RSZ-3015``), since ``insert_buffer`` appends a number, so the chain kept
  its first buffer only. The stage now takes each new buffer as the driver of
  the load's net. A session on the route (``route.odb``) placed all four,
  with 35.2 ps at the last one's input on estimated wires.
- Setup at SS missed by 14.0 ps on ``scan_in[12]`` into ``u_slice2``'s scan
  input, through two wire buffers 61.2 ps apart, and by 1.4 ps on a request
  input. The setup repair had met them on estimated wires (+0.3 ps); the
  route of every net took 14.3 ps. No margin was added.

East pins at one-track pitch (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review finding T10 asks for the 118 east pins inside the 10.8 um
channel. A trial copy of the flow of 5fd0fbd set them at one-track pitch
(0.064 um on M6, 7.5 um for the run, centred on the channel) and ran
floorplan, power grid, placement, stitching, the clock stage and global route
at 6 threads, on the scan netlist and partition views of the build above.
``scripts/check_floorplan.tcl`` with its new east-pin check read ``FAIL east
pins in the channel 84 of 118 within 135.54 to 146.34 um`` on the placement of
0b0dff5 and ``PASS ... 118 of 118`` on the trial's.

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Build of 0b0dff5, 12 threads
     - Trial, 6 threads
   * - placement WNS, TNS
     - -57.3 ps, -379.6 ps
     - -57.9 ps, -386.9 ps
   * - clock stage WNS, hold
     - -35.5 ps, +1.1 ps
     - -54.2 ps, -2.9 ps
   * - global route WNS, hold (after repair)
     - -11.7 ps, -18.9 ps
     - -18.7 ps, -5.9 ps
   * - slew at ``clkbuf_0_reg_clk/A`` after the clock stage, after global
       route
     - 349.0 ps, not read
     - 356.1 ps, 338.2 ps

The worst paths at each stage are the same kinds as in the build (scan
outputs at placement, request inputs into the entries after the tree). The
trial ran at 6 threads and the build at 12, so their placements differ
beyond the pins, and the trial does not separate the pins' own effect on
timing from that. The pins fit
the channel, but the slew at the root of ``reg_clk`` stays: the tree's root
buffer stands among the register port's registers, over 100 um from the pin,
and the pin's driver alone drives that wire. The ECO stage's chain of clock
buffers on that net (fixed at 5fd0fbd) is what splits the wire. The trial
was not routed, and the floorplan change is not in the flow.
