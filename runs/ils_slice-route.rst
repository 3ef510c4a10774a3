ils_slice: scan, clock tree, routing and sign-off
=================================================

The partition was taken from placement to GDS with the flow's own stage
scripts at eight threads: ``stitch_scan.tcl``, ``cts.tcl``,
``global_route.tcl``, ``detail_route.tcl``, ``route_repair.tcl`` and
``finish.tcl``, then the GDS merge in KLayout and the views from the routed
database (``abstract.tcl``, one corner a session). The placement was the CI
flow run's (``make slice-place``, commit eed5840). The later stages ran one
by one with the scripts of commits db8a4d5 to 52d3a6f, so the figures below
come from a build in stages and not from one ``make`` from a clean checkout.
Timing uses the func SDC at SS and FF together, with 5% derates (10% on the
SRAMs) and 30 ps setup and 8 ps hold uncertainty. The layout is in
``ils_slice-route.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - Utilization
     - Run time
   * - placement
     - +9.9
     - 0
     - +11.6
     - 33,314
     - 54%
     - 47 s
   * - scan stitching
     - +8.6
     - 0
     - +11.6
     - 33,314
     - 54%
     - 23 s
   * - clock tree, before repair
     - -35.4
     - -60.4
     - -54.6
     - 33,944
     - 55%
     -
   * - clock tree, after repair
     - +4.1
     - 0
     - +1.1
     - 38,281
     - 57%
     - 81 s
   * - global route, before repair
     - -242.5
     - -20,225.6
     - -83.2
     - 38,281
     - 57%
     -
   * - global route, after repair
     - -3.8
     - -5.6
     - +5.5
     - 38,945
     - 58%
     - 529 s
   * - detailed route (extracted)
     - +2.9
     - 0
     - -1.6
     - 38,945
     - 58%
     - 2,902 s
   * - first repair on extracted wires
     - +3.0
     - 0
     - +4.8
     - 38,949
     - 58%
     - 1,196 s
   * - second repair on extracted wires
     - +3.1
     - 0
     - +9.3
     - 39,059
     - 58%
     - 1,476 s

Cell counts include the 2,388 tap cells and the six SRAMs, and leave out
fill. Utilization is the flow's (cells and macros over the core). Global
route ended with no overflow on M2 to M5 (36.5% of the resources used, at
most 49.5% on M3) and 312,011 um of wire. The detailed router started from
11,724 violations and left none after seven iterations, with 257,185 um of
wire and 374,025 vias.

Scan chains
-----------

The 4,450 scan flops other than the four ``scan_out`` registers are ordered
along horizontal strips 2.16 um high, alternating in direction, and the
order is cut into four equal chains, each turned so that it ends near its
``scan_out`` register. The chains have 1,114, 1,113, 1,114 and 1,113 flops
and 8,249 um of point-to-point wire between flops. ``make slice-scan-sim``
passes on the routed netlist (202 or 203 checked bits a chain, none wrong),
and with the first SI pin tied low it reports 112 wrong bits on chain 0, as
it must.

Clock tree
----------

The SRAM clock pins were taken off before the tree and hung on the nearest
register leaf after it (4 to 18 um from the leaf buffer). The tree is
BUFx12 alone, estimated on M5. At SS the insertion delay to registers is
320 ps and the spread over registers 66 ps (``make targets-clock`` on the
tree stage).

The tree builder treats the 22 clock gates as macro sinks and gives them a
tree of their own, so they are clocked about 110 ps after the clock pin
while the registers see about 280 to 310 ps. Every setup path that binds
after routing ends on a clock gate's enable::

   replay_valid (in)                          input external delay 565.8
   u_replay/entries[1].u_gate/u_icg/ENA       970.6 ps
   clock network delay at the gate            108.8 ps
   slack                                        2.9 ps

Hold repair
-----------

With ``scan_en`` free in the repair, every QN to SI hop is timed, and the
tree stage inserted 2,839 hold buffers (4.73% of cell area, under the 8%
target). The buffers sit on the shared QN nets, so some functional paths
also carry them (five on the path into ``u_outputs/u_miss_gate``). The
enable's own fan-out is left out of the repair by a false path in the flow
only, because sign-off holds it constant in both modes.

