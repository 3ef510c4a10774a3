Run history
===========

The README's table of targets carries the figures of the build of 98bdf75,
and of the builds of 260b00b, d545e8f and 52a6587 where the later build did
not run a check. The figures and open items of
earlier builds that it carried before are kept here, each with the run that
gave it. The run records in this folder give each run in full, and "Runs"
holds the table of runs.

Current builds
--------------

The build of 98bdf75 kept the build of 260b00b up to its ECO and ran the
closing ECO twice on it, the second round on the first round's routed and
extracted result; the stage now also gives the delay cells left on failing
setup paths a buffer's drive or a shorter delay, splits long wires on those
paths and buffers slow partition outputs. Both levels reached SIGNOFF PASS,
the top with setup +2.3 ps at SS and hold +3.8 ps at FF. Flat timing between
registers read -21.7 ps at SS (run record "Build of 98bdf75: the closing ECO
in two rounds").

The build of 5349f68 kept the build of 260b00b up to its ECO and ran the
closing ECO on it: hold buffers off failing setup paths where hold at FF
keeps 10 ps, slow drivers stepped up and repeaters, and a route of the
changed nets and of those at the ECO route's markers. Its top read SIGNOFF
OPEN with 27 checks passing: setup at SS -26.6 ps on 14 endpoints behind
port 0's request inputs and 10 slew pins at SS are open, and routing, LVS
and DRC pass (run record "Build of 5349f68: the closing ECO on the routed
top").

The build of 260b00b kept the partition and the top's placement of d545e8f.
Its tap buffers stand 13.77 um from every partition clock pin, and its ECO
routes every net globally again. Its top met the clock targets (tap spread
11.4 ps, skew through the hierarchy 92.5 ps at SS) and hold at every corner,
and failed setup at SS by 74.2 ps, worst on port 0's request inputs, slew at 60
pins, and routing and LVS on 10 router markers beside port 0's request
entries (run record "Build of 260b00b: mirrored tap buffers, the ECO's full
global route").

The build of d545e8f carried the register-port mend, the top's clock on M6
and M7 with tap buffers beside the partitions' clock pins, and the ECO's hold
swaps to slower flavours. Its partition reached SIGNOFF PASS with setup
+6.1 ps and hold +7.5 ps. Its top's ECO route detoured the request inputs of
port 0 round congestion, and its sign-off failed setup at SS by 2,450.1 ps,
hold at FF by 7.5 ps, and slew and capacitance. The clock target, now over
every register of both levels, read a skew through the hierarchy of
110.4 ps at SS and a tap spread of 20.7 ps (run record "Build of d545e8f:
register port mend, H-tree on M6 and M7").

The build of 52a6587 ran the ECO changes of "ECO at legal places" on the
same flow. Its partition reached SIGNOFF PASS with setup at SS +3.5 ps and
hold at FF +7.8 ps. Its top met setup at every corner (+5.4 ps at SS) and
failed hold at FF by 1.7 ps and slew at four pins (run record "Build of
52a6587: make signoff from a fresh clone").

Release 1.0 (5fd0fbd, tagged ``v1.0``) read, in its sign-off runs: partition
setup at SS +10.6 ps and hold at FF +6.2 ps, with one slew pin at 329.8 ps;
top setup at SS -83.4 ps on 15 endpoints and hold at FF +1.7 ps, with five
slew pins (worst 344.6 ps). Its checks ended RELEASE FAIL, 4 of 13: flat
timing between registers at -2.3 ps at SS, north port registers 31.2 ps early
to 41.3 ps late, tap spread 1.9 ps, insertion 542.8 ps, skew 76.2 ps,
hold-buffer area 5.77% and 2.28%. ``make handoff`` in its clone passed every
check, with tap spreads of 1.9, 1.2 and 1.9 ps, insertion of 542.8, 411.1
and 335.1 ps and skew of 76.2, 62.4 and 54.6 ps at SS, TT and FF.

Release 1.0 rebuilt both levels from an empty folder at 5fd0fbd, the
partition at 8 threads and the top at 12 (run record "Release 1.0: make
signoff from a fresh clone"). The partition's rebuild is not the signed-off
build described below: from its clock stage on, three hold buffers stand
mirrored, and its sign-off failed on one slew pin (329.8 ps). The top was
built on the 100 um spine with the ECO that routes every net again on its
kept global routes, puts back threshold voltage swaps that miss hold, and
chains the ``reg_clk`` buffers; its sign-off met hold everywhere and failed
setup at SS by 83.4 ps, behind an ECO delay cell that the legalizer had moved
from its pin. The rest of this section gives the builds before the release.

The build folder was lost with its machine, so the partition was built again
from an empty folder with ``make slice-final THREADS=8`` and ``make
slice-views THREADS=8`` (70 minutes), on the RTL whose assertions arm after
four edges of reset. That build failed sign-off on two input buffers over the
slew limit (335.6 ps at the input buffer of ``fill_data[75]``, 320.8 ps at the
other), and its repair after routing kept 1,382 router violations. Its ECO now
puts a repeater on such an input wire and routes every net again (c340e6b),
which converged to 0 violations and signed off (run record "ils_slice: scan,
clock tree, routing and sign-off", section "Rebuild on a new machine, with a
repeater ECO"). Earlier partition builds had passed sign-off at 2bbe118 and
8e58d95. The partition's views are timed on its extracted wire, and each input
carries the kit's 320 ps slew limit (7b7b3e8 and 8e58d95, run record
"lajes_ils: routing", section "Capacitance pin and partition views without
wire").

The top was built again from an empty folder on the partition's views with
wire, the first top placed and repaired on them. It reached its final
database and GDS with ``make top-final THREADS=12`` at c7740a2. Its stages up
to the repair after routing ran on the partition views from before the
partition's repeater ECO, whose LEF is the same, and its ECO rounds on the new
views. The third ECO round's route cleared 9,475 violations that the second
round's restarted route had kept, and left 228 nets each over 50 um longer
than their pins' half-perimeter, the worst 717.1 um of wire on a net of
121.1 um, which set the sign-off's slack, slew and capacitance misses (run
record "lajes_ils: routing", sections "Rebuild on a new machine, on the
partition views with wire" and "ECO rounds and sign-off on the partition
views with wire"). The sign-off run then also failed on the pending row for
the scan outputs, under which nothing failed any more, and that row was
removed.

Open items of the current builds
--------------------------------

These items are open on the partition of c340e6b and the top of c7740a2
unless they name another run. The README lists the items open on release
1.0.

- The ECO rounds route in a spine at 89% utilization. In each round the
  legalization with unchanged cells locked failed on a few new cells and
  every cell was legalized, and each route left nets far longer than their
  pins' half-perimeter: 228 nets over 50 um longer after the third round
  (26.7 mm in all, the worst 717.1 um of wire on a 121.1 um net), which set
  the sign-off's setup (-1,216.9 ps at SS), slew (2,464 ps) and capacitance
  misses. Each round's repair sees such wires only after its route. Routing
  those 228 nets again in a fresh session, tried in a copy of the build, gave
  them the same long paths (26.8 mm of excess, -1,196.4 ps), so the detours
  come from the global routes in the crowded spine. That stage is not part of
  the flow (run record "lajes_ils: routing", section "Routing the detoured
  nets again").
- After a DRT-1231 stop and restart in the same session, the router kept its
  violations pass after pass: 9,475 in the top's second ECO round and 1,382
  in the partition's repair after routing. A fresh session's route took the
  top's leftovers down to 2. Why the restart stalls was not found.
- The partition rebuild's repair after routing kept 1,382 router violations
  through all its passes, after its first route call stopped on a pin
  without access point (``issue_word[49]_reg/SE``, DRT-1231) and the stage
  routed again. The ECO that routed only its changed nets stopped on the
  same pin and left 83. ``route_changed_nets`` reports the count and does not
  stop on it, and the sampled DRC of sign-off (36 of 154 windows) passed that
  layout. The signed-off layout comes from the ECO that routes every net
  again, with 0 violations, and the repair stage itself still routes only its
  changed nets.
- The request ports: placement puts the port entry registers 130 to 230 um
  south of the request pins, near the crossbar that they feed, and their
  inputs spend the budget on wire (run record "lajes_ils: placement",
  section "Request entry registers near their pins"). The top's sign-off run
  at c7740a2 reads -31.5 ps of setup at SS on ``req1_data[100]``.
- The partition's fill pins face the spine on its east edge, while its fill
  registers and their input buffers lie about 130 um away at its data
  macros, and 164 of its 727 inputs carry more than 20 fF of wire. In the
  partition's rebuild two of those wires broke the slew limit until the ECO
  split them. The partition's input buffers could also be placed at their
  pins.
- The top's register clock arrivals spread over 162.8 ps on the tree of its
  rebuild and 189.1 ps on its final layout, against the 100 ps bar. Flat
  timing reads 234.4 ps over both levels on that layout, and its latest
  register clock 693.7 ps against 595 ps.
- The top's hold repair needs about one delay cell for each register, on
  shift links from QN to SI. Their area is 8.17% of the top's cell area after
  the tree of the rebuild and 9.50% in its final layout, against the 8% bar.
- The ``shift`` constraints treat ``clk`` and ``reg_clk`` as unrelated and cut
  hold between them, so the 22 scan links of chain 1 from a ``reg_clk`` flop
  into a ``clk`` flop are not hold-checked by sign-off. Timed in OpenROAD with
  both clocks from one source and in phase, they read -240.0 ps at SS and
  -150.7 ps at FF on the layout of c7740a2, and with ``reg_clk`` half a period
  after ``clk`` every link between the two domains passes by more than 4.5 ns
  ("Lajes-ILS integration notes", section "Scan").
- The top's final stage reads the port budgets again with SS and FF loaded
  together, and on the third ECO round at d1f989d it reported -12.8 ps on
  scan outputs and -9.8 ps of input hold at SS, which sign-off, one corner at
  a time, does not see. The ECO sessions read the SDC once and keep the
  budgets of the loaded tree.
- ``report_check_types -max_capacitance -violators`` left out a pin that the
  plain report gives as violated, so the ECO's capacitance list adds the
  worst pin of the plain report. Only that one pin was seen. A list that
  misses several pins would still leave all but the worst.
- The top's four chains pass a shift run on the routed netlist after the
  third ECO round, with the partition's final netlist linked in (``make
  top-scan-sim`` on the rebuild's final netlist at c7740a2, and at 8e58d95 on
  the earlier layout: 202 or 203 checked bits on each of the chains of 4,508
  to 4,509 flops, none wrong). The cut-chain run was not repeated on the top,
  and chains 4 to 19 are not shifted through the top's netlist.
- The top's own taps differ from the plan. The builder's roots hang on the
  clock trunk, and the partition taps are delayed by a buffer chain until a
  partition's registers arrive with the top's median register. The plan's
  15 ps tap bar is read here on the four partition taps.
- The spine is 84 um, 24 um wider than the plan's, so that the top's cells
  route (design review F1). The die is 292.5 x 281.9 um against about 250 um
  square in the plan.
- The partition is 19% over its cell estimate and the top 3.8 times over its
  own. The port buffers, offer slots and registered crossbar that reach the
  workload rate and the clock period make up most of the top. The sizes are
  reported, and no function was cut.
- Eighteen flops of the top have an asynchronous reset and no scan twin in
  the kit, so they are left out of the chains.
- Flat timing runs at SS and FF only, and sign-off's DRC runs on a sample of
  windows (174 of 870 at the top).
- The partition bench does not count at a release, where the top bench alone
  catches 29 of 30 and 18 of 20 of the partition's mutants.

RTL freeze
----------

The RTL is frozen at 176438d, the last commit that changed ``rtl/`` at the
freeze, and the freeze was declared in the commit that added this section to
the README. Later RTL changes need a reason from a report, a review or a
failing test, and CI runs the coverage check from there on.

After the freeze, the partition's assertions were gated by a flag that is set
once reset has been high at an edge, because gate-level runs of the top
stopped at time 0 on them while a partition's state was still random. Only
the assertions read the flag. The partition's netlist from this RTL keeps the
same 4,447 flops, 22 clock gates and 6 SRAMs by name, and
``scripts/equiv_netlists.tcl`` proves it equal to the netlist of the frozen
RTL (31,016 of 31,016 points, and it fails with one NAND2 changed to an
AND2). ABC maps it differently, though (28,437 against 28,374 cells), and the
hardened partition was not rebuilt then. ``signoff run
signoff/lajes_ils.toml --only gatesim`` passed all 24 runs at db30fdf on the
top's netlists of e177d3b.

The gate-level runs of the top's final netlist after the third ECO round
failed with seeds 2 and 3, because a partition module's reset is itself
random for its first three edges and could fall again after the flag was set.
The flag is now set once reset has been high at four edges in a row. The
partition's netlist from this RTL maps to 28,452 cells against 28,437, and
``scripts/equiv_netlists.tcl`` proved it equal to the hardened partition's
netlist of that time (31,016 of 31,016 points, run record "lajes_ils:
routing", section "Capacitance pin and partition views without wire"). The
partition has since been hardened from this RTL, in its rebuild on a new
machine (c340e6b), with 28,446 cells in synthesis as sign-off counts them and
gate-level simulation passing 24 of 24 items.

The mutant baseline once failed because Verilator reads the netlist that
Yosys writes for a part-select write at a computed offset as zero. The
pseudo-LRU row write in ``ils_slice_tags.v`` was rewritten as a masked shift,
which Yosys's equivalence check proves equal, so the baseline passes.

Cells and outlines at the freeze
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at freeze
     - Outline
   * - ``ils_slice``
     - 38,513 in the routed partition (fill and taps aside), 6 SRAMs
     - 104.1 x 135.5 um at 53% start utilization
   * - ``lajes_ils``
     - 85,145 of its own in the routed top (fill and taps aside), 6 SRAMs
       and 4 partitions
     - die 292.5 x 281.9 um (82,440 um2), spine 84.2 um, channel 10.8 um

Figures of earlier runs
-----------------------

These figures stood in the README's table beside the current ones.

.. list-table::
   :header-rows: 1

   * - Target
     - Earlier figure
     - Run, commit
   * - Rate and latency
     - 4.000 peak, 3.241 workload, 13 cycles of hit latency (the interface
       specification's figure since 958fcd6, 12 before)
     - ``make bench`` at d3879aa, CI at 1c891c5
   * - Testbench in CI
     - 9 passed, 0 failed in 13 min 44 s
     - ``.ci/run`` in a clean clone with an empty home folder, 55634d1
   * - Mutant scores
     - top 28 of 30 and 19 of 20, whose three survivors change no output,
       and partition 30 of 30 and 20 of 20
     - top ``signoff run signoff/lajes_ils.toml --only mutants`` at 61d9ef6
       (run record "lajes_ils: mutants"), partition ``signoff run
       signoff/ils_slice.toml --only mutants`` at dff1ec9 (run record
       "ils_slice: mutants")
   * - Top code coverage
     - 100% of lines and of branches
     - ``make coverage THREADS=2`` at ec6ed26 and again at 795af6c, and the
       top's full sign-off run at 6487bc5 (4 of 4 items)
   * - Partition cells
     - 28,674 in the scan netlist at queue depth 4, and 38,513 in the routed
       partition, fill and taps aside
     - ``make top-place`` (partition stages) at 9a9ccbe, and the final
       database of 9e841a4
   * - Top cells of its own
     - 64,697 in the scan netlist, and 85,145 in the routed top, fill and taps
       aside
     - ``make top-place`` at d3879aa, and the final database of e177d3b
   * - Partition placed WNS
     - -2.8 ps
     - partition rebuild on the RTL of 07edb4d (run record "ils_slice: scan,
       clock tree, routing and sign-off", section "Second route, on the rate
       RTL")
   * - Top placed WNS
     - -40.0 ps, TNS -122.5 ps, hold +24.1 ps, with views from the routed
       partition, and -10.6 ps at d3879aa with views from its placement
     - ``make top-place`` on the 84 um spine, c44d6b7 (run record
       "lajes_ils: routing")
   * - Top after its clock tree
     - WNS -3.1 ps, hold -62.1 ps on the views without wire, on shift links
       into the offer slots of one port for one slice, whose gated branch
       arrives late
     - build from an empty folder at c5fff86
   * - Partition taps of the H-tree
     - 3.2 ps on the c5fff86 tree read with the views with wire, 1.7 ps on
       the views without wire
     - ``scripts/targets/clock_taps.tcl`` on that tree
   * - Insertion delay to any register
     - 585.2 ps on the c5fff86 tree read with the views with wire, 569.4 ps
       on the views without wire
     - same runs
   * - Skew through the hierarchy
     - 159.4 ps on the c5fff86 tree read with the views with wire, 143.6 ps
       on the views without wire, and flat timing 287.9 ps at SS on the routed
       layout of c5fff86 after its third ECO round
     - same runs, and ``make flat-timing`` at f9ea12b
   * - Hold buffers in the top
     - 10.13% in the routed top of c5fff86 after its third ECO round, 8.74%
       after that tree
     - ``scripts/targets/hold_buffer_area.tcl`` on the final database after
       the third ECO round of 7b7b3e8, and on the tree
   * - Top global route
     - 37 gcells of overflow and -119.8 ps on the views without wire
     - build from an empty folder at c5fff86
   * - Top detailed route
     - 0 violations after 9 passes, -118.1 ps
     - same build
   * - Top routed
     - SIGNOFF OPEN, 26 checks, setup -369.0 ps, on the layout built on the
       views without wire and timed on the views with wire
     - ``signoff run signoff/lajes_ils.toml`` at 8e58d95
   * - Flat timing
     - setup -555.5 ps at SS between registers, spread 287.9 ps
     - ``make flat-timing`` at f9ea12b on the top's layout after its third
       ECO round (run record "lajes_ils: routing", section "Capacitance pin
       and partition views without wire")
   * - Partition routed
     - SIGNOFF FAIL, 26 checks, two input buffers at 335.6 and 320.8 ps of
       slew, after SIGNOFF PASS at 2bbe118 and 8e58d95
     - ``signoff run signoff/ils_slice.toml`` before the repeater ECO, at
       284c6bd
   * - Partition outline and die
     - partition 104.1 x 135.5 um, and die 292.5 x 281.9 um, spine 84.2 um,
       channel 10.8 um
     - ``make top-place`` at d3879aa and at c44d6b7
   * - SLVT share
     - 1.4% routed on the layout of c5fff86 after its third ECO round (1,302
       of 89,894 cells)
     - ``scripts/targets/slvt_share.tcl`` on the final database at 7b7b3e8
   * - Protocol models
     - 4 runs pass, 7 seeded faults caught
     - ``make model`` at ec6ed26, and ``run_models.sh --seeded-faults`` at 2
       threads, 99c7071

Open items of earlier layouts
-----------------------------

The top's layout signed off before the rebuild was built on partition views
without wire, so its placement never buffered the fill broadcast from
``u_miss`` into the four partitions. One inverter per bit drove 102 fF of
the top's wire and about 30 fF inside each partition. In the top's rebuild on
the corrected views the fill broadcast no longer sets the worst flat figure
(run record "lajes_ils: routing", sections "Capacitance pin and partition
views without wire" and "ECO rounds and sign-off on the partition views with
wire").

The top's register clock arrivals spread over 159.4 ps against the 100 ps bar
on the tree of the c5fff86 build, read with the corrected views. On the views
without wire the spread came from the two offer-slot branches of port 1 for
slice 3, whose 133 registers lie across 92 x 100 um.

The ECO rounds time their changed nets on placement estimates. Routing every
net again in one round took nets round the full spine (run record
"lajes_ils: routing", section "ECO with estimated wires on changed nets"), so
the later rounds route only the nets that they change, about 200 a round.
