Runs
====

Each row is one run of the flow that decided something. Placement rows are
timed at the slow corner with estimated parasitics and ideal clocks, so their
figures are estimates. Rows from the clock tree on are timed at SS and FF
together with propagated clocks, and routed rows on extracted parasitics.
The DRC count is the detailed router's.

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``ils_slice``, 4c5861b
     - placement
     - -777.8
     - -90,948
     - +14.2
     - 0.099
     - not run
     - 103.2 x 134.5 um, 26,592 cells
     - ``ils_slice-place.rst`` (first placement)
   * - ``lajes_ils``, 4c5861b
     - placement
     - -630.9
     - -553,648
     - +11.5
     - 0.100
     - not run
     - 266.5 x 279.7 um, 44,757 own cells
     - ``lajes_ils-place.rst`` (first placement)
   * - ``ils_slice``, c3a6502 (depth 12)
     - placement
     - -76.3
     - -399.3
     - +14.2
     - not read
     - not run
     - 32,478 cells
     - ``ils_slice-place.rst`` (fill slot select)
   * - ``ils_slice``, 6543265 (depth 12)
     - placement
     - +11.4
     - 0
     - +14.1
     - not read
     - not run
     - 108.9 x 141.5 um, 33,357 cells
     - ``ils_slice-place.rst``
   * - ``ils_slice``, 6543265 with depth 4
     - placement
     - +14.6
     - 0
     - +11.1
     - not read
     - not run
     - 103.2 x 134.5 um, 27,378 cells
     - ``ils_slice-place.rst``
   * - ``ils_slice``, 053e51a (CI flow run)
     - placement
     - +9.9
     - 0
     - +11.6
     - not read
     - not run
     - 104.5 x 136.1 um, 28,978 cells
     - ``ils_slice-place.rst``
   * - ``lajes_ils``, 6543265 with depth 4
     - placement
     - -787.7
     - -546,066
     - +12.9
     - not read
     - not run
     - 266.5 x 279.7 um, 44,903 own cells
     - ``lajes_ils-place.rst`` (rerun)
   * - ``lajes_ils``, af8cce2
     - placement
     - -425.0
     - -165,682
     - +11.5
     - 0.0995
     - not run
     - 269.1 x 284.0 um, 47,992 own cells
     - ``lajes_ils-place.rst`` (miss stage and return path in two stages)
   * - ``ils_slice``, 9a9ccbe
     - placement
     - -2.4
     - -2.4
     - +13.8
     - not read
     - not run
     - 28,674 cells
     - ``lajes_ils-rate.rst``
   * - ``lajes_ils``, 9a9ccbe
     - power grid (failed, ``PDN-0179``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 268.3 x 281.9 um, 54,304 own cells
     - ``lajes_ils-rate.rst``
   * - ``ils_slice``, db8a4d5 to 3da48d3
     - global route
     - -3.8
     - -5.6
     - +5.5
     - 0
     - not run
     - 38,945 cells, 58%
     - ``ils_slice-route.rst``
   * - ``ils_slice``, ce3b4d2 (first repair on extracted wires)
     - GDS, sign-off
     - +3.0
     - 0
     - +4.8 (sign-off -1.7)
     - 0
     - 0
     - 38,949 cells, 58%
     - ``ils_slice-route.rst``
   * - ``ils_slice``, 52d3a6f (second repair on extracted wires)
     - GDS, sign-off
     - +3.1
     - 0
     - +9.3 (sign-off -0.9)
     - 0
     - 0
     - 104.5 x 136.1 um, 39,059 cells, 58%
     - ``ils_slice-route.rst``
   * - ``ils_slice``, 07edb4d (rate RTL), flow of 79a00cd
     - clock tree
     - +2.2
     - 0
     - +5.6 (4,896 hold buffers)
     - not read
     - not run
     - 28,374 cells at synthesis
     - ``ils_slice-route.rst`` (second route)
   * - ``ils_slice``, same run
     - global route
     - -54.9
     - -687.2
     - -56.8 (``RSZ-0064``)
     - 0
     - not run
     -
     - ``ils_slice-route.rst`` (second route)
   * - ``ils_slice``, same run
     - detailed route
     - -49.4
     - -604.2
     - -37.8
     - 0
     - not read
     -
     - ``ils_slice-route.rst`` (second route)
   * - ``ils_slice``, 07edb4d (rate RTL), own tree of a1e5c1c
     - detailed route, GDS, sign-off (repair after routing stopped)
     - -11.7 (sign-off -13.9)
     - -26.0
     - -20.1 (sign-off -11.9)
     - 0
     - 0
     - 4,990 hold buffers at the tree, 522 delay buffers
     - ``ils_slice-route.rst`` (third route)
   * - ``ils_slice``, same databases, repair of a3912cb
     - repair after routing, GDS
     - -16.2
     - -34.5
     - +7.5
     - not read
     - 0
     - 550 hold buffers, 562 cells legalized
     - ``ils_slice-route.rst`` (repair after routing)
   * - ``ils_slice``, same databases, repair of 9e841a4
     - repair after routing, GDS, views, sign-off
     - +0.8 (sign-off -16.2)
     - 0 (sign-off -111.3)
     - +7.6 (sign-off passes)
     - not read
     - 0
     - 567 hold buffers, 588 cells legalized, 9 threshold voltage swaps
     - ``ils_slice-route.rst`` (repair after routing)
   * - ``ils_slice``, same databases, repair of ffc1a2b
     - repair after routing (stopped in fill)
     - -43.2
     - -81.4
     - +8.0
     - not read
     - 0
     - 413 hold buffers, 3 threshold voltage swaps
     - ``ils_slice-route.rst`` (repair after routing, third run)
   * - ``lajes_ils``, cd7d061
     - placement; tree failed (``DPL-0036``)
     - -760.1
     - -694,217
     - +11.7
     - not read
     - not run
     - 268.3 x 281.9 um, 58,189 cells at synthesis
     - ``lajes_ils-cts.rst``
   * - ``lajes_ils``, a7296ba
     - placement
     - -375.2
     - -225,590
     - +24.5
     - not read
     - not run
     - 268.3 x 281.9 um, 66,824 cells in the scan netlist
     - ``lajes_ils-place.rst`` (registered offers at the crossbar)
   * - ``lajes_ils``, a7296ba with the flow of bf37ed4
     - placement; tree failed (``DPL-0036``, 978 cells)
     - -364.3
     - -221,016
     - +25.4
     - not read
     - not run
     - 70.5% start utilization of the top's own area
     - ``lajes_ils-cts.rst``
   * - ``lajes_ils``, d3879aa
     - placement
     - -10.6
     - -10.6
     - +23.8
     - 0.099
     - not run
     - 278.6 x 281.9 um, 64,697 cells in the scan netlist
     - ``lajes_ils-place.rst`` (port reset, ready pins and registered
       requests)
   * - ``lajes_ils``, 7bc2d3a on the RTL of a7296ba, routed partition views
     - clock tree, hold repair stopped at 40% (RSZ-0064)
     - -239.3
     - -306,083
     - -164.7
     - not read
     - not run
     - 278.6 x 281.9 um, 61.1% start utilization, 16,148 hold buffers
     - ``lajes_ils-cts.rst`` (partition taps delayed)
   * - ``lajes_ils``, 2b16297, routed partition views
     - placement
     - -70.6
     - -259.0
     - +23.8
     - not read
     - not run
     - 60.5% start utilization
     - ``lajes_ils-cts.rst`` (clock tree on the registered requests)
   * - ``lajes_ils``, same run
     - clock tree
     - -10.7
     - -255.6
     - -92.0
     - not read
     - not run
     - 14,466 hold buffers
     - ``lajes_ils-cts.rst`` (clock tree on the registered requests)
   * - ``lajes_ils``, 2b16297 tree, 70 um spine
     - global route, 3 overflow iterations
     - not read
     - not read
     - not read
     - 25,095 gcells
     - not run
     - 278.6 x 281.9 um
     - ``lajes_ils-route.rst`` (overflow south of the parked-request macros)
   * - ``lajes_ils``, c44d6b7, 84 um spine
     - placement
     - -40.0
     - -122.5
     - +24.1
     - not read
     - not run
     - 292.5 x 281.9 um, 51.5% start utilization
     - ``lajes_ils-route.rst`` (fixes)
   * - ``lajes_ils``, same run
     - clock tree
     - -3.1
     - -6.1
     - -61.7
     - not read
     - not run
     - 11,731 delay cells for hold (8.71% of cell area)
     - ``lajes_ils-route.rst`` (fixes)
   * - ``lajes_ils``, e177d3b
     - global route, no repair
     - -96.0
     - -272.9
     - -76.4
     - 111 gcells
     - not run
     - 292.5 x 281.9 um
     - ``lajes_ils-route.rst`` (global and detailed routing)
   * - ``lajes_ils``, same run
     - detailed route and fill, no repair after routing
     - -48.3
     - -639.2
     - -101.3
     - none
     - 0
     - 85,145 own cells
     - ``lajes_ils-route.rst`` (global and detailed routing)
   * - ``ils_slice``, 288a6a5 (new grid rebuild, ports kept at size)
     - repair after routing, GDS, views, sign-off (worktree)
     - -18.8 in the final report (sign-off -0.5)
     - not read
     - +9.0 (sign-off passes)
     - not read
     - 0
     - 104.1 x 135.5 um
     - ``ils_slice-route.rst`` (ECO on the routed database)
   * - ``ils_slice``, ECO of c7a311c on that layout
     - ECO on the routed database, GDS, views, sign-off (SIGNOFF PASS)
     - +7.4 (sign-off +7.4)
     - 0
     - +1.8 (sign-off +3.3)
     - not read
     - 0
     - 37 hold buffers, 2 tree cells moved, 1 clock gate to SLVT
     - ``ils_slice-route.rst`` (ECO on the routed database)
   * - ``lajes_ils``, 288a6a5 (new grid)
     - repair after routing with full reroute, GDS, sign-off (worktree)
     - -55.3 in the final report (sign-off -56.1)
     - -714.8
     - -50.0 (sign-off -45.1)
     - 26 gcells
     - 0
     - 59,937 own cells (sign-off count)
     - ``lajes_ils-route.rst`` (repair after routing on the new grid)
   * - ``lajes_ils``, ECO of c7a311c on that layout
     - ECO on the routed database (first run)
     - -564.6 routed
     - -14,261.6
     - -31.6
     - not read
     - 0
     - 750 delay cells for hold
     - ``lajes_ils-route.rst`` (ECO on the routed database)
   * - ``lajes_ils``, second ECO run
     - ECO, fill, GDS, sign-off (worktree, stopped after IR)
     - -85.6 (sign-off -103.5)
     - -657.9
     - -42.0 (sign-off -42.0)
     - not read
     - 0
     - 965 buffers for hold
     - ``lajes_ils-route.rst`` (ECO on the routed database)
   * - ``lajes_ils``, ECO of a18cb3d
     - ECO on the routed database (third run, stopped in its slew swaps)
     - -213.9 routed
     - -2,429.4
     - -138.0
     - not read
     - 0
     - 2,104 delay cells at hold pins
     - ``lajes_ils-route.rst`` (ECO on the routed database)
   * - ``lajes_ils``, ECO of a3a2037
     - ECO, fill, GDS, sign-off (SIGNOFF FAIL, 22 checks pass)
     - -247.5 (sign-off -238.4)
     - -1,212.2
     - -4.3 (sign-off -4.3)
     - not read
     - 0
     - 2,122 delay cells at hold pins, 27 buffers for slew
     - ``lajes_ils-route.rst`` (ECO on the routed database)
   * - ``lajes_ils``, 2bbe118 with the request entry box
     - global route, then stopped in detailed routing
     - -183.3
     - -4,716.0
     - -384.6
     - 136 gcells
     - not run
     - one gated branch clocked at 988.9 ps
     - ``lajes_ils-place.rst`` (Request entry registers near their pins)
   * - ``ils_slice``, build from an empty folder at 2bbe118
     - GDS, views, sign-off (SIGNOFF PASS, 28 checks)
     - +7.4 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - not read
     - 0
     - 104.1 x 135.5 um; 80 min to GDS at six threads
     - ``ils_slice-route.rst`` (Build from an empty build folder)
   * - ``lajes_ils``, build from an empty folder at c5fff86
     - GDS, sign-off (SIGNOFF FAIL, 23 checks pass)
     - -135.0 final (sign-off -154.2)
     - -991.6
     - -59.5 (sign-off -59.5)
     - 37 gcells
     - 0
     - 292.5 x 281.9 um; repaired route kept without an ECO
     - ``lajes_ils-route.rst`` (Build from an empty build folder)
   * - ``lajes_ils``, ECO of f4f0860 on the repaired route of that build
     - GDS, sign-off (SIGNOFF FAIL, 25 checks pass)
     - -161.9 final (sign-off -161.9)
     - -736.1
     - -10.9 (sign-off -10.95, FF)
     - not read
     - 0
     - 1,217 delay cells, 349 buffers for slew; every net routed again
     - ``lajes_ils-route.rst`` (ECO with estimated wires on changed nets)
   * - ``lajes_ils``, second ECO round on that layout
     - detailed route of the changed nets, stopped
     - +0.7 estimated
     - 0 estimated
     - +8.0 estimated
     - not read
     - 709 after 30 passes
     - 460 HB1 cells, 65 buffers, 6 repeaters
     - ``lajes_ils-route.rst`` (ECO with estimated wires on changed nets)
   * - ``lajes_ils``, ECO of 789b34f (clock wires kept)
     - GDS, sign-off (SIGNOFF FAIL, 25 checks pass)
     - -143.4 final (sign-off -143.4)
     - -629.0
     - -10.6 (sign-off -10.6, FF)
     - not read
     - 0
     - as the row before last, clock nets' wires kept
     - ``lajes_ils-route.rst`` (ECO with estimated wires on changed nets)
   * - ``lajes_ils``, second ECO round of d1f989d on that layout
     - GDS, sign-off on the views without wire (SIGNOFF FAIL)
     - -2.7 session (sign-off -2.1, SS)
     - not read
     - -2.1 (sign-off -2.05, FF)
     - not read
     - 0
     - 4 port register clocks moved, 19 repeaters, 17 delay cells; 201 nets
       routed
     - ``lajes_ils-route.rst`` (Second and third ECO rounds on the changed
       nets)
   * - ``lajes_ils``, third ECO round of d1f989d
     - GDS, sign-off on the views without wire (SIGNOFF FAIL, 25 checks pass)
     - +1.3 (sign-off +1.3)
     - 0
     - +2.5 (sign-off +2.5)
     - not read
     - 0
     - 1 repeater, 17 HB1 cells; 212 nets routed
     - ``lajes_ils-route.rst`` (Second and third ECO rounds on the changed
       nets)
   * - ``lajes_ils``, third ECO round run again at 7b7b3e8
     - GDS, sign-off on the views with wire (SIGNOFF FAIL, 25 checks pass;
       SIGNOFF OPEN, 26 checks pass, at 8e58d95 with their slew limit)
     - +1.3 on the old views; sign-off -369.0 on the new
     - -27,630 (sign-off, SS)
     - +3.2 (sign-off +0.9, FF)
     - not read
     - 0
     - 1 repeater for capacitance, 2 for slew, 17 HB1 cells; 220 nets routed
     - ``lajes_ils-route.rst`` (Capacitance pin and partition views without
       wire)
   * - ``lajes_ils``, build on the views with wire, no slew limit on them
     - global route, stopped
     - -210.9
     - -2,027.1
     - -110.8
     - 4
     - not run
     - -184.5 ps after placement, -46.0 ps after the tree
     - ``lajes_ils-route.rst`` (Top build on the views with wire)
   * - ``lajes_ils``, build on the views with wire and slew limit
     - repair after routing, lost with its machine
     - -239.7 before the repair (-235.5 at global route)
     - -3,350.7
     - -136.5
     - 37
     - 0
     - -31.9 ps after placement, -0.9 ps after the tree
     - ``lajes_ils-route.rst`` (Rebuild on a new machine, on the partition
       views with wire)
   * - ``ils_slice``, rebuild on a new machine, 558d21a
     - GDS, sign-off (SIGNOFF FAIL, 26 checks pass, at 284c6bd)
     - +3.2 (sign-off +3.2)
     - 0
     - +9.9 (sign-off +10.0, FF)
     - not read
     - 0 after routing, 1,382 after its repair, 83 after the ECO
     - 2 input buffers over the slew limit; 28,446 cells in synthesis
     - ``ils_slice-route.rst`` (Rebuild on a new machine, with a repeater
       ECO)
   * - ``ils_slice``, repeater ECO routing every net, c340e6b
     - GDS, sign-off (SIGNOFF PASS, 27 checks pass)
     - +4.2 (sign-off +4.3)
     - 0
     - +7.7 (sign-off +7.2, FF)
     - not read
     - 0
     - 2 repeaters; 37,295 nets routed again
     - ``ils_slice-route.rst`` (Rebuild on a new machine, with a repeater
       ECO)
   * - ``lajes_ils``, rebuild on the views with wire, 558d21a and d19e719
     - repair after routing
     - -65.0 (-159.9 before the repair, -128.9 at global route)
     - -339.2
     - -37.7
     - 6 (53 in the repair's route)
     - 0
     - -64.5 ps after placement, -4.4 ps after the tree
     - ``lajes_ils-route.rst`` (Rebuild on a new machine, on the partition
       views with wire)
   * - ``lajes_ils``, the same rebuild's ECO rounds and final stage, c7740a2
     - GDS, sign-off (SIGNOFF FAIL, 24 checks pass)
     - -1,216.9 (sign-off -1,216.9; -496.5 and -260.6 after the first two
       rounds)
     - -88,084.2
     - -29.3 (sign-off -29.3, FF)
     - not read
     - 0, 9,475 and 2 after the three rounds
     - 228 nets over 50 um beyond their half-perimeter; clock skew 189.1 ps
       on the target script
     - ``lajes_ils-route.rst`` (ECO rounds and sign-off on the partition
       views with wire)

   * - ``lajes_ils``, 100 um spine, slot and return regions (trial)
     - global route
     - -1,440.2 (-83.8 placed, -68.2 after the tree)
     - -1,138,399
     - -455.7
     - 67,128
     - not run
     - 308.4 x 281.9 um; 2,018,683 um of global route
     - ``lajes_ils-spine.rst`` (Offer slots and return buffers beside their
       slices)
   * - ``lajes_ils``, 100 um spine, lane-register regions (trial)
     - placement
     - -189.8
     - -23,940
     - +11.2
     - not run
     - not run
     - 308.4 x 281.9 um
     - ``lajes_ils-spine.rst`` (Lane registers beside their slices)
   * - ``lajes_ils``, 100 um spine, entry and fill regions, reorder macros
       at 20 um (trial)
     - clock tree, then two global-route iterations
     - -50.9 placed, -98.0 after the tree
     - -21,045 after the tree
     - -116.1
     - 4,596 after two iterations
     - not run
     - insertion 732.2 ps on the tree (SRAMs on a leaf's input net)
     - ``lajes_ils-spine.rst`` (Clock tree and scan on the new placement)
   * - ``lajes_ils``, the same placement, SRAM clock buffers (trial)
     - clock tree
     - -58.4
     - -1,476.4
     - -19.1
     - not run
     - not run
     - tap spread 1.0, insertion 526.4, skew 69.3 ps, hold-buffer area 2.03%
     - ``lajes_ils-spine.rst`` (Clock tree and scan on the new placement)

   * - ``lajes_ils``, 100 um spine, flow of 0b0dff5
     - sign-off (SIGNOFF FAIL, 24 checks pass); final stage on the detailed
       route, the ECO stage's route stopped
     - -57.5 (-11.7 at global route after repair; TT +73.7, FF +123.1)
     - -1,126
     - -21.7 (FF)
     - 0
     - 0 (ECO route: 73,065, 43,765 and 75,203 in its first passes)
     - 308.4 x 281.9 um, 86,945 um2; skew 71.4 ps, insertion 538.2 ps,
       hold-buffer area 2.11%
     - ``lajes_ils-spine.rst`` (Routed top on the 100 um spine)

   * - ``lajes_ils``, the same route, ECO routing every net on its kept
       global route (trial at 12 threads)
     - ECO stage
     - -14.0 (+0.3 on estimated wires before the route)
     - -15.4
     - -8.9 after the swaps, +4.7 before them
     - not read
     - 0 (49,547, 10,964, 9,483, 584, 69, 15, 15, 0)
     - 2,543 s for the stage, 1,876 s of it detailed route
     - ``lajes_ils-spine.rst`` (ECO route on kept global routes)

   * - ``ils_slice``, release 1.0 (5fd0fbd, ``make signoff`` from a fresh
       clone, 8 threads)
     - sign-off (SIGNOFF FAIL, 26 checks pass; electrical fails on one slew
       pin)
     - +10.6 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - not read
     - 0
     - 104.1 x 135.5 um, 36,524 cells placed
     - ``release-1.0.rst``
   * - ``lajes_ils``, release 1.0 (the same run, 12 threads)
     - sign-off (SIGNOFF FAIL, 25 checks pass)
     - -83.4 (sign-off, SS; -59.0 at global route, +0.8 in the ECO before
       its route)
     - -522.4
     - +1.7 (sign-off, FF)
     - 0
     - 0 (ECO: 48,208, 11,137, 9,600, 600, 22, 7, 3, 3, 0)
     - 308.4 x 281.9 um, 78,446 cells placed
     - ``release-1.0.rst``

   * - ``ils_slice``, release 1.0's routed partition, ECO splitting every
       data load over 270 ps (trial at 8 threads)
     - ECO stage
     - +5.9
     - 0
     - -5.8 (shift links)
     - not read
     - 0 (10,387, 2,159, 1,583, 80, 11, 4, 4, 0)
     - 1,344 s for the stage
     - ``eco-legal-places.rst``
   * - ``ils_slice``, the same with clock wires kept (trial)
     - ECO stage
     - +6.3
     - 0
     - -5.6 (shift links)
     - not read
     - 0 (7 passes)
     - 1,471 s
     - ``eco-legal-places.rst``
   * - ``ils_slice``, the same ECO splitting only loads of ports,
       partitions and SRAMs (52a6587)
     - ECO stage
     - +2.9
     - 0
     - +7.8
     - not read
     - 0 (10,375, 2,236, 1,657, 81, 18, 7, 0)
     - 1,393 s
     - ``eco-legal-places.rst``
   * - ``lajes_ils``, release 1.0's routed top, ECO with each step at legal
       places (52a6587 at 6 threads, on release 1.0's partition views)
     - ECO stage
     - -74.6 (-21.0 at legal places, scan_in paths only)
     - -458.8
     - -0.0
     - not read
     - 0 (47,814, 10,912, 9,372, 482, 33, 12, 10, 10, 0)
     - 4,116 s for the stage
     - ``eco-legal-places.rst``

   * - ``ils_slice``, build of 52a6587 (``make signoff`` from a fresh
       clone, 8 threads)
     - sign-off (SIGNOFF PASS, 27 checks)
     - +3.5 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - not read
     - 0
     - 104.1 x 135.5 um, 36,578 cells placed
     - ``build-52a6587.rst``
   * - ``lajes_ils``, build of 52a6587 (the same run, 12 threads)
     - sign-off (SIGNOFF FAIL, 26 checks pass)
     - +5.4 (sign-off, SS; -51.5 at global route, -26.7 after the ECO's
       route)
     - 0
     - -1.7 (sign-off, FF)
     - not read
     - 0 (ECO: 49,296, 10,659, 9,458, 535, 40, 5, 0)
     - 308.4 x 281.9 um, 78,373 cells placed
     - ``build-52a6587.rst``
   * - ``ils_slice``, build of d545e8f (``make slice-final`` and
       ``slice-views`` at 968d366, 8 threads)
     - sign-off (SIGNOFF PASS, 28 checks)
     - +6.1 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - not read
     - 0
     - 104.1 x 135.5 um, 36,554 cells placed
     - ``build-d545e8f.rst``
   * - ``lajes_ils``, build of d545e8f (``make top-final``, 12 threads)
     - sign-off (SIGNOFF FAIL)
     - -2,450.1 (sign-off, SS; -31.5 at global route, -96.9 after the
       detailed route, -3,141.2 after the ECO's route)
     - -61,940
     - -7.5 (sign-off, FF)
     - 0 at global route; the ECO's incremental route ended congested
     - 0 (ECO: 52,042, 11,535, 9,885, 699, 134, 35, 14, 14, 1, 0)
     - 308.4 x 281.9 um, 79,125 cells placed
     - ``build-d545e8f.rst``

   * - ``lajes_ils``, build of 260b00b (``make top-final`` from the clock
       stage at cc1c2da, 12 threads; ``make top-eco-resume`` and ``make
       top-final TOP_FINISH_SOURCE=eco`` at 260b00b)
     - sign-off (SIGNOFF FAIL)
     - -74.2 (sign-off, SS; -44.6 at global route, -114.0 after the
       detailed route, -122.3 after the ECO's route)
     - -991.4
     - +0.2 (sign-off, FF)
     - 0 in both global routes
     - 10 (ECO: 49,585, 13,749, 11,507, 1,503, 555 and on to 10 after 30
       passes)
     - 308.4 x 281.9 um, placement of d545e8f
     - ``build-260b00b.rst``
   * - ``lajes_ils``, build of 5349f68 (``make top-eco-close`` and ``make
       top-final`` at 5349f68, 12 threads, on the ECO database of 260b00b)
     - sign-off (SIGNOFF OPEN, 27 checks)
     - -26.6 (sign-off, SS; -72.3 before the closing ECO, -16.8 at its
       legal places, -27.1 after its route)
     - -128.9
     - +1.1 (sign-off, FF)
     - no congestion in the closing ECO's incremental route
     - 0 (closing ECO: 6,567, 847, 614, 219, 117, 89 and on to 0 after 17
       passes)
     - 308.4 x 281.9 um, placement of d545e8f
     - ``build-5349f68.rst``

   * - ``lajes_ils``, build of 98bdf75 (the closing ECO's two rounds of
       ``make top-eco-close`` and ``make top-final`` at 98bdf75, 12
       threads, on the ECO database of 260b00b)
     - sign-off (SIGNOFF PASS, 29 checks)
     - +2.3 (sign-off, SS; -72.3 before the closing ECO, +6.2 at its first
       round's legal places, -29.2 after that round's route, +2.3 after the
       second's)
     - 0
     - +3.8 (sign-off, FF)
     - no congestion in the closing ECO's incremental routes
     - 0 (first round: 7,608, 1,079, 777 and on to 0 after 14 passes;
       second round: 938, 184, 124, 17, 17, 0)
     - 308.4 x 281.9 um, placement of d545e8f
     - ``build-98bdf75.rst``

``build-98bdf75.rst`` records the closing ECO in two rounds,
``build-5349f68.rst`` records the closing ECO on the routed top,
``build-260b00b.rst`` records the build with mirrored tap buffers and the
ECO's full global route,
``build-d545e8f.rst`` records the build with the register-port mend and
the H-tree on M6 and M7,
``lajes_ils-rate.rst`` records the changes that raised the workload rate,
``lajes_ils-credit-return.rst`` the workload rate against the fill credit
return time,
``lajes_ils-route.rst`` the top's congestion and routing,
``lajes_ils-cts.rst`` the first clock trees of the top, and
``lajes_ils-spine.rst`` the trials on the 100 um spine, and
``release-1.0.rst`` the release run, ``eco-legal-places.rst`` the ECO
changes after it, and ``build-52a6587.rst`` the build that carries them. ``history.rst`` keeps
the project's run history in prose. The other records in this folder explain single flow faults: the threshold
voltage mix at synthesis (``ils_slice-vt-mix.rst``) and the scan nets after
the swap (``ils_slice-scan-nets.rst``).