The first sign-off run, on the database after the first repair, read hold
about 6 ps worse than the flow on two port paths and failed hold by up to
1.7 ps (``scan_in[3]`` to the first SI of chain 3 at FF, ``fill_data[175]``
at SS and TT). It also failed two slew pins (331.5 and 323.7 ps against
320 ps), which ``repair_design`` on extracted wires had left alone, and found
``scan_en`` without a port buffer, since ``buffer_ports`` skips an input under
case analysis. The second repair upsizes the drivers of the two pins
(AND4x1 to AND4x2, and the ``res_data[13]`` port buffer, which placement had
left 170 um from its pin, to BUFx24), buffers ``scan_en`` at its pin, and
repairs hold with 10 ps of margin.

Sign-off
--------

``signoff run signoff/ils_slice.toml --out build/signoff/slice_full -j 8``
on the database of the second repair ended with SIGNOFF FAIL after 515 s.
Twenty-two checks passed, among them placement, grid, routing, drc (on 36 of
the die's 154 windows, with 18,049 markers in the 13 rules that stock blocks
break too, which are not judged), lvs,
equiv, rtl, gatesim, bench, coverage, crossings, sdc, constrained,
exceptions, power (34.5 mW) and ir. Sign-off read setup slack +9.0 ps. The
port registers lie within 46.9 ps of their mean at SS, against 47.2 ps
allowed, so that check passes with little room. Each failure stands in the
pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (first repair)
     - Second run (second repair)
   * - slack, hold
     - -1.7 ps at FF (``scan_in[3]``), -0.8 ps at TT, -0.3 ps at SS
     - -0.9 ps at SS (``fill_data[208]``), TT and FF pass
   * - electrical, slew
     - 2 pins over, worst 331.5 ps against 320 ps
     - 1 pin over, 320.03 ps (``output1583/Y``)
   * - electrical, port buffers
     - ``scan_en`` without a buffer
     - passes
   * - clocks, slew at TT
     - not reached
     - 162.5 ps against 60 ps, 66 of 4,454 clock pins
   * - mutants
     - not reached
     - 50% of all (bar 85%), control 80% (bar 70%)
   * - record
     - not reached
     - no row for ``ils_slice`` in ``runs/signoff.csv``

The first run was stopped after the timing checks, so its other checks were
not read. The clock slew was read again in the flow on ``final.odb`` with the TT
views and the final SPEF. Seventy clock pins are over 60 ps, on six leaves.
Three of them carry the SRAM clock pins that the tree stage hangs on the
nearest leaf, and the SRAM pins load them heavily::

   clknet_leaf_41_clk_regs    two tag macros   83.2 fF   32 pins over
   clknet_leaf_40_clk_regs    one tag macro    51.4 fF   10 pins over
   clknet_leaf_15_clk_regs    u_data_low       48.5 fF    8 pins over
   clknet_leaf_6_u_fill/fill_clk               31.9 fF    9 pins over

The ``fill_clk`` leaves have up to 24 fF of wire, from clusters up to 60 um
across. The fix is a buffer of its own for each SRAM, driven from the leaf
buffer's input net, and a smaller cluster diameter, followed by a new route.
Neither was run. The remaining hold miss is on an input port path
that the flow reads about 10 ps better than sign-off does. Its cause is not
confirmed.

Not checked
-----------

The flow was not rerun as one ``make slice-final`` from a clean checkout
after the last script change. The SRAM views are typical only, so every
path through an SRAM is an estimate. The kit has no antenna rules, so the
antenna checks report nothing. The SRAMs have no layout in the kit, so the
GDS holds empty cells for them.

Second route, on the rate RTL
-----------------------------

The partition was routed again with the RTL of the rate changes (commit
07edb4d: one-slot fill, earlier credits) and the same stage scripts at eight
threads, through ``make build/ils_slice/route.odb`` and then ``make
slice-final``. Placement gave WNS -2.8 ps and hold +13.4 ps. After that the
run went worse than the first:

.. code-block:: text

   Timing at cts_before_repair: WNS -25.5 ps, TNS -172.6 ps, worst hold -61.6 ps
   [INFO RSZ-0046] Found 3039 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4896 hold buffers.
   Timing at global_route: WNS -54.9 ps, TNS -687.2 ps, worst hold -56.8 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Timing at route: WNS -49.4 ps, TNS -604.2 ps, worst hold -37.8 ps
   [INFO RSZ-0032] Inserted 1297 hold buffers.

