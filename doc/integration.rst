Lajes-ILS integration notes
===========================

Lajes-ILS is handed over as one hard block, ``lajes_ils``, for each
ray-tracing core. The block holds four copies of the hardened cache-slice
partition ``ils_slice`` (``u_slice0`` to ``u_slice3``) around a central spine
with the top's own logic and six SRAMs. You place and connect ``lajes_ils`` as
a block. The partition's views come with it, because the top's GDS, netlist,
SPEF and flat timing use them, but you never connect to a partition pin.

In the build of 98bdf75 both levels reach SIGNOFF PASS, but the block is
not released: flat timing of both levels misses setup between registers by
21.7 ps at SS, on a path that leaves a partition through its output buffer,
and the build is not a rebuild from a fresh clone ("Lajes-ILS", section "Current build"). The outline and partition
places below are the same in that build. The clock arrivals and clock
targets below are from it. The pin loads, the power figures and the IR
sources are from the earlier top of c7740a2 and have not been read again.
Every figure below names the run that gave it. The behaviour at the ports is
specified in "Lajes-ILS interface", and the floorplan, clocks and budgets are
derived in "Lajes-ILS implementation plan".

Runs quoted here
----------------

.. list-table::
   :header-rows: 1

   * - Name in this guide
     - What was run
     - Record
   * - build of 98bdf75
     - the partition and the top up to its ECO from the build of 260b00b,
       the closing ECO's two rounds and the final stage at 98bdf75;
       ``signoff run signoff/lajes_ils.toml --record``, the project's checks
       by ``make signoff-checks RELEASE_ONLY=...`` and the tap report by
       ``make build/handoff/lajes_ils.clock_taps.rpt``
     - run record "Build of 98bdf75: the closing ECO in two rounds"
   * - release run at 5fd0fbd
     - ``make signoff`` from a fresh clone: both levels built from an empty
       folder, ``signoff run --record`` on each, flat timing and the target
       scripts; then ``make handoff`` in the same clone
     - run record "Release 1.0: make signoff from a fresh clone"
   * - partition sign-off run at c340e6b
     - ``signoff run signoff/ils_slice.toml --record`` on the partition built
       from an empty folder (scripts of 558d21a) with the repeater ECO of
       c340e6b
     - run record "ils_slice: scan, clock tree, routing and sign-off",
       section "Rebuild on a new machine, with a repeater ECO"
   * - top sign-off run at c7740a2
     - ``signoff run signoff/lajes_ils.toml -j 8 --record`` on the top built
       from an empty folder on those partition views (stages up to the repair
       after routing on the scripts of 558d21a and d19e719, the ECO rounds and
       the final stage by ``make top-final`` at c7740a2)
     - run record "lajes_ils: routing", section "ECO rounds and sign-off on
       the partition views with wire"
   * - top sign-off run at 0b0dff5
     - ``signoff run signoff/lajes_ils.toml -j 12 --record`` on the top built
       by the flow of 0b0dff5 on the 100 um spine, final stage on the
       detailed route
     - run record "lajes_ils: regions on the 100 um spine", section "Routed
       top on the 100 um spine"
   * - flat timing at c7740a2
     - ``make flat-timing THREADS=2`` on the final netlists and SPEFs of both
       levels
     - same section
   * - target scripts at c7740a2
     - ``make targets-clock-top``, ``make targets-ports``,
       ``hold_buffer_area.tcl`` and ``slvt_share.tcl`` on the top's final
       database
     - same section, and "Target scripts"

When these notes were written, the final databases of both levels in the
build folder had the checksums that the two sign-off runs recorded.

Outlines and placement
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Contents
     - Signal layers
     - Supply pins
     - Read from
   * - ``lajes_ils``
     - 308.448 x 281.88 um (86,945 um2)
     - four partitions, a spine of 100.224 um, a channel of 10.80 um, four
       ``fakeregfile_128x64`` and two ``fakeram_256x64``
     - M2 to M7
     - M9
     - the top's final database, as judged by the top sign-off run at
       0b0dff5
   * - ``ils_slice``
     - 104.112 x 135.54 um (14,111 um2)
     - four ``fakeram7_64x28`` and two ``fakeram_256x128``
     - M2 to M5
     - M5
     - the partition sign-off run at c340e6b

