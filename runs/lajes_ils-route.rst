lajes_ils: routing
==================

The top's first global routes (2b16297, adjustments of 0.25 and of 0.10 on
every layer) were still in their overflow iterations after two hours and
were stopped with the session. Their placement and tree are the ones of run
record "lajes_ils: clock tree on the registered requests".

Overflow south of the parked-request macros
-------------------------------------------

The same tree database was routed again with three overflow iterations and
congestion allowed, to read where the overflow stands. The placer had
reported that the top's cells need 74% of the free area (``GPL-0302``, target
density raised from 0.55 to 0.74), so the spine was placed as one uniform
block of cells:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.7400.
   M3              697982        464055           66.49%   0 /  7 / 6671
   M5              520951        329606           63.27%   1 /  7 / 7256
   Total          4545737       1994192           43.87%  17 / 23 / 25095

Of the 25,095 gcells of overflow, about 14,000 lie in a band 24 um high
(y = 80 to 104 um) across the spine, at the lower ends of the two
parked-request macros. The macros block M1 to M4 and take 33 um of the
spine's 70 um there, and their read outputs leave from the lowest 18 um of
their pin edges. The port offer slots, the crossbar and the miss buffers that
feed the south partitions are packed around them, and vertical demand in the
band exceeds M3, M5 and M7 together.

Fixes
-----

- The spine is 84 um wide. The top's cells then need 60% of the free area at
  placement, and the die is 292.5 x 281.9 um.
- Placement at the top asks for the routability-driven mode. Its log shows
  no routability pass on the 84 um spine, so the gain comes from the width.
- Each clock gate is moved to the centre of its registers before the tree is
  built, and gates whose registers arrive early are delayed by buffer chains
  to the top's median. Register arrivals at SS then span 434.1 to 462.6 ps
  from the 10th to the 90th percentile (median 445.6 ps), against 454.7 to
  519.5 ps before, and WNS after the tree went from -12.0 to -5.7 ps.
- Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  with buffer pruning off so that the repair sees them. With buffers alone
  it stopped at -102.0 ps after 12,941 buffers. On that database, a repair
  with the delay cells inserted 4,380 ``HB4xp67`` and met hold with its 10 ps
  margin.

The same three-iteration route on the 84 um spine:

.. code-block:: text

   M3              823837        474561           57.60%   1 /  3 / 382
   M5              612819        329952           53.84%   0 /  2 / 321
   M6              945461        195895           20.72%   4 /  0 / 988
   Total          5122876       1836884           35.86%  11 /  8 / 2055

The rest lies beside the parked macros (vertical) and along the partition
pin fields at both edges of the spine (horizontal).

Global and detailed routing
---------------------------

The tree stage at c44d6b7 (5 threads) used the delay cells for hold. Global
routing with an adjustment of 0.15 on every layer and 15 overflow iterations
left 111 gcells of overflow (89 on M6, 25 on M4). The repair that followed it
ran an incremental route that was still in its maze routing after more than
half an hour, on this and on the database with buffers for hold, so both
runs were stopped. The repair now waits for the extracted wires (e177d3b),
and the stage took 1,718 s at 4 threads.

.. code-block:: text

   Total          5716657       1847945           32.33%   5 /  1 / 111
   Timing at global_route: WNS -96.0 ps, TNS -272.9 ps, worst hold -76.4 ps

Detailed routing at 8 threads converged in twelve passes and 4,575 s, with a
peak of 17.1 GB:

.. code-block:: text

   violations after each pass: 47354 11250 9050 646 163 61 41 41 6 3 3 0
   Detailed route: 0 violations left
   Timing at route: WNS -48.3 ps, TNS -636.2 ps, worst hold -101.3 ps

The worst setup path runs from ``req1_data[90]`` to an entry register of
port 1, whose input buffer the placement left far from its pin. The worst
hold paths are shift links from the crossbar's lane words of slice 1 into
the offer slots of port 1 for slice 3, whose gated branch arrives about
170 ps after the crossbar registers.

.. image:: lajes_ils-route.png
   :width: 400
   :alt: Routed top

Sign-off
--------