The worst hold path at global route runs from ``u_issue/miss_seen_reg``,
clocked at 166 ps, to ``u_queue/lane0_word[24]_reg``, clocked at 261 ps. The
tree clocks some registers about 95 ps apart, and the hold buffers that make
up for it fill the rows, so the hold repair at global route reached its
buffer limit and the repair after detailed routing added 1,297 more. The
router then needed many passes to clear the change (2,106 violations after
the first pass, 286 after the fourteenth). The cause to work on is the
tree's spread (clock gates on shallow trees of their own, SRAM clock pins on
register leaves, clusters 60 um across), not more repair.

The detailed route's log of this run was overwritten when a make run that
would have repeated the stage was stopped. Its timing line above was read
before that, and its final router count was not.

Third route, with the partition's own clock tree
------------------------------------------------

The partition was routed again on the same RTL (07edb4d) with a clock tree
script of its own (``flow/clock_tree_slice.tcl``, commit a1e5c1c). The
databases from synthesis to scan stitching were the second route's, copied
unchanged. The stages from the tree on ran through ``make`` at six threads.

The second route's tree was read again on its own global route, and three
faults stood out. Leaves of 30 registers up to 60 um across carried up to
44 fF, and the routed leaf wire alone added about 50 ps
(``clkbuf_leaf_15_clk_regs``, 151.5 ps of slew at FF). The SRAM clock pins
load 25 fF each and were hung on register leaves, three tag macros on one of
them. The data macros block M1 to M4 over their whole height, so a clock net
that crosses the strip between them is routed round a macro end, which the
placement estimate does not see. On a trial tree with small leaves, the fill
gate's branch buffer stood in the strip while its eleven leaves lay east of
``u_data_high``, and its net ran north to y = 113 um and back::

   clkbuf_1_1__f_u_fill/fill_clk/Y    11  39.6 fF         141.8 ps
   clkbuf_leaf_15_u_fill/fill_clk/Y   16  15.4 fF   84.8  226.5 ps   (FF)

The tree script keeps leaves to 16 registers within 25 um and clusters the
clock gates by four within 30 um. It moves a branch buffer that stands on the
far side of a data macro from its loads to its loads' median (two buffers
moved), and gives each SRAM clock pin a BUFx12 of its own on the net above the
nearest register leaf. It then routes the design globally, reads every
leaf's mean arrival at SS and FF, and puts up to five BUFx12 in front of each
leaf that is earlier than the arrival 98% of the leaves reach. The count is
the one with the smallest squared miss at both corners, since a buffer is
faster at FF while a detour's wire is not. On the global route before the
delay buffers, the leaves spread from 264.5 to 316.9 ps at SS and from 154.3
to 198.2 ps at FF, and 522 delay buffers went in ahead of 406 leaves
(``reports/cts.leaves.rpt``).