The top's outline is two partition widths and the spine by two partition
heights and the channel (the implementation plan, section "Floorplan"), so it
changes whenever the partition or the spine changes. Take the outline of the
build that you integrate from the top's own LEF in its hand-off, and treat
the figures above as those of 0b0dff5. The block uses every layer from M1 to
M9, with its supply straps on M8 and M9 over the whole die, so route no wire
of yours across it.

The partitions are placed with their pin edges facing the spine. In the
top's final database of 0b0dff5 they stand as follows (lower left corners):

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left corner (um)
     - Records served
   * - ``u_slice0``
     - south-west
     - R0
     - (0, 0)
     - record index bits 1:0 = 0
   * - ``u_slice1``
     - south-east
     - MY
     - (204.336, 0)
     - bits 1:0 = 1
   * - ``u_slice2``
     - north-west
     - MX
     - (0, 146.34)
     - bits 1:0 = 2
   * - ``u_slice3``
     - north-east
     - R180
     - (204.336, 146.34)
     - bits 1:0 = 3

Pins
----

The top's signal pins are placed by ``flow/floorplan_top.tcl`` at a pitch of
0.128 um (two routing tracks), each 0.032 x 0.192 um on the north and south
edges and 0.192 x 0.032 um on the east edge. The spans below are read from
the top's final database of c7740a2, as distances along the edge from the
die's lower left corner. No pin is on the west edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - request and result ports 0 (``req0_*``, ``res0_*``)
     - north
     - M7
     - x = 96.080 to 121.040
   * - request and result ports 1
     - north
     - M7
     - x = 121.168 to 146.128
   * - ``clk``, ``rst_n``
     - north
     - M7
     - x = 146.256 and 146.384, at the spine centre
   * - request and result ports 2
     - north
     - M7
     - x = 146.512 to 171.472
   * - request and result ports 3
     - north
     - M7
     - x = 171.600 to 196.560
   * - fill request and fill response (``fill_req_*``, ``fill_rsp_*``)
     - south
     - M7
     - x = 125.840 to 166.672
   * - register port (``reg_*``)
     - east
     - M6
     - y = 133.456 to 143.184
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - east
     - M6
     - y = 143.312 to 148.432

The request and result ports face the traversal units on the north edge, the
fill ports face the L1 on the south edge, and the register port and scan are
on the east edge. Every input is timed with a ``BUFx4_ASAP7_75t_L``
driving it and every output with a 10 fF load (the constraints in
``constraints/lajes_ils.func.sdc``), so drive the inputs at least that
strongly and keep the loads within 10 fF, or time the difference. In the top
sign-off run at c7740a2, ``clk`` presents 16.2 fF and ``reg_clk`` 36.2 fF at
SS.

The partition's 953 signal pins are on its east edge in the R0 view, on M4,
0.096 um apart, with centres from y = 23.532 to 114.924 um (the partition's
LEF from its sign-off build at c340e6b). The lookup lanes, results, credits,
misses and counters take the north half, the clock sits at mid height
(y = 67.788 um), and the replays, fills, releases, control, reset and scan
take the south half. In every
orientation the pin edge faces the spine and the lane and result pins lie
nearest the die centre. The partition's ports and their meaning are in the
implementation plan, section "Partition interface".

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains. The grid is built by ``flow/pdn_top.tcl`` at the top and
``flow/pdn_slice.tcl`` in the partition:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Role
   * - M9
     - vertical, 1.6 um wide, one ``VDD`` and one ``VSS`` strap every
       10.8 um, 27 of each over the full die height
     - the block's supply pins, where your supply enters
   * - M8
     - horizontal, 1.6 um wide, a pair every 5.4 um over the full die width
     - spreads the current and drops via stacks to every M5 strap that it
       crosses
   * - M6, M7
     - via landings only, at the crossings of M8 and M5
     - joins M8 to the partitions' M5 supply pins
   * - M5
     - 0.12 um, a pair every 2.976 um, in the spine, the channel and each
       partition
     - the partitions' supply pins, and the top's own straps to its rails
   * - M1, M2
     - rails along the rows
     - the cells' supply

Connect ``VDD`` and ``VSS`` from above onto every M9 strap. The database also
has pin shapes where the M8 straps and the channel's rails meet the die edge.
You need not connect them, and every figure here assumes that the supply
enters on M9 alone.