The routed database went to fill, the final views and the GDS (merged with
the partition's GDS of 9e841a4) without the repair after routing, whose
incremental global route at the top was again still in its maze routing
after about 20 minutes and was stopped. ``signoff run signoff/lajes_ils.toml``
ran in full at 6487bc5 on that layout with the partition's views of
9e841a4 (their LEF and clock tree latency are those that the top was built
on):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  size         1 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 114 s
   FAIL  crossings    1 of 2 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 519 s
   FAIL  electrical   0 of 13 items passed, 520 s
   FAIL  slack        34 of 42 items passed, 523 s
   PASS  corners      11 of 11 items passed, 523 s
   PASS  coverage     4 of 4 items passed, 630 s
   PASS  lvs          7 of 7 items passed, 874 s
   PASS  bench        16 of 16 items passed, 876 s
   PASS  routing      6 of 6 items passed, 1061 s
   PASS  macros       15 of 15 items passed, 1106 s
   PASS  power        4 of 4 items passed, 1333 s
   FAIL  gatesim      0 of 24 items passed, 1364 s
   PASS  rtl          6 of 6 items passed, 1481 s
   FAIL  ir           0 of 2 items passed, 1590 s
   PASS  exceptions   3 of 3 items passed, 1863 s
   FAIL  clocks       13 of 16 items passed, 1863 s
   PASS  constrained  19 of 19 items passed, 1863 s
   PASS  sdc          21 of 21 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 2606 s
   FAIL  drc          3 of 5 items passed, 2630 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL lajes_ils (not signed off): 20 passed; failed: gatesim, size, crossings, ir, drc, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every miss has a row in ``signoff/pending``. The crossings check failed
because the top's configuration listed no crossing. The entries added after
the run (the register port's handshake and held data, and the raw resets)
pass in ``signoff run --only crossings``. The gate-level runs stop at time 0
on an assertion in the partition's RTL, which checks the partition's
credit counts while its reset is low. Sign-off starts the top's netlist at
random, so the partition can see reset low before the top's reset registers
have acted.

The DRC deck ran on 174 of the die's 870 windows. It found 74,363 V6
spacing markers in the power grid's via arrays, where the top joins its M5
straps and the partitions' M5 pins to M8, and 1,121 markers of the M6
maximum vertical width near the die's centre row, which were not examined.
Static IR drop, with each partition drawn at its own workload power, is
2.11% on VDD and 2.38% on VSS against 2%, worst inside the north-east
partition. The ``levels`` check stays open because the partition's own run
is open.

Flat timing
-----------

``make flat-timing`` read both final netlists with the top's SPEF and the
partition's SPEF on each of the four copies (OpenSTA, 2 threads, about two
minutes a run):

.. code-block:: text

   RESULT mode func corner SS setup WNS -561.5 ps TNS -277321.9 ps hold WNS -417.2 ps TNS -459133.6 ps
   RESULT mode func corner SS registers only: setup WNS -481.2 ps hold WNS -101.3 ps
   RESULT clk registers 35791 insertion 632.3 ps earliest 432.5 ps skew 199.8 ps
   RESULT mode func corner FF setup WNS -226.9 ps TNS -5507.4 ps hold WNS -258.9 ps TNS -285098.3 ps
   RESULT mode func corner FF registers only: setup WNS -226.9 ps hold WNS -85.5 ps
   RESULT clk registers 35791 insertion 397.0 ps earliest 262.8 ps skew 134.2 ps
   RESULT mode shift corner SS setup WNS 1174.0 ps TNS 0.0 ps hold WNS -417.2 ps TNS -459939.3 ps
   RESULT mode shift corner SS registers only: setup WNS 8575.8 ps hold WNS -101.3 ps
   RESULT mode shift corner FF setup WNS 2558.3 ps TNS 0.0 ps hold WNS -258.9 ps TNS -285649.2 ps
   RESULT mode shift corner FF registers only: setup WNS 8830.1 ps hold WNS -85.5 ps

Between registers, hold in the flat run equals the top's own run at SS and
FF (-101.3 and -85.5 ps), and the worst paths are the same shift links. Setup
is far worse flat (-481.2 ps at SS against -67.2 ps, and -226.9 ps at FF
where the top's own run passes): the fill broadcast from
the miss unit into the partitions is driven by one inverter per bit, and a
partition's input buffer switches 1.1 ns after that inverter. The top's own
run, which times the partition by its Liberty view, reads these paths as far
better, and why the view hides them was not examined. The ports in the flat run are timed against ideal clocks, so
their figures are not the specification's. Across both levels the latest
register clock arrives at 632.3 ps at SS, over the 595 ps bar, and the
spread is 199.8 ps, against 569.3 and 146.8 ps that the target script reads
on the top's tree with the partitions counted at their tap plus their view's
latency.

Repair after routing on the new grid
------------------------------------

The top was rebuilt at 7ddd908 and later from its grid onwards (run record
"lajes_ils: power grid"). Its global route ended with no overflow, and its
detailed route with no violations (WNS -98.6 ps, TNS -2,262.5 ps, hold
-114.0 ps on extracted wires). The repair after routing then added 140 clock
buffers for sinks over 58 ps of clock slew at SS, 149 buffers for slew and
2,363 for hold, and resized 35 cells for setup.

Its first incremental detailed route stalled: 60,388 violations after the
first pass, 14,502 after the seventh, and no change over the next 57 passes,
almost all shorts and end-of-line spacing in the spine. The repair now drops
every signal wire and routes the whole top again (26 gcells of overflow, no
violations after the detailed route).

.. code-block:: text

   Timing at route_repair: WNS -15.2 ps, TNS -269.9 ps, worst hold -53.8 ps
   Timing at final: WNS -55.3 ps, TNS -714.8 ps, worst hold -50.0 ps

Hold is worse after the full reroute than the repair's +5 ps, because the
repair timed its new nets without wires. A second hold round was not run.
The sign-off run of 288a6a5 on this layout (top only, on the partition views
of e494ca0) ends SIGNOFF FAIL with 21 checks passing:

.. code-block:: text

   PASS  ir           2 of 3 items passed (the stale pending row fails)
   FAIL  drc          3 of 5 items passed (both stale pending rows fail)
   fail setup/func/SS: -0.056132 ns, req3_data[96] to g_port[3].u_input/g_entry[1].word[96]_reg/D
   fail hold/func/SS: -0.045109 ns, req1_data[30] to g_port[1].u_input/g_entry[0].word[30]_reg/D
   fail slew/func/SS: 94 pins over; worst ...word[92]_reg/D 0.7755 ns (at most 0.32)
   fail slew/func/TT: 109.97 ps (at most 60), 1 of 18053 pins over
   fail port_skew/func/SS/clk: 0.058043 ns (at most 0.04715), 52 of 2161 port registers over

IR drop and both grid rules pass, and gate-level simulation passes 24 of 24.

ECO on the routed database
--------------------------

``flow/eco.tcl`` runs on the top's repaired and routed database of 288a6a5,
on the partition views of its own ECO, at 10 threads. It reads the repair's
extraction ahead of the SDC (flow timing before: WNS -56.3 ps, TNS -748.4
ps, hold -44.9 ps). All runs made the same first moves:

- Port skew: the 52 late port registers all hang on the gated clock of
  ``g_port[1].u_input/g_entry[0]``, whose root buffer drives a long wire to
  two of its four children (29 ps of wire and 96 ps of slew at SS). Seven
  leaf buffers of that subtree moved one level up, onto the root's net, 47.7
  to 52.9 ps earlier each, which took their registers from +51.8..+58.0 ps of
  the mean (459.7 ps at SS) to +1.4..+7.5 ps.
- Setup at the request ports: 12 buffers named ``hold*`` on failing setup
  paths were taken off where the fast corner's hold kept 15 ps.
- Clock slew: 8 clock buffers for sinks over 72 ps at SS.

The first run freed the delay cells for ``repair_timing -hold`` (750 cells
for 1,296 endpoints at a margin of 8 ps) and let setup repair remove
buffers. Its detailed route converged (no violations), but on extracted wires
setup fell to -564.6 ps: HB4 delay cells drove 34 to 44 fF of wire with up to
866 ps of slew at SS. The repair had timed their new nets without wires.

The second run used plain buffers (965 for the same endpoints) and kept
every buffer through setup repair. Routed, setup read -289.5 ps, and -85.6 ps
after 325 threshold voltage swaps: the hold buffers again sat on long nets,
as in ``g_port[1].u_input/_2122_`` (an OAI22x1 at 158, 54 um whose loads stand
80 um away), so the driver ran a wire to the buffer and the buffer a wire to
its load (221 ps in the BUFx2 at SS).

The third run (commit a18cb3d) puts an HB1 delay cell at each failing hold
pin instead, in up to four passes on one timing each, while the pin keeps 25
ps of setup: 2,104 cells for 1,296 pins (528, 174 and 109 pins still under
the margin before the second, third and fourth pass).
Its detailed route also converged (22 violations after one of the later passes,
none at the end), but on extracted wires:

.. code-block:: text

   Timing at eco_placed: WNS -15.1 ps, TNS -42.7 ps, worst hold -20.0 ps
   Timing at eco_routed: WNS -213.9 ps, TNS -2,429.4 ps, worst hold -138.0 ps

Both misses come from the first two moves, which every run made and which
the ECO timed without wires on the nets that they changed:

- The seven leaf buffers moved onto the root net of the port 1 entry 0
  clock made that net's wire far longer, and its registers now clock at
  640.9 ps at SS (the mean is about 460 ps): hold from ``req1_data[39]`` is
  -138.0 ps.
- The hold buffers taken off the request ports' paths had served as
  repeaters. ``req3_data[102]`` now reaches its registers through one BUFx2
  that drives 51 fF (339 ps of slew), and setup is -213.9 ps.

The run then stopped in its slew swaps on a clock buffer's name that holds
the hierarchy divider. The second run's layout, signed off from a worktree
build without the lock, read setup -103.5 ps at SS (18 endpoints), hold
-26.7, -31.6 and -42.0 ps at SS, TT and FF (18, 41 and 145 endpoints), 45
slew pins at SS and 3 capacitance pins; that run was stopped after its IR
check, so its clocks, DRC and gate-level results were not read.

The fourth run (commit a3a2037) keeps only the parts that change short nets
or none: delay cells at the failing hold pins, slew and capacitance repair,
setup repair and the clock gate swap. The clock moves, the hold buffer
removal and the clock sink rebuffering are left out at the top, so the 52
late port registers stay as they were.

The fourth run added 27 buffers for slew and capacitance and 2,122 HB1
cells at 1,295 failing hold pins (519, 190 and 118 still under the margin
before the second, third and fourth pass), and rerouted 8,294 nets (23,028
violations after the first pass, none after the fifth; 1,929 s in all):

.. code-block:: text

   Timing at eco_placed: WNS -13.3 ps, TNS -35.4 ps, worst hold -9.5 ps
   Timing at eco_routed: WNS -300.9 ps, TNS -2,617.9 ps, worst hold -4.3 ps
   Threshold voltage swaps: 133
   Timing at eco: WNS -247.5 ps, TNS -1,212.2 ps, worst hold -4.3 ps

Hold is nearly met, but setup is far worse once routed. The worst path ends
at ``g_port[1].u_input/g_slice[3].g_slot[1].word[43]_reg``, which
``g_port[1].u_input/_2187_`` (an OAI22x1 at 151.6, 137.4 um) reaches over 89
um of wire. Before the ECO that pin had +365.0 ps of setup and +40.9 ps of
hold at FF in sign-off, but the ECO's session, with SS and FF loaded
together, read it under its 8 ps margin and put an HB1 cell at it. The
rerouted net then reads 80.0 fF, and the OAI22x1 gives 1.53 ns of slew at
SS. The session read 1,295 pins under the margin where sign-off at FF had
found 473 failing, and why its fast corner reads so much worse than
sign-off's was not examined.

The sign-off run from this repository at db9b797, with the lock compared,
on the fourth run's layout and the partition of its own ECO, ends SIGNOFF
FAIL with 22 checks passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   fail setup/func/SS: -0.23842 ns, req3_data[97] to g_port[3].u_input/g_entry[0].word[97]_reg/D; 22 of 39575 endpoints miss
   fail hold/func/FF: -0.004304 ns, ...slice_buffer[3]...stored[34]_reg/QN to ...slice_buffer[1]...stored[58]_reg/SI; 4 of 39531 endpoints miss
   fail slew/func/SS: 75 pins over; worst g_port[1].u_input/g_slice[3].g_slot[1].word[43]_reg/D 1.53 ns (at most 0.32)
   fail gatesim final/test=workload: fails from seed2: ils_slice_issue.v:103: Assertion failed in lajes_ils_tb.dut.u_u_slice0.u_issue
   fail macros lef/ils_slice: 11 differences from the LEF that the layout was made with
   fail port_skew/func/SS/clk: 0.058967 ns (at most 0.04715), 52 of 2161 port registers over
   fail slew/func/TT: 113.11 ps (at most 60), 1 of 18053 pins over
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed (1.43%)
   fail pending/ils_slice: nothing fails under the pending row lajes_ils:levels:ils_slice: remove the row
   SIGNOFF FAIL lajes_ils (not signed off): 22 passed; failed: gatesim, macros, slack, levels, record; open: size, clocks, electrical

The levels failure is only the stale pending row, now removed. The layout
picture ``lajes_ils-route.png`` showed this layout; it now shows the layout
of "ECO with estimated wires on changed nets" below. The gate-level failure
appeared with this layout; whether the ECO's cells or the partition's new
views cause it was not examined.

Build from an empty build folder
--------------------------------

The top was built again from an empty build folder, on the views of the
partition built the same way (run record "ils_slice: scan, clock tree,
routing and sign-off", "Build from an empty build folder"). The ECO stage
keeps the repaired route (``eco_pass_through``, 2bbe118), because each of the
four ECO runs above came out worse in setup once routed.

A first run at 2bbe118 placed with a box for the request entry registers
and was stopped in its detailed route (run record "lajes_ils: placement",
"Request entry registers near their pins"). The stages from the floorplan
to the tree then ran at four threads on the scripts of c5fff86, which take
the box out, and ``make top-final THREADS=12`` went on from the global
route:

.. code-block:: text

   Timing at place: WNS -23.2 ps, TNS -76.9 ps, worst hold 24.1 ps
   Timing at cts_before_repair: WNS -24.6 ps, TNS -3,347.0 ps, worst hold -133.1 ps
   Timing at cts: WNS -3.1 ps, TNS -5.3 ps, worst hold -62.1 ps
   Total overflow after global routing: 37 gcells, all on M6
   Timing at global_route: WNS -119.8 ps, TNS -1,155.4 ps, worst hold -101.4 ps

After the tree, ``make targets-clock-top`` read a tap spread of 1.7 ps,
insertion of 569.4 ps and skew of 143.6 ps (against 15, 595 and 100 ps), and
``make targets-ports`` read the north port registers 11.4 ps early to 9.6 ps
late and the south ones 12.2 ps early to 18.0 ps late (against 30 ps). The
hold buffers after the tree take 8.74% of the top's cell area (11,762 cells)
against 8%. At c44d6b7 the same scripts read 569.3 ps, 146.8 ps, 8.71% and
port registers within 18.0 ps.

The detailed route converged in nine passes and 2,226 s at twelve threads
(violations after each pass: 43,567, 9,730, 8,117, 563, 76, 9, 5, 5, 0). The
repair after routing rerouted the whole top (3,079 s in all), the ECO stage
kept its route, and the final stage and the GDS followed; ``make top-final``
took 109 min 18 s from the global route on:

.. code-block:: text

   Timing at route: WNS -118.1 ps, TNS -2,244.2 ps, worst hold -127.8 ps
   Timing at route_repair_routed: WNS -223.6 ps, TNS -11,258.1 ps, worst hold -59.5 ps
   Timing at route_repair: WNS -171.6 ps, TNS -2,066.7 ps, worst hold -59.5 ps
   Timing at final: WNS -135.0 ps, TNS -991.6 ps, worst hold -59.5 ps

The worst setup paths run from ``req3_data[94]`` and its neighbours into the
entry registers of port 3. The wire buffer ``wire3844`` (BUFx16f) at the
pin drives 57.0 fF of wire straight to both entry registers, 254 ps of wire
delay and 763 ps of slew at their D pins at SS. The worst hold paths are
shift links between the two offer-slot branches of port 1 for slice 3.

``signoff run signoff/lajes_ils.toml --out build/signoff/lajes_ils -j 12
--record`` (signoff 1.6d) from c5fff86, with the lock compared, on this
layout and the partition of its own build, ended SIGNOFF FAIL with 23
checks passing, in about 28 minutes:

.. code-block:: text

   fail setup/func/SS: -0.15418 ns, req3_data[94] to g_port[3].u_input/g_entry[1].word[94]_reg/D; 41 of 39575 endpoints miss
   fail setup/func/TT: -0.094341 ns, same path; 2 endpoints miss
   fail setup/func/FF: -0.073729 ns, same path; 2 endpoints miss
   fail output_setup/func/SS: -0.000713 ns, u_slice0/scan_out[3] to scan_out[7]; 1 of 367 endpoints miss
   fail hold/func/SS: -0.051533 ns, g_port[1].u_input/g_slice[3].g_slot[0].word[71]_reg/QN to ...g_slot[1].word[71]_reg/SI; 21 endpoints miss
   fail hold/func/TT: -0.05834 ns, same path; 47 endpoints miss
   fail hold/func/FF: -0.059515 ns, same path; 266 endpoints miss
   fail slew/func/SS: 151 pins over; worst g_port[3].u_input/g_entry[0].word[94]_reg/D 0.7635 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_miss/_08291_/Y 93.44 fF (at most 92.16)
   fail slew/func/TT: 72.065 ps (at most 60), g_port[3].u_input/g_slice[2].g_slot[1].word[130]_reg/CLK; 5 of 18053 pins over
   fail cells: 59937 cells (at most 51000), buffers and ties aside
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed (1.43%)
   PASS  gatesim, macros, levels, lvs, bench, mutants, coverage, crossings, equiv, routing, power
   SIGNOFF FAIL lajes_ils (not signed off): 23 passed; failed: gatesim, macros, slack, clocks; open: size, electrical

The gatesim, macros and clocks failures beyond clock slew were only stale
pending rows: gate-level simulation passes 24 of 24, the partition's LEF
matches the one that the top was built with, and port skew passes (36.5 ps
worst at SS against 47.15 ps). Those rows were removed and the new misses
listed. ``signoff run signoff/lajes_ils.toml --only
slack,electrical,clocks,size`` with the new rows then found every failing
item under a row and no stale row in those checks (SIGNOFF PARTIAL, all four
open); a full run with the new rows was not made. Mean register clock
arrival is 450.7 ps at SS (against 595 ps) and
register clock skew 265.1 ps (against 100 ps). Against the fourth ECO layout
(a3a2037), setup at SS improved from -238.4 to -154.2 ps and fewer slew pins
fail at TT and FF, but hold is worse (-59.5 ps at FF against -4.3 ps) and
151 slew pins fail at SS against 75; against the repaired route of 288a6a5,
setup is worse (-56.1 ps there).

``make flat-timing THREADS=2`` on the two final netlists and SPEFs (9 min
21 s) read, between registers, setup -275.4 ps at SS and -95.2 ps at FF and
hold -51.5 ps at SS and -59.5 ps at FF; with the ports, setup -575.5 ps at
SS on the scan outputs of the partitions (``u_slice0/scan_out[3]_reg`` to
``scan_out[7]``), where sign-off reads -0.7 ps; why the two differ was not
examined. The
latest register clock arrival over both levels is 723.1 ps at SS and the
spread 279.9 ps (458.9 and 187.5 ps at FF). The register path of -275.4 ps
was not read.

ECO with estimated wires on changed nets
----------------------------------------

The ECO stage was taken up again on the repaired route of the build from an
empty folder (``route_repair.odb`` with its own extraction; in the stage's
session, with SS and FF loaded: setup -153.6 ps, TNS -1,308.8 ps, hold -59.5
ps). The repair after routing and the earlier ECO runs, whose sessions set
no source of estimates, timed every net that they changed without its
extracted wire: the repair's log carries ``EST-0027`` (no estimated
parasitics, wire load models used).

``flow/eco.tcl`` now sets the placement source for changed nets
(``eco_changed_net_parasitics``). Each net that a move touches is then
estimated from its Steiner tree at the kit's signal resistance and
capacitance per micron, and every other net keeps its extracted parasitics;
setting the source left the session's timing as it was (-153.6 ps before
and after). The moves, in order:

- clock sinks over 64 ps at SS get a buffer at their group's centre (7
  buffers on 5 clock nets);