Register clock arrivals, read on each route's extracted wires after detailed
routing (all 4,447 registers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Second route
     - Third route
   * - SS, first to last
     - 294.9 to 404.7 ps (110 ps)
     - 298.5 to 356.9 ps (58 ps)
   * - SS, 5% to 95%
     - 301.7 to 377.8 ps (76 ps)
     - 307.1 to 334.6 ps (28 ps)
   * - FF, first to last
     - 166.6 to 278.7 ps (112 ps)
     - 175.4 to 222.0 ps (47 ps)
   * - FF, 5% to 95%
     - 170.9 to 242.0 ps (71 ps)
     - 184.8 to 205.3 ps (21 ps)

The last leaves in the third route are the ``u_queue/front_clk`` branch, at
343 to 356 ps at SS. On the tree stage's global route they stood at 295 to
305 ps and got one delay buffer each, so the later route gave that branch
about 25 ps more wire.

Timing by stage, at SS and FF together (the tree stage on placement
estimates, global route on its own parasitics, the rest extracted):

.. list-table::
   :header-rows: 1

   * - Stage
     - Second route: WNS, TNS, hold (ps)
     - Third route: WNS, TNS, hold (ps)
   * - clock tree, before repair
     - -25.5, -172.6, -61.6
     - -36.9, -218.7, -71.3
   * - clock tree, after repair
     - +2.2, 0, +5.6 (4,896 hold buffers)
     - +1.9, 0, +6.5 (4,990 hold buffers)
   * - global route, before repair
     - -164.5, -1,116.3, -57.6
     - -100.4, -1,159.5, -38.2
   * - global route, after repair
     - -54.9, -687.2, -56.8
     - -13.2, -29.4, -15.3
   * - detailed route
     - -49.4, -604.2, -37.8
     - -11.7, -26.0, -20.1 (0 violations, 1,597 s)
   * - repair on extracted wires
     - 1,297 hold buffers, 286 router violations after 14 passes
     - 550 hold buffers, 2,663 router violations after 4 passes (stopped)

The tree stage still added about 5,000 hold buffers. It repairs on placement
estimates, on which the balanced tree spreads from 249.0 to 319.3 ps at SS,
because the leaves that were delayed to meet the detoured ones look late
there. Its hold repair therefore buffers paths that are balanced on routed
wires. A repair on the global route's parasitics was tried in the tree stage,
and it was stopped in its hold pass after the stage had run 20 minutes, so it
is not in the flow.
At global route the hold repair resized 33 cells, added 7 buffers and ended
with ``RSZ-0064``. The worst hold path there runs between two gated branches
of the queue, 54.6 ps apart at FF::

   u_queue/ring[0].word[17]_reg/CLK    169.2 ps
   u_queue/front_word[17]_reg/CLK      223.8 ps
   slack                               -15.3 ps

The repair on extracted wires met hold with its 10 ps margin (550 buffers)
and setup, but its legalization moved cells on 4,784 nets, and the router
fell from 21,078 violations to 2,663 in four passes. It was stopped after
53 minutes, and the final stage was built from
the detailed route's database, copied in place of ``route_repair.odb``. The
final database, GDS and views below are therefore those of the detailed
route, without the repair after routing.

``signoff run signoff/ils_slice.toml --out build/signoff-slice -j 6 --record``
on this final database ended with SIGNOFF FAIL: 22 checks passed. The clock
checks pass, clock slew at TT and the port-register spread included, so the
second route's clock slew miss is gone. Setup slack is -13.9 ps at SS
(``lane0_valid`` to ``u_issue_gate/u_icg/ENA``) and hold -11.9 ps at FF (40
endpoints, the queue branches above). Input port buffers are over the slew
limit (worst 380.5 ps at SS) and ``scan_en`` has no port buffer, both of
which the stopped repair stage fixes. Mutants stay open here. They were
answered later with better tests, without a change to the RTL (run record
"ils_slice: mutants", 29 of 30 and 20 of 20 at d4b4def).

Repair after routing, on the changed nets only
----------------------------------------------

The third route's repair on extracted wires was run again on the same
databases (copied from the third route's build and dated in stage order, so
that make ran only the repair, fill, GDS and views). It ran through ``make
slice-final THREADS=4`` and ``make slice-views THREADS=4``.

In the stopped run, ``detailed_placement`` after the repair was free to move
every cell, and it moved cells all over the partition to make room for the
550 hold buffers (2,029 um of displacement in all, up to 14.6 um). The stage
then dropped the wires of every net on a moved cell, 4,784 nets. The router
keeps the wires of untouched nets fixed in its first passes, so the rerouted
nets met them everywhere, and it started from 21,078 violations.

The repair now notes each cell's master, place, orientation and pin nets
before it starts. Before legalization every unchanged cell is set LOCKED,
so that only new, resized and moved cells are placed, and every cell is set
PLACED again after it. The wires are then dropped only on nets whose pins
changed, on the cells that are new, removed, resized, moved or reconnected,
counting each such cell's nets before and after the repair. Should the
router stop with ``DRT-1231`` on an untouched neighbour, that net's wires
are dropped too and the route is run again (this did not happen in any
run).

The first run of this script (commit a3912cb) legalized 562 cells with
37,925 locked, dropped the wires of 1,227 nets and left 1,900 nets to route,
which counts the new nets and those that the incremental global route
rerouted. The router converged::

   [INFO DRT-0199]   Number of violations = 6868.
   [INFO DRT-0199]   Number of violations = 923.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route after repair: 0 violations left

Timing, however, came out worse than before the repair, at -16.2 ps, and 14
pins stayed over the slew limit. Both have a cause of their own.

- The repair counts no wire on the nets that it adds (``EST-0027``, no
  estimated parasitics), so its hold buffers look faster than they route.
  The worst path ran from ``fill_entry[2]`` through five hold buffers, all
  of them added by this repair, two of which drive 11 to 12 fF once routed.
- The ``fill_data`` port buffers stand at x = 20 um beside the data macros,
  84 um from their pins on the east edge, because placement ignores the
  pins. The port's own driver (the SDC's BUFx4) then runs the whole wire, and
  ``repair_design`` left those nets alone (``input880/A`` at 382.0 ps).