Static IR drop is shared out between the levels, because their drops add
(the implementation plan, section "Power"). Both runs below take the supply
as ideal over the level's pins on their top layer: the 27 M9 straps of each
net for the top, and the partition's M5 straps for the partition. Neither
sign-off configuration gives other source points.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
     - Limit at 0.70 V (TT)
     - Worst drop, ``VDD``
     - Worst drop, ``VSS``
     - Run
   * - ``ils_slice``
     - 1%
     - 7.0 mV
     - 0.53% (3.73 mV)
     - 0.53% (3.71 mV)
     - partition sign-off run at c340e6b
   * - ``lajes_ils``
     - 2%
     - 14.0 mV
     - 1.40% (9.78 mV, in ``u_slice1``)
     - 1.42% (9.96 mV, in ``u_slice3``)
     - top sign-off run at c7740a2

The two add up to 1.95% on ``VSS``, within the 3% per rail. The plan feeds
the top at source points on the M9 straps under each bump. Those points were
not modelled, and a supply that enters at discrete bumps along a strap drops
more than one that is ideal along its length. Place bumps, or the vias of
your own grid, along every M9 strap, and check the drop again with your bump
positions as the ``[power]`` sources of ``signoff/lajes_ils.toml``.

The drop was taken at 215.7 mW for the whole block at TT on the testbench's
workload run, with each partition counted at the 36.07 mW of its own run
(top sign-off run at c7740a2, partition sign-off run at c340e6b). Both
figures are estimates (see "Estimates" below).

Clocks
------

The core clock enters at ``clk`` on the north edge at the spine centre and
drives one ``BUFx16f_ASAP7_75t_L`` trunk buffer on the spine's centre line,
which feeds the root at the die centre. The root drives two branch buffers
half a partition height above and below it, and each branch drives a tap
buffer 13.77 um from the clock pin of each of the two partitions beside it
(the north ones cannot stand closer, beside the spine's SRAMs, and the south
ones stand as far, mirrored), through
a chain of delay buffers that brings the partitions' registers to the median
of the top's own. Every net of the H-tree up to the tap buffers is routed on
M6 and M7 only, with via stacks down to the buffers' pins. The top's
own trees hang on the trunk beside the root. ``reg_clk`` enters on the east
edge and has a small tree of its own at the east end of the channel.

``flow/htree_top.tcl`` builds the H-tree. The hand-off carries the script and
a tap report at each corner, made on the top's final database with the clock
target script. On the build of 98bdf75 the clock target script gives the
four partition clock pins at 196.1 to 207.7 ps at SS, 150.3 to 159.7 ps at
TT and 124.8 to 132.7 ps at FF, the two north ones last.

The clock arrivals that you should plan for are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the top's port registers
     - ``clk``, every register of both levels
     - Inside a partition, from its clock pin
     - ``reg_clk``, mean at its port registers
   * - SS (0.63 V, 100 C)
     - 478.7 ps
     - 458.9 to 551.0 ps
     - up to 304.9 ps
     - 232.4 ps
   * - TT (0.70 V, 25 C)
     - 356.1 ps
     - 348.5 to 416.4 ps
     - up to 232.3 ps
     - 177.7 ps
   * - FF (0.77 V, 0 C)
     - 285.7 ps
     - 283.1 to 339.9 ps
     - up to 191.3 ps
     - 146.0 ps

All four columns are from the build of 98bdf75. The first and last are from
its top sign-off (the mean over the port registers in its port skew check),
the second and third from the tap report of its clock target script (every
register of both levels, and the latest partition register after its clock
pin). In the partition's sign-off, on the same partition layout, the port
registers are clocked at a mean of 282.5 ps at SS, within 23.0 ps of that
mean.

The port budgets count from the mean arrival at the port registers, so they
hold as written when the registers on your side of each port are clocked at
that same arrival. Any skew between your registers and the unit's comes out
of one side's budget, so balance your tree to the first column or take the
difference from the budget.