- ``repair_design`` with margins of 10% on slew and capacitance (349
  buffers in 289 nets, 18 cells resized);
- a repeater halfway between the driver and its slow loads on every signal
  net still over the slew limit (``eco_slew_repeater``, 2 nets);
- delay cells at the failing hold pins, an HB4 where the miss needs it and
  the pin's setup slack pays the HB4's slow delay, else an HB1
  (``eco_hold_cells``, up to six passes);
- setup repair on all failing endpoints (``eco_repair_tns_percent``), then
  the clock gate swap.

A first run, whose scripts differed from f4f0860 in using HB1 cells only in
four passes, no repeaters, setup repair on a tenth of the failing endpoints
(3 of 37) and a route of the changed nets only, read in its own session:

.. code-block:: text

   Timing at eco_design: WNS -82.8 ps, TNS -988.6 ps, worst hold -59.5 ps
   Timing at eco_placed: WNS -34.9 ps, TNS -156.7 ps, worst hold -20.4 ps

Its detailed route of 7,725 changed nets, with every other net's wires in
place, had 60,877 violations after the first pass and 33,167 after the
second, where a route of every net had 45,649 and 10,408; it was stopped.

The second run (f4f0860) sized the delay cells by need (1,217 cells: 1,195
HB1 and 22 HB4; 878, 257, 59, 20 and 3 pins under the 8 ps margin before
each pass, none before the sixth), repaired all 37 failing setup endpoints
(78 cells resized), and then dropped every net's wires and routed all of
them again on the global routes that the database kept
(``eco_route_all_nets``). That route converged in 20 passes (48,005,
10,515, 8,727, 605, 64 violations after the first five, none at the end),
and the stage took 2,806 s at twelve threads:

.. code-block:: text

   Timing at eco_placed: WNS 0.2 ps, TNS 0.0 ps, worst hold 8.0 ps
   Timing at eco_routed: WNS -233.2 ps, TNS -1,296.8 ps, worst hold -10.9 ps
   Threshold voltage swaps: 38
   Timing at final: WNS -161.9 ps, TNS -736.1 ps, worst hold -10.9 ps

The stage's own last report read -73.8 ps after its swaps, because under an
estimate source each swap put a Steiner estimate on its cell's nets in
place of their extracted wires; the stage now reads its extraction back
before that report, and the final stage's extraction gives the -161.9 ps
above. The estimate missed the routes that the new cells took: nets whose
pins had moved were routed through the full spine, and some came out four
times as long, such as ``g_port[1].u_input/g_slice[3].oldest[96]`` (91.7 um
before, 359.7 um after; its OAI22x1 drives 69.6 fF with 1.12 ns of slew at
SS). The legaliser moved new cells up to 45.5 um, since the spine has few
free sites left (``report_design_area``: 89% of the core, partitions
included).

``signoff run signoff/lajes_ils.toml --out build/signoff/lajes_ils_eco3 -j 8``
(signoff 1.6d) from f4f0860, with the lock compared, on this layout ended
SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

   fail setup/func/SS: -0.16192 ns, g_port[1].u_input/entry_valid[1]_reg/QN to g_port[1].u_input/g_slice[3].g_slot[0].word[96]_reg/D; 24 of 39575 endpoints miss
   fail setup/func/TT: -0.064273 ns, req3_data[94] to g_port[3].u_input/g_entry[1].word[94]_reg/D; 4 endpoints miss
   fail setup/func/FF: -0.038249 ns, same path; 2 endpoints miss
   fail output_setup/func/SS: -0.001402 ns, u_slice2/scan_out[0] to scan_out[12]; 1 of 367 endpoints miss
   fail hold/func/FF: -0.01095 ns, g_port[2].u_input/g_slice[2].g_slot[0].word[104]_reg/QN to g_port[3].u_input/g_slice[2].g_slot[1].word[130]_reg/SI; 6 endpoints miss
   fail slew/func/SS: 36 pins over; worst g_port[1].u_input/g_slice[3].g_slot[0].word[96]_reg/D 1.124 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst g_port[1].u_input/_2124_/Y 69.59 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.05448 ns (at most 0.04715), g_result[3].u_reorder/queue_data[0][48]_reg/CLK at 0.5044, mean 0.4499; 4 of 2161 port registers over
   fail cells: 59937 cells (at most 51000), buffers and ties aside
   PASS  drc, lvs, ir, gatesim (24 of 24), macros, routing, equiv, coverage, crossings, bench, mutants
   SIGNOFF FAIL lajes_ils (not signed off): 25 passed; failed: clocks, record; open: size, slack, electrical