Estimating the added nets from placement under the SPEF was tried
(``estimate_parasitics -placement`` before ``read_spef``, which gave the
SPEF's -11.7 and -20.1 ps unchanged). The setup repair then stopped with
``GRT-0703`` in three variants of the stage, probably because the estimator
takes its parasitics from the global router once the router holds routes.
It is not in the flow.

The second run (commit 9e841a4) gives an input whose load is over the slew
limit a new buffer at its pin, the strongest of the port buffer's kind
(BUFx24, nine ``fill_data`` inputs). After the reroute and extraction it
recovers setup by threshold voltage swaps only (``repair_timing -setup
-sequence vt_swap``). The kit's L, R and SL views of a cell have the same
size, pins and metal obstructions, so a swap leaves every wire where it is, and the
swaps are written into the saved database, which still holds the router's
patches. Nine cells were swapped, all of them to the SL flavour of the same
cell.

.. code-block:: text

   [INFO RSZ-0032] Inserted 567 hold buffers.
   Locked 37925 unchanged cells for legalization
   Dropped the wires of 1245 nets whose pins changed or moved
   Nets to route after the repair: 1892
   [INFO DRT-0199]   Number of violations = 6601.
   [INFO DRT-0199]   Number of violations = 0.
   Timing at route_repair_routed: WNS -85.1 ps, TNS -125.3 ps, worst hold 7.6 ps
   Threshold voltage swaps: 9
   Timing at final: WNS 0.8 ps, TNS 0.0 ps, worst hold 7.6 ps

Before the swaps the worst path ran from ``fill_data[253]`` through hold
buffers to ``u_fill/held_data[253]`` (-85.1 ps). After them the stage read
-9.4 ps on ``res_data[43]``, and the final stage, which opens the saved
database in a session of its own, read +0.8 ps. Both sessions read the SDC
before the parasitics, and the SDC then picks its reference register for the
port budgets (the one nearest the mean clock arrival) on clock arrivals
without wires. The two sessions picked different registers, and neither is
the one that sign-off picks on extracted wires (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route, repair stopped
     - First run (a3912cb)
     - Second run (9e841a4)
   * - Cells legalized after the repair
     - 38,487 (all)
     - 562
     - 588
   * - Nets rerouted
     - 4,784 dropped
     - 1,900
     - 1,892
   * - Router violations after its first pass, and at the end
     - 21,078, 2,663 after four passes (stopped)
     - 6,868, 0 after nine passes
     - 6,601, 0 after nine passes
   * - Stage run time
     - stopped after 53 min
     - 2,605 s
     - 2,182 s
   * - Flow WNS, TNS, hold at SS and FF (ps)
     - -11.7, -26.0, -20.1
     - -16.2, -34.5, +7.5
     - +0.8, 0, +7.6
   * - Flow slew pins over 320 ps
     - 22, worst 380.5 ps
     - 14, worst 382.0 ps
     - 4, worst 325.3 ps (``hold6134/A``)

``signoff run signoff/ils_slice.toml --out build/signoff-slice -j 4 --record``
on the second run's final database (commit 9e841a4) ended with SIGNOFF FAIL
after 1,579 s: 23 checks passed, among them drc, lvs, routing, placement,
gatesim, equiv, clocks, ir and power (36.8 mW). Hold passes at every corner,
and ``scan_en`` has its port buffer. Setup, slew and mutants remain::

   fail setup/func/SS: -0.01618 ns (at least 0), fill_data[119] to u_fill/held_data[119]_reg/D; 13 of 9333 endpoints miss
   fail slew/func/SS: 4 pins over; worst hold6134/A 0.3253 ns (at most 0.32)
   fail all: 50 % (at least 85), 15 of 30 caught

.. list-table::
   :header-rows: 1

   * - Check
     - Third route, repair stopped (537b4b1)
     - Repair after routing (9e841a4)
   * - setup at SS
     - -13.9 ps, 5 endpoints
     - -16.2 ps, 13 endpoints
   * - hold
     - -4.4 ps at TT, -11.9 ps at FF
     - passes at SS, TT and FF
   * - slew
     - 22 pins at SS, worst 380.5 ps
     - 4 pins at SS, worst 325.3 ps
   * - port buffers
     - ``scan_en`` without a buffer
     - passes
   * - mutants
     - 53%
     - 50%

Sign-off times the ports from ``issue_word[109]_reg``, whose clock arrives
at 322.8 ps at SS, while the repair stage took a register at 305.8 ps. Input paths therefore read about 17 ps worse in sign-off, and all
of the 13 failing endpoints lie behind input ports. A timing session on the
second run's ``route_repair.odb`` that read the SDC a second time after the
SPEF picked ``u_results/ring[2].word[6]_reg`` and read -17.2 ps on 13
endpoints, the worst of them the same as sign-off's, so the flow can see the miss once it reads its constraints on
extracted wires. The four slew pins were under the limit before the repair,
and the reroute took them over by at most 5.3 ps. The repair judges slew
before the reroute only, so nothing caught them.

A third run (commit ffc1a2b) read the SDC again after each SPEF in the
stage. The timing before the repair then matched the earlier sign-off run
(WNS -14.2 ps, hold -11.9 ps at FF, against -13.9 and -11.9 ps). The repair
added 413 hold buffers (350 endpoints), and its setup repair resized nine
cells and ended at -2.3 ps. The router rerouted 1,429 nets and converged
(3,471 violations after the first pass, none after the seventh), but the
routed timing was worse::

   Timing at route_repair_routed: WNS -43.2 ps, TNS -108.0 ps, worst hold 8.0 ps
   Threshold voltage swaps: 3
   Timing at route_repair: WNS -43.2 ps, TNS -81.4 ps, worst hold 8.0 ps

The worst path is ``lane0_valid`` to ``u_issue_gate/u_icg/ENA``. The setup
repair had upsized that port's buffer (``input1134``, BUFx3 to BUFx6f), and
after the reroute the port net carries 23.4 fF (15.5 fF in the second run),
so the port's own driver takes 65.8 ps and gives 166.4 ps of slew. The run
was stopped in its fill stage, the change was taken back (commit caf9915),
and the build folder holds the second run's databases again. A session that
tried the threshold voltage swaps on the second run's database with the
corrected reference crashed in the global router's callback (signal 11 in
``grt::GlobalRouter::addDirtyNet``), so whether swaps alone would close the
13 endpoints is not known.

The layout picture ``ils_slice-route.png`` shows the second run's final
database.

On the second run's final database, ``make targets
TARGET_DB=build/ils_slice/final.odb`` passed (hold buffers 7.72% of cell
area, 5,330 buffers and 388.6 of 5,034.9 um2; SLVT 0.5%, 181 of 38,513
cells; the floorplan check), and ``make slice-scan-sim`` passed on its
netlist (202 or 203 checked bits a chain, none wrong) and caught the cut
chain (99 wrong bits on chain 2). The hold buffers now sit 0.28 points under
their 8% bar.

ECO on the routed database
--------------------------

The partition rebuilt at 288a6a5 (the repair after routing with the
parasitics read ahead of the SDC and the input port buffers kept at their
size) ended its sign-off run from the worktree build with SIGNOFF FAIL and
23 checks passing: setup -0.5 ps at SS on ``replay_valid`` to the enable of
``u_replay/entries[1].u_gate/u_icg``, and port skew 49.6 ps against 47.15 ps
on 14 port registers, worst ``u_queue/lane1_word[83]_reg`` at 331.1 ps
against the mean 281.5 ps.

``flow/eco.tcl`` (commit c7a311c) ran on that repaired and routed database at 4 threads and took 1,561 s. It read that database's extraction
ahead of the SDC, then:

- moved two leaf buffers of ``u_queue/lane1_clk`` one tree level up
  (``clkbuf_4_9__f`` and ``clkbuf_4_12__f``, 26.4 ps earlier each), which
  took their 14 port registers from +47.8 to +49.6 ps of the mean register
  arrival (281.5 ps at SS) to about +22 ps;
- inserted 37 hold buffers for 37 endpoints at a margin of 10 ps;
- moved the clock gate ``u_replay/entries[1].u_gate/u_icg`` from ICGx1 LVT to
  ICGx1 SLVT, because setup repair could not mend ``replay_valid`` to its
  enable (-1.8 ps in the flow);
- legalized the 37 new cells with every other cell locked and routed the 142
  nets that changed (no violations left).

.. code-block:: text

   Timing at eco_before: WNS -1.8 ps, TNS -1.8 ps, worst hold 2.5 ps
   Timing at eco_placed: WNS 7.5 ps, TNS 0.0 ps, worst hold 10.0 ps
   Timing at eco_routed: WNS 7.4 ps, TNS 0.0 ps, worst hold 1.8 ps

A first trial ran on an earlier revision of the script that still let hold
repair take delay cells and setup repair remove buffers. The recorded run is
the second, on c7a311c, and its DEF, netlist and views are byte for byte
those of the trial.

The sign-off run of this layout from the worktree build (no lock) passed 24
checks and failed only the two pending rows under which nothing failed any
more and the recorded setup figure. Setup is +7.4 ps at SS, +93.5 at TT and
+139.8 at FF; hold +3.7, +4.5 and +3.3 ps; port skew 33.3 ps at SS against
47.15 ps (0 of 1,228 port registers over); clock slew 48.6 ps at TT against
60; IR drop 0.53%; DRC clean.

The sign-off run from the repository's own checkout, with the lock compared,
on the same layout (commit 4435849, which removed the two rows and took the
figures into ``runs/signoff.csv``), passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ils_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The layout picture ``ils_slice-route.png`` now shows this ECO's final
database.

Build from an empty build folder
--------------------------------

The partition was built again with ``make slice-final THREADS=6`` from an
empty build folder, in one make run, on the scripts of 1e2778a for every
stage up to the repair after routing and of 2bbe118 for the ECO and the
final stage (2bbe118 adds a branch to ``flow/eco.tcl`` that only the top
takes). The views followed with ``make slice-views`` (one corner a session).
The run took 80 min 16 s; detailed routing took 1,715 s, the repair after
routing 1,160 s and the ECO 888 s. Its timing lines are those of the staged
build above:

.. code-block:: text

   Timing at route: WNS -21.9 ps, TNS -64.5 ps, worst hold 6.0 ps
   Timing at route_repair: WNS -2.7 ps, TNS -2.7 ps, worst hold 3.7 ps
   Timing at eco_before: WNS -1.8 ps, TNS -1.8 ps, worst hold 2.5 ps
   Timing at eco_routed: WNS 7.4 ps, TNS 0.0 ps, worst hold 1.8 ps
   Timing at final: WNS 4.4 ps, TNS 0.0 ps, worst hold 6.3 ps

``signoff run signoff/ils_slice.toml --out build/signoff/ils_slice -j 4``
(signoff 1.6d) on this build, from 2bbe118 with the lock compared, ended
SIGNOFF PASS with 28 checks passing, in 1,388 s. Its figures equal those of
the earlier pass: setup +7.4, +93.5 and +139.8 ps and hold +3.7, +4.5 and
+3.3 ps at SS, TT and FF; port skew 36.0 ps worst (FF) against 47.15 ps;
clock slew 48.6 ps at TT; mean register clock arrival 283.4 ps at SS, skew
52.5 ps; IR drop 0.53%. Gate-level simulation passed on the synthesis and
final netlists.

With SS and FF loaded in one session, as the ECO loads them, and the routed
database's SPEF read for each, the partition read 81 hold endpoints under 8
ps at FF, as it did with FF alone in a session of its own (2 and 3 under 0
ps, worst -1.1 ps in both). The partition therefore shows no pessimism from
the two-corner session.

Rebuild on a new machine, with a repeater ECO
---------------------------------------------

The build folder was lost with its machine, so the partition was built again
from an empty folder on the scripts and RTL of 558d21a, with ``make
slice-final THREADS=8`` and then ``make slice-views THREADS=8`` (70 min in
all). The RTL is the one whose assertions arm after four edges of reset
(4db9952), so this is the first layout of that netlist; the earlier
partition was only proven equal to it. Synthesis gave 28,446 cells as
sign-off counts them:

.. code-block:: text

   Timing at place: WNS -86.1 ps, TNS -1169.8 ps, worst hold 13.6 ps
   Timing at cts: WNS 7.2 ps, TNS 0.0 ps, worst hold 6.7 ps
   Timing at global_route: WNS 0.1 ps, TNS 0.0 ps, worst hold 3.2 ps
   Timing at route: WNS -13.1 ps, TNS -13.1 ps, worst hold 3.9 ps
   Timing at route_repair: WNS 3.3 ps, TNS 0.0 ps, worst hold 8.2 ps
   Timing at eco: WNS 3.2 ps, TNS 0.0 ps, worst hold 9.9 ps

Detailed routing reached 0 violations (1,261 s). The repair after routing
did not: its first route call stopped on a pin without access point
(DRT-1231, ``issue_word[49]_reg/SE``), the stage dropped that net's wires and
routed again, and the router then went from 4,222 violations to 1,382 after
six passes and kept 1,382 through all 65 passes (728 shorts, 410
end-of-line keep-outs, mostly on M2 to M4). The ECO, which routes only the
nets that it changes, stopped on the same pin and left 83 violations (38
shorts). The stage logs say so, but the build went on, because
``route_changed_nets`` reports the count and does not stop on it.

``signoff run signoff/ils_slice.toml -j 3 --record`` on this build, from
284c6bd with the lock compared, ended SIGNOFF FAIL with 26 checks passing.
Only electrical failed, on two input buffers whose pins lie on the east
edge and which sit about 84 um west at the fill registers:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst input931/A 0.3356 ns (at most 0.32), input922/A 0.3208 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 154 windows; --seed draws others

Setup read +3.2 ps at SS, +96.2 at TT and +127.6 at FF, hold +12.9, +13.4 and
+10.0 ps. The sampled DRC passed although the router's own report held 83
violations, so a DRC pass here does not show that a layout with router
violations is clean.

``repair_design`` leaves the nets of input ports alone, so the ECO's repeater
branch (``eco_slew_repeater``, which the top already used) now runs on the
partition too: a BUFx4f SLVT halfway between the pin and its slow load. A
first trial in a copy of the repository, which routed only the changed nets,
split the two wires (``fill_data[67]`` and ``fill_data[75]``), repaired the
hold that the faster edges cost (-17.9 ps before the delay cells) and left
197 router violations; its sign-off run in that copy (no lock there) passed
27 checks with the sampled DRC, and it was not kept. The second trial added
``eco_route_all_nets``, which drops the wires of every net and routes all
37,295 nets again on their global routes. That route converged in six passes
(10,996, 2,220, 1,741, 106, 12, 0) and the stage took 2,303 s at 4 threads:

.. code-block:: text

   Slew: fill_data[67] split halfway to 1 slow loads
   Slew: fill_data[75] split halfway to 1 slow loads
   Detailed route of eco: 0 violations left
   Timing at eco_routed: WNS 4.2 ps, TNS 0.0 ps, worst hold 7.7 ps

Those settings are committed in c340e6b, after the legalization fallback of
d19e719 (written for the top, see "lajes_ils: routing"), and the trial's build folder,
produced by exactly those settings from the repair after routing of this
build, became the partition's build. Its stages before the ECO were retimed
after the commit, since neither change alters them: the two settings are read
by the ECO alone, and the legalization fallback only runs where the first
legalization fails, which it did not in this partition.

``signoff run signoff/ils_slice.toml -j 4 --record --out
build/signoff/ils_slice`` (signoff 1.6d) on this build, from c340e6b with the
lock compared, ended SIGNOFF PASS with 27 checks passing in about 26 minutes
(the record check is not applicable in a run that writes the figures):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ils_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +4.3 ps at SS, +93.2 at TT and +123.6 at FF; hold +9.6, +11.0 and
+7.2 ps; shift setup +2,754.5, +3,050.3 and +3,219.3 ps. Port skew 20.8 ps
worst (SS) against 47.15 ps, clock slew 36.0 ps at TT against 60, register
clock skew 34.7 ps, IR drop 0.53% on VDD and VSS. Sign-off counts 26,320
cells (buffers and ties aside) against 72,000. On the final database,
``scripts/targets/hold_buffer_area.tcl`` reads 5.81% (3,864 delay cells)
and ``scripts/targets/slvt_share.tcl`` 0.6% (208 of 36,569 cells), and
``make slice-scan-sim`` passes on all four chains (202 or 203 checked bits
each, none wrong) and catches the cut chain. The layout picture
``ils_slice-route.png`` now shows this build.