.. list-table::
   :header-rows: 1

   * - Clock target
     - Bar
     - Measured
     - Run
   * - spread of the four partition taps
     - 15 ps
     - 11.6 ps at SS, 9.4 ps at TT, 7.9 ps at FF
     - build of 98bdf75, target scripts
   * - insertion delay to any register
     - 595 ps
     - 551.0 ps at SS (551.0 ps in flat timing)
     - build of 98bdf75, target scripts and flat timing
   * - skew through the hierarchy
     - 100 ps
     - 92.2 ps at SS (93.3 ps in flat timing); 67.9 ps at TT, 56.9 ps at
       FF
     - build of 98bdf75, target scripts and flat timing
   * - north and south port registers around their mean
     - 30 ps
     - north 16.1 ps early to 14.1 ps late (1,064 registers), south 3.5 ps
       early to 9.4 ps late (319 registers)
     - build of 98bdf75, target scripts
   * - port registers around their mean, sign-off's bar
     - 47.15 ps
     - 35.8 ps at SS for ``clk``, 2.8 ps for ``reg_clk``
     - build of 98bdf75, top sign-off
   * - register clock slew at TT
     - 60 ps
     - 55.2 ps
     - build of 98bdf75, top sign-off

On a routed database the clock target script reads the extracted wires and
times each partition's registers on the partition's own routed database, so
its skew through the hierarchy counts the same registers as flat timing.

Port budgets
------------

The budgets are the specification's, and the implementation plan lists them
in section "Sizes and margins". They apply in the functional mode against
``clk`` (or ``reg_clk`` for the register port), at the mean port-register
arrival, with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. The request budget is 65% of the 943 ps cycle, because traversal
drives those ports from its stack-pop logic two tiles away. That leaves the
unit 330 ps from the request pins to its first register, less the setup
uncertainty.

The worst slacks below are read from the per-endpoint slack table of the top
sign-off run at c7740a2, which keeps each endpoint's worst path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside
     - Worst setup, SS
     - Worst hold, FF
   * - ``req{p}_valid``, ``req{p}_data`` (in)
     - 613 ps
     - 330 ps
     - -31.5 ps, not met (``req1_data[100]``)
     - +6.1 ps
   * - ``req{p}_ready`` (out)
     - 613 ps
     - 330 ps
     - +76.5 ps
     - +92.2 ps
   * - ``res{p}_valid``, ``res{p}_data`` (out)
     - 425 ps
     - 518 ps
     - +75.4 ps
     - +51.9 ps
   * - ``res{p}_ready`` (in)
     - 425 ps
     - 518 ps
     - +103.7 ps
     - +17.3 ps
   * - fill inputs
     - 470 ps
     - 473 ps
     - +79.8 ps
     - +27.9 ps
   * - fill outputs
     - 470 ps
     - 473 ps
     - +248.4 ps
     - +42.5 ps
   * - register port, against ``reg_clk``
     - 2.0 ns
     - 3.0 ns
     - +2,493.7 ps
     - +123.7 ps (outputs)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - half the cycle of the mode
     - half the cycle
     - -93.1 ps in ``func`` (``scan_in[15]``), +1,637.5 ps in ``shift``
     - +18.3 ps

The result port's ready input has no budget of its own in the specification
and takes the result port's 425 ps. The scan ports carry shift data only, so
their budgets are the project's own. ``rst_n`` and ``reg_rst_n`` have no port
budget. Each is bounded to one period of its clock with no hold check,
because both resets are released through synchronizers (recovery +129.4 ps
at SS for ``rst_n`` in the top sign-off run at c7740a2).

Inside the block, every partition port is registered on both sides. The top
side of a partition path gets 60% of the cycle (566 ps), because it can cross
the die, and the partition keeps 40% (377 ps) for one buffered wire to or
from a register beside its pin edge. The split is the same on every edge, so
one constraint set holds in all four orientations. The partition's inputs
carry the kit's 320 ps slew limit in its views.

Reset
-----

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock. Behind the synchronizer, the core
reset runs through a pipelined tree to the four partitions. A unit-ready flag
is cleared at once by ``rst_n`` and set only when every partition reports that
its reset has ended, and it gates every port handshake. No port therefore
accepts or offers a transfer while logic behind it is in reset. Every other
register that has a reset is reset synchronously, so keep both clocks running
while the resets are low and after their release.

What each reset does alone, including to a register access that it cuts, is
in "Lajes-ILS interface", section "Reset". For the chip this means:

1. Hold ``rst_n`` and ``reg_rst_n`` low together at power-up, with ``clk``
   and ``reg_clk`` running.
2. Release them in either order. No order is required between them, and a
   register access made before the core is ready waits for it.