Against the build without the ECO: hold at SS and TT and the clock slew at
TT now pass, hold at FF went from -59.5 ps on 266 endpoints to -10.9 ps on
6, setup at TT and FF and the slew count improved, and setup at SS is 7.7 ps
worse. The port skew miss is new. The record check failed only because
hold differs from the recorded figure.

A second round (``eco2`` in ``flow/flow.mk``, the same script on the first
round's result, routing only the nets that it changes) was tried on that
layout. In its session it added 65 buffers in 94 nets for slew, 6 repeaters
and 460 HB1 cells, and read setup +0.7 ps and hold +8.0 ps on estimates. Its
detailed route of 4,137 nets stopped twice with ``DRT-1231`` on pins next
to new cells, and its third attempt stayed at 709 violations from the fifth
pass to the 30th (16,117, 1,718, 1,360, 756, then 709); it was stopped, and
the top passes the second round through.

The third run keeps the clock nets' wires in the route of every net
(``eco_keep_clock_wires`` in 789b34f). It ran from a copy whose
``flow/eco.tcl`` differed from 789b34f's only in keeping clock wires without
that setting and in writing fixed stage names where 789b34f takes them from
``ECO_STAGE``; its moves and their counts are those of the second run. It routed 80,972 signal nets again
while 2,156 clock nets kept their wires, converged in nine passes (50,092,
7,098, 4,812, 489, 76, 20, 6, 6, 0 violations) and took 3,632 s at eight
threads:

.. code-block:: text

   Timing at eco_placed: WNS 0.2 ps, TNS 0.0 ps, worst hold 8.0 ps
   Timing at eco_routed: WNS -214.1 ps, TNS -1,133.3 ps, worst hold -10.6 ps
   Threshold voltage swaps: 35
   Timing at eco: WNS -143.4 ps, TNS -820.6 ps, worst hold -10.6 ps
   Timing at final: WNS -143.4 ps, TNS -629.0 ps, worst hold -10.6 ps

``make top-final`` in a copy of the repository with the scripts of
789b34f, with the stages up to this ECO marked old (``-o``), then ran the
second round as a pass-through, the final stage and the GDS, whose outputs
were copied into the build folder. ``signoff run signoff/lajes_ils.toml --out
build/signoff/lajes_ils -j 11 --record`` (signoff 1.6d) from 789b34f, with
the lock compared, on this layout and the partition of its build from an
empty folder, ended SIGNOFF FAIL with 25 checks passing, in about 35
minutes:

.. code-block:: text

   fail setup/func/SS: -0.14338 ns, g_port[1].u_input/entry_valid[1]_reg/QN to g_port[1].u_input/g_slice[3].g_slot[0].word[96]_reg/D; 17 of 39575 endpoints miss
   fail setup/func/TT: -0.056209 ns, req3_data[94] to g_port[3].u_input/g_entry[1].word[94]_reg/D; 4 endpoints miss
   fail setup/func/FF: -0.029981 ns, same path; 2 endpoints miss
   pass hold/func/SS: 0.008336 ns; hold/func/TT: 0.000705 ns
   fail hold/func/FF: -0.010589 ns, g_port[2].u_input/g_slice[2].g_slot[0].word[104]_reg/QN to g_port[3].u_input/g_slice[2].g_slot[1].word[130]_reg/SI; 4 endpoints miss
   fail slew/func/SS: 31 pins over; worst g_port[1].u_input/g_slice[3].g_slot[0].word[96]_reg/D 1.114 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst g_port[1].u_input/_2124_/Y 69.7 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.056727 ns (at most 0.04715), g_result[3].u_reorder/queue_data[0][48]_reg/CLK at 0.5055, mean 0.4487; 4 of 2161 port registers over
   pass slew/func/TT: 56.846 ps (at most 60)
   fail cells: 59937 cells (at most 51000), buffers and ties aside
   PASS  drc, lvs, ir (1.43%), gatesim (24 of 24), macros, routing, equiv, coverage, crossings, bench, mutants, power
   fail pending/output_setup/func/SS and pending/slew/*/TT: nothing fails under the row
   SIGNOFF FAIL lajes_ils (not signed off): 25 passed; failed: slack, clocks; open: size, electrical

Keeping the clock wires did not bring the port registers back: the worst of
them, ``g_result[3].u_reorder/queue_data[0][48]_reg``, is clocked by
``eco_clock_fix_6`` (BUFx12), which the stage's clock sink rebuffering put
on ``clock_fix_101_net17216``, a net that the repair after routing had
already rebuffered; the rebuffering does not keep port registers out. The
two stale pending rows were removed and rows were added for the new
figures. On the same final database ``scripts/targets/hold_buffer_area.tcl``
reads 9.72% (14,174 cells named ``hold`` and a number), without the ECO's
1,217 ``eco_hold_*`` cells, and ``make top-scan-sim`` passes (4 chains, 202
or 203 checked bits each, none wrong). The layout picture
``lajes_ils-route.png`` shows this layout.

With the new rows, ``signoff run signoff/lajes_ils.toml --only
slack,electrical,clocks,size --out build/signoff/pendcheck -j 12`` from
299209a finds every failing item under a row (SIGNOFF PARTIAL; slack,
electrical, clocks and size open). A full run with the new rows was not
made.

Second and third ECO rounds on the changed nets
-----------------------------------------------

The first round's layout of 789b34f went through a second round (``eco2``)
and a third (``eco3``), each routing only the nets that it changes. Both ran
from copies of this repository's scripts on the build from an empty folder,
at 12 and 8 threads.

- Second round: 4 port registers moved ahead of ``eco_clock_fix_*`` buffers
  (+50.8..+56.7 ps to +5.9..+16.2 ps of the mean at SS), 7 hold buffers
  bypassed on request port 3 paths, 19 repeaters, 17 delay cells; 201 nets
  routed, 0 violations after six passes, 1,343 s. Session: setup -2.7 ps,
  hold -2.1 ps. Sign-off (``--out build/signoff/lajes_ils_eco7``): setup
  -2.1 ps at SS, hold -2.05 ps at FF on SRAM data inputs, port skew and slew
  pass.
- Third round: 1 repeater, 17 HB1 cells; 212 nets dropped, 0 violations
  after four passes, 1,498 s. Session: setup +1.3 ps, hold +2.5 ps.

A trial of the second round with a hold margin of 6 ps and a setup margin
of 8 ps changed 1,637 nets and read -10.4 ps of setup once routed; it was
not kept. The final stage's own report reads -12.8 ps on scan outputs and
-9.8 ps of input hold at SS, because it reads the port budgets again with
both corners loaded; sign-off, one corner at a time, does not see these.

``signoff run signoff/lajes_ils.toml --out build/signoff/lajes_ils -j 11
--record`` on the third round's layout, lock compared: SIGNOFF FAIL, 25
checks pass. Setup +1.3 ps and hold +2.5 ps worst; capacitance at FF fails on
``g_port[3].u_input/_2082_/Y`` (23.28 fF against 23.04 fF); size is open;
the other failures were stale pending rows, removed after the run. Flat
timing, the scan shift run and the clock target scripts were not rerun on
this layout. ``scripts/targets/hold_buffer_area.tcl``, now counting the ECO
delay cells, reads 10.13% (FAIL).

Capacitance pin and partition views without wire
-------------------------------------------------

The third round's sign-off run failed one capacitance pin at FF
(``g_port[3].u_input/_2082_/Y``, an AOI21x1 at 23.28 fF against 23.04 fF),
although that round splits the nets over the limit. A session on the final
database gave the pin as the worst one in ``report_check_types
-max_capacitance`` and listed nothing with ``-violators``, with SS and FF
loaded and with FF alone, so ``capacitance_violators`` returned an empty list.
On the repaired route the same two reports agreed (1 pin). The procedure now
adds the plain report's worst pin (7b7b3e8). The third round was run again
from the second round's layout at 8 threads:

.. code-block:: text

   Capacitance: the loads of g_port[3].u_input/_2082_/Y get a repeater
   Hold pass 0: 17 pins under 3.0 ps, 17 with setup to spare
   Dropped the wires of 220 nets whose pins changed or moved
   [INFO DRT-0199]   Number of violations = 391.
   [INFO DRT-0199]   Number of violations = 0.
   Timing at eco3: WNS 1.3 ps, TNS 0.0 ps, worst hold 3.2 ps

It took 1,520 s, and the router reached 0 violations in four passes.

Flat timing on the third round's first layout (``make flat-timing``, 2
threads, f9ea12b) read far worse than the top's own sign-off:

.. code-block:: text

   RESULT mode func corner SS setup WNS -566.9 ps TNS -154684.6 ps hold WNS -410.5 ps TNS -450458.1 ps
   RESULT mode func corner SS registers only: setup WNS -555.5 ps hold WNS 16.8 ps
   RESULT clk registers 35791 insertion 728.7 ps earliest 440.8 ps skew 287.9 ps
   RESULT mode func corner FF setup WNS -335.7 ps TNS -5650.4 ps hold WNS -253.3 ps TNS -276910.4 ps
   RESULT mode func corner FF registers only: setup WNS -335.7 ps hold WNS -14.0 ps
   RESULT clk registers 35791 insertion 462.2 ps earliest 268.7 ps skew 193.5 ps

The worst register path is the fill broadcast, ``u_miss/fill_word[91]_reg``
into ``u_slice2/u_fill/held_data[91]_reg``. The inverter that drives
``fill_data[91]`` sees 224.7 fF flat, 102.4 fF of it the top's wire and
about 30 fF inside each partition, and the partition's input buffer
``input949`` switches 1,235.7 ps after it. The partition's fill pins are on
its east edge at the spine, while its fill registers and their input
buffers lie about 130 um away on the west side, at the data macros
(``fill_data[91]`` at (104.0, 44.8) um, ``input949`` at (20.1, 91.3) um).
Of the partition's 727 inputs, 164 carry more than 20 fF of wire.

The partition's views gave that pin 0.52 fF. ``flow/abstract.tcl``
extracted the routed partition, but in a session of one unnamed corner the
timer kept no wire: ``report_net`` gave 0 fF of wire on each of the 727
inputs and on the one inner net read after ``extract_parasitics``, and 30.05 fF on ``fill_data[91]`` once the SPEF was
read back. Every view so far was therefore written on pin capacitance alone,
and the top and its sign-off timed the partition without any wire inside
it. With the wire read back, the same session gives:

.. list-table::
   :header-rows: 1

   * - ``ils_slice`` at SS
     - Views before 7b7b3e8
     - With the wire
   * - Capacitance of ``fill_data[91]``
     - 0.52 fF
     - 30.57 fF
   * - Setup of ``fill_data[91]`` (rise)
     - -119.6 ps
     - -106.3 ps
   * - Hold of ``fill_data[91]`` (rise)
     - 144.5 ps
     - 135.2 ps
   * - Clock at ``u_replay/entries[1].word[0]_reg``
     - 198.8 ps
     - 281.9 ps

The abstract now writes the extraction to a SPEF and reads it back, and it
stops when no input has wire; with the read left out it stopped with "the
extraction left every input without wire" (exit 1). The LEF is unchanged.
Across the 727 inputs the views gain up to 36.96 fF (``fill_data[108]``),
6.25 fF at the median.

The final stage on the third round's new layout, timed on the new views,
reads:

.. code-block:: text

   Timing at final: WNS -369.0 ps, TNS -28042.2 ps, worst hold -9.8 ps

The worst path is ``u_miss/fill_word[91]_reg`` into ``u_slice2`` (-369.0
ps), then the partitions' outputs into the top's return buffers (-188.1 ps
from ``u_slice0`` into ``g_result[2].u_return``). The top's layout was
placed, repaired and balanced on the views without wire, so its sign-off
passes before this change do not hold.

``signoff run signoff/lajes_ils.toml -j 6 --record`` on that layout with
those views, lock compared, ends SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

   fail setup/func/SS: -0.36898 ns (at least 0), u_miss/fill_word[91]_reg/QN to u_slice2/fill_data[91]; 558 of 39575 endpoints miss, by 27.63 ns in all
   fail output_setup/func/SS: -0.0797 ns (at least 0), u_slice0/scan_out[3] to scan_out[7]; 5 of 367 endpoints miss, by 0.2889 ns in all
   fail setup/func/FF: -0.13229 ns (at least 0), u_miss/fill_word[91]_reg/QN to u_slice2/fill_data[91]; 2 of 39575 endpoints miss, by 0.1788 ns in all
   fail slew/func/SS: 2906 pins over; worst u_miss/_08253_/Y 0.8223 ns (at most 0.32), u_miss/_08229_/Y 0.7807 ns (at most 0.32)
   fail capacitance/func/SS: 39 pins over; worst u_miss/_08344_/Y 217.2 fF (at most 92.16), u_miss/_08269_/Y 209.1 fF (at most 92.16)
   pass hold/func/FF 0.000863 ns (at least 0), u_crossbar/g_slice[2].lane1_word[87]_reg/QN to u_slice2/lane1_data[87]

Port skew (37.4 ps at SS against 47.15 ps), clock slew (56.9 ps at TT),
DRC, LVS, IR drop, mutants, coverage, the bench and equivalence pass, and
the capacitance pin of the first run no longer fails. Gate-level simulation
of the final netlist failed every test with seeds 2 and 3 at 3 ns:

.. code-block:: text

   [3000] %Error: ils_slice_results.v:135: Assertion failed in lajes_ils_tb.dut.u_u_slice0.u_results.ports[0]: 'assert' failed.

The same tests and seeds had passed on the second round's netlist. A run
starts every register at random, and a partition module's reset comes
through three registers (the top's reset tree and the partition's own), so
for three edges it is random too. The assertions armed at the first edge
with reset high, and reset could then fall again while the return credits
were still random. They now arm once reset has been high at four edges in a
row, which only the reset held by the bench reaches. ``signoff run
signoff/lajes_ils.toml --only gatesim`` with that change passes 24 of 24
items. The assertion code is not synthesised, but the partition's netlist
from the new RTL maps differently in ABC (28,452 against 28,437 cells), so
``scripts/equiv_netlists.tcl`` compared it with the netlist of the hardened
partition: 31,016 of 31,016 points proven. The hardened partition was not
rebuilt.

Top build on the views with wire
--------------------------------

The top was built again from synthesis on the views with wire (``make
top-final`` at 8 threads, from a copy of 7b7b3e8, with the partition's
routed views). Placement could not see the fill broadcast's slew at the
partition pins, because the views have no slew limit:

.. code-block:: text

   Timing at stitch: WNS -184.5 ps, TNS -5050.4 ps, worst hold 24.8 ps
   Timing at cts: WNS -46.0 ps, TNS -850.3 ps, worst hold -73.2 ps
   Timing at global_route: WNS -210.9 ps, TNS -2027.1 ps, worst hold -110.8 ps

At global route the worst path was ``u_miss/fill_word[255]_reg`` into
``u_slice3``: an INVx8 drives 184.7 fF, and the edge reaches the partition
pin with 2,313 ps of slew, 774 ps after the inverter. The build was stopped
there. Each input of the views now carries ``max_transition : 320``, the
kit's cells' limit at every corner, and the build was started again from
the scan netlist:

.. code-block:: text

   Timing at stitch: WNS -31.9 ps, TNS -228.9 ps, worst hold 24.8 ps
   Timing at cts: WNS -0.9 ps, TNS -0.9 ps, worst hold -79.5 ps

The first build on the views without wire read -23.2 ps and -3.1 ps at the
same stages. The clock target script reads on the two trees, at SS:

.. list-table::
   :header-rows: 1

   * - Tree, views
     - Tap spread
     - Insertion
     - Skew through the hierarchy
   * - c5fff86 build, views without wire
     - 1.7 ps
     - 569.4 ps
     - 143.6 ps
   * - c5fff86 build, views with wire
     - 3.2 ps
     - 585.2 ps
     - 159.4 ps
   * - build on the views with wire, no slew limit
     - 0.4 ps
     - 578.5 ps
     - 152.4 ps
   * - build on the views with wire and slew limit
     - 0.4 ps
     - 583.5 ps
     - 163.8 ps

With the slew limit in the views, ``signoff run signoff/lajes_ils.toml -j 6
--record`` at 8e58d95 on the layout after the third ECO round ends SIGNOFF
OPEN with 26 checks passing: slack, electrical and size fail, each under a
pending row. Setup and hold are as in the run at 7b7b3e8, gate-level
simulation passes, and the slew check now reads the partition pins too:

.. code-block:: text

   fail slew/func/SS: 3769 pins over; worst u_slice2/fill_data[91] 2.717 ns (at most 0.32), u_slice3/fill_data[91] 2.47 ns (at most 0.32)

Rebuild on a new machine, on the partition views with wire
----------------------------------------------------------

The second build of the previous section, on the views with the slew limit,
went on in its copy at 8 threads. Its global route read -235.5 ps (TNS
-1,518.2 ps, hold -144.9 ps, worst path in ``u_crossbar``) with 37 gcells of
overflow, its detailed route reached 0 violations, and its repair after
routing read -239.7 ps and hold -136.5 ps before its repair, when the machine
was replaced and the run was lost with its folder.

The build folder was lost with that machine too. After the partition's rebuild
("ils_slice: scan, clock tree, routing and sign-off", "Rebuild on a new
machine, with a repeater ECO"), ``make top-final THREADS=12`` ran from an
empty top folder on the scripts of 558d21a and on that partition's views
before its repeater ECO: timed on their extracted wire, with the 320 ps slew
limit on every input. This is the first top placed and repaired on such
views.

.. code-block:: text

   Timing at place: WNS -64.5 ps, TNS -740.2 ps, worst hold 23.9 ps
   Timing at stitch: WNS -64.5 ps, TNS -740.0 ps, worst hold 24.8 ps
   Timing at cts: WNS -4.4 ps, TNS -14.8 ps, worst hold -72.2 ps
   Timing at global_route: WNS -128.9 ps, TNS -6835.4 ps, worst hold -146.0 ps
   Timing at route: WNS -159.9 ps, TNS -21108.5 ps, worst hold -174.8 ps

Placement took 158 s (86% utilization of the core), the tree 327 s (89%
after it), the global route 1,059 s with 6 gcells of overflow left after its
15 extra iterations (37 on the trial of these views in a copy), and the
detailed route 2,403 s at 12 threads, 0 violations after 12 passes (47,041,
10,966, 8,971, 644, 121, 14, 11, 11, 1, 1, 1, 0). At the global route the
worst slew pins are entry and offer-slot registers of ports 2 and 3 and
``u_crossbar`` gates, up to 802 ps at SS, which this stage leaves to the
repair after routing.

On the tree, ``scripts/targets/clock_taps.tcl`` (one thread) reads a tap
spread of 0.4 ps, insertion 584.1 ps and skew through the hierarchy 162.8 ps
(FAIL against 100 ps), with the partition's registers at their tap plus
306.0 ps; ``scripts/targets/port_registers.tcl`` reads the north port
registers 12.1 ps early to 8.3 ps late of their mean (445.2 ps) and the south
ones 11.8 ps early to 18.4 ps late (444.6 ps), against 30 ps.
``scripts/targets/hold_buffer_area.tcl`` reads 8.17% after the tree (11,376
cells, FAIL against 8%) and ``scripts/targets/slvt_share.tcl`` 0.9%.

The repair after routing stopped after its timing repair (setup -95.0 ps
left in the session), in the legalization of the changed cells:

.. code-block:: text

   Locked 86087 unchanged cells for legalization
   [INFO DPL-0035]  u_crossbar/wire18518
   [INFO DPL-0035]  u_crossbar/wire18489
   [ERROR DPL-0036] Detailed placement failed.

With every unchanged cell locked, two new wire buffers in the crossbar found
no site within the legalizer's reach at 89% utilization. ``legalize_changed``
now legalizes every cell where that first pass fails (d19e719), and the
stage ran again from the routed database at 10 threads (``make top-final
THREADS=10``): the fallback was taken, the wires of 66,503 nets whose cells
moved were dropped, the incremental global route left 53 gcells of overflow,
and every net was routed again. The route reached 0 violations after 19
passes (51,921, 13,139, 11,395, 1,256, 393, 212, 85, ... 0), and the stage
took 4,597 s:

.. code-block:: text

   Legalization with unchanged cells locked failed (DPL-0036), legalizing every cell
   Detailed route of route_repair: 0 violations left
   Timing at route_repair_routed: WNS -181.6 ps, TNS -3240.7 ps, worst hold -37.7 ps
   Timing at route_repair: WNS -65.0 ps, TNS -339.2 ps, worst hold -37.7 ps

The build from an empty folder of c5fff86, on the views without wire, ended
the same stage at -171.6 ps and hold -59.5 ps. The stage's report still lists
204 pins over the slew limit at SS, the worst the D pins of offer-slot
registers of ports 2 and 3 and ``u_crossbar`` gates (745.8 ps), and 3
drivers over the capacitance limit (up to 54.6 fF against 46.08 fF), which
are the ECO rounds' work. The first ECO round was running when this record
was written; the ECO rounds, the final stage, the GDS and sign-off of this
top are not done.
