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