3. Reset the L1's side of the fill link together with ``rst_n``, and send no
   fill response or credit while ``rst_n`` is low. Both sides start from full
   credit (four request credits held by the unit, two response credits held
   by the L1), and no credit is sent as an initial pulse ("Lajes-ILS
   interface", section "Fill interface").
4. Treat every request that was in flight at a core reset as lost, and
   repeat a register access that ``reg_rst_n`` cut short.

The testbench asserts each reset alone in mid-traffic and makes an access in
the first cycle after each one ends (runs ``reset_core`` and ``reset_reg``
in "Lajes-ILS top-level testbench", section "Runs").

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` with
one enable, ``scan_en``, which is also the test enable of every clock gate.
Chains 0 to 3 are the top's own, and chains 4 + 4k to 7 + 4k are the four
chains of partition k (``u_slice``\ k), wired through the top without flops
of its own. The lengths are those of the chain reports that the stitching
stage wrote for the builds of d545e8f and 260b00b, which read alike (partition and top). Because every scan flop inverts from SI to QN,
some chains deliver their data inverted, as the table shows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops
     - Output inverted
   * - 0, 1, 2, 3
     - ``lajes_ils``
     - 4,508, 4,508, 4,508, 4,509
     - yes, yes, yes, no
   * - 4 + 4k, 5 + 4k, 6 + 4k, 7 + 4k
     - partition k
     - 1,112, 1,112, 1,111, 1,112
     - yes, yes, no, yes

That is 18,033 flops of the top and 4,447 in each partition. Twenty flops
of the top stay out of the chains, because they need an asynchronous reset
and the kit has no scan flop with one: the two reset synchronizers, the
unit-ready flags with their per-port copies, and the register port's
acknowledge synchronizer, which unit-ready clears.

To shift, hold ``scan_en`` at 1 and the other inputs at 0, and run ``clk``
and ``reg_clk`` at 10 ns (100 MHz) with ``reg_clk`` rising half a period after
``clk``. Both clocks must run, because the top's chain 1 also passes through
the register port's ``reg_clk`` flops, and the offset keeps the links between
the two domains safe (see below). Drive one bit into each ``scan_in`` bit
before every rising edge of ``clk``, and after each edge compare each
``scan_out`` bit with the bit that entered its chain one chain length
earlier, inverted where the table says so. The project's shift simulation
does the same with both clocks in phase, which a simulation without cell
delays does not tell apart ("Scan shift simulation", section "Running"):

- ``make slice-scan-sim`` shifts every chain of the partition's routed
  netlist and then a netlist with one chain cut, which must fail. It passed
  on the partition of c340e6b with 202 or 203 checked bits on each chain and
  none wrong.
- ``make top-scan-sim`` shifts chains 0 to 3 of the top's routed netlist
  with the partition's netlist linked in. It passed on the top of c7740a2
  with 202 or 203 checked bits on each chain and none wrong. It holds
  ``scan_in[19:4]`` at 0, so chains 4 to 19 were not shifted through the
  top, and its cut-chain run was not made on the top.

The simulation checks length and polarity only. It runs without cell delays
and checks neither capture nor shift timing. Shift timing is judged by
sign-off in the ``shift`` mode, where the top sign-off run at c7740a2 reads
+1,637.5 ps of setup at SS and hold of -29.3 ps at FF on 20 endpoints, the
worst a scan link into an offer-slot register, so the top's shift can fail at
the fast corner until that is mended.

The ``shift`` constraints treat ``clk`` and ``reg_clk`` as unrelated and cut
hold between them, so sign-off does not time the links of chain 1 between the
two domains. Chain 1 passes 44 times between the register port's ``reg_clk``
flops and ``clk`` flops, and 22 of those links run from a ``reg_clk`` flop into
a ``clk`` flop. ``reg_clk`` reaches its registers about 240 ps before ``clk``
reaches its own (means of 222.5 and 462.5 ps at SS in the top sign-off run at
c7740a2), so such a link breaks hold when both clocks come from one source.
Timed in OpenROAD on the layout and SPEF of the top sign-off run at c7740a2,
with the ``shift`` constraints less their four lines between the two clocks,
all 22 links fail hold, by up to 240.0 ps at SS and 150.7 ps at FF (worst
``u_register_port/cross_address[0]_reg`` into ``u_registers/lookups[13]_reg``).
No single delay of ``reg_clk`` mends this, because the 22 links the other way
keep only 213.1 ps at SS and 110.7 ps at FF. With ``reg_clk`` rising half a
period after ``clk`` (at 5 ns of the 10 ns cycle), the same timing run gives
every one of the 44 links at least 4.55 ns of setup and 4.76 ns of hold at SS
and FF. A lockup latch at each
crossing, or a chain of its own for the ``reg_clk`` flops, would remove the
need, and neither is in the design.

Registers
---------

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with 32-bit registers at byte addresses. Its protocol, the
register map, the reset values and what a write of ``INVALIDATE`` or
``CACHE_ENABLE`` does to traffic in flight are in "Lajes-ILS interface",
section "Register port". Drive ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable while ``reg_req`` is high.

Estimates
---------

These figures rest on models, or on checks that saw only part of the layout.
Treat them as estimates:

- Timing through every SRAM. The kit's SRAM views are typical only, so the
  constraints put 10% of on-chip variation on them in place of 5%, and
  sign-off marks those paths as estimates.
- SRAM power, and with it the IR drop. The SRAMs draw the specification's
  figures for IR (3.0 mW per ``fakeram_256x128``, 0.5 mW per
  ``fakeram7_64x28``, 1.5 mW per ``fakeregfile_128x64`` and 2.0 mW per
  ``fakeram_256x64``) on top of what their Liberty gives.
- Partition power. It comes from the activity of ``u_slice0`` in the top's
  workload run, and the top counts each of the four copies at that figure.
  The activity comes from a simulation without cell delays, so glitch power
  is left out.
- The top's own timing, which times each partition by its Liberty view (its
  abstract) and not by its netlist. Flat timing at c7740a2 reads the same
  register-to-register setup and hold as the top sign-off run at SS and FF
  (-1,216.9 ps and -801.5 ps of setup, -11.8 ps and -29.3 ps of hold), but
  it times the ports against ideal clocks, so only its register figures
  compare.
- LVS at the top, which traces each partition to its pins and does not check
  inside it, and the SRAMs everywhere, which have no layout and are taken as
  their LEF pins. ASAP7 has no LVS deck, so no device is extracted.
- DRC, which ran on a sample of windows (174 of 870 at the top, 36 of 154 in
  the partition).
- The IR drop, with the supply ideal along the M9 straps (see "Power").
- The clock target scripts, which estimate the clock wires, and every figure
  before routing, which uses estimated parasitics.

One set of RC rules serves the slow and the fast corners. The worst slacks of
both levels in the sign-off runs, in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``ils_slice``, func
     - +4.3
     - +93.2
     - +123.6
     - +9.6
     - +11.0
     - +7.2
   * - ``ils_slice``, shift
     - +2,754.5
     - +3,050.3
     - +3,219.3
     - +9.6
     - +11.0
     - +7.2
   * - ``lajes_ils``, func
     - -1,216.9
     - -920.2
     - -801.5
     - -11.8
     - -17.5
     - -29.3
   * - ``lajes_ils``, shift
     - +1,637.5
     - +2,372.4
     - +2,792.6
     - -11.8
     - -17.5
     - -29.3

The partition's row is from its sign-off run at c340e6b, and the top's from
its sign-off run at c7740a2.

Hand-off views and sign-off
---------------------------

``make handoff`` first brings the partition's views and the top's final
stage up to date, then writes the hand-off views into ``build/handoff/``: the
partition's LEF, GDS, Liberty at SS, TT and FF, netlist and SPEF, the top's
GDS, netlist and SPEF with its own LEF and Liberty at each corner, the
constraint sets of both levels by mode, the H-tree script with a tap report
at each corner, and a manifest. The kit has one set of extraction rules, so a
level's SPEF serves every corner. Before it writes the manifest it checks the
GDS against both netlists and reads both LEFs back. Because it runs the final
stages first, it starts one of them when its inputs have changed since the
build, which takes hours, so run ``make -n handoff`` first. The manifest
names the sign-off report of each level. Until the top is signed off its
views come from its best routed database, and "Lajes-ILS", section
"Status", lists what they still miss.

``make signoff`` builds both levels from empty level folders, then runs
sign-off on each level and the project's own checks (scan shift, the
four-state reset simulation, flat timing and the target scripts). It stops
at once when ``build/ils_slice`` or ``build/lajes_ils`` holds results, so that
hours of layout are never cleared by accident. Move them away or give
``SIGNOFF_CLEAN=1`` to clear them. The run takes hours at its 12 threads
(``THREADS`` on the command line sets another count), keeps its logs and a
summary in ``build/release/``, and passes only when both levels read SIGNOFF
PASS and every one of the project's checks passes. That is the run that
signs the design off.
