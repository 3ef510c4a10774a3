Lajes-ILS implementation plan
=============================

Lajes-ILS is built as four identical hardened partitions ``ils_slice`` around
a top level ``lajes_ils`` in ASAP7, for a 943 ps clock at the slow corner
(SS, 0.63 V, 100 C). Each partition is a 64-set, 4-way slice of the record
cache with its cone-width and LOD pipeline. The top holds the port input
buffers, the request crossbar, the return and reorder buffers, miss tracking,
the register block and reset control. The user-visible behaviour is in
"Lajes-ILS interface". This page gives the floorplan, the clocks and modes,
the power grid, and the derivation of the sizes and margins, followed by the
interfaces between the units.

Floorplan
---------

The die holds two columns of partitions with the top's spine between them.
The partitions are placed SW R0, SE MY, NW MX and NE R180, so that the pin
edge of each faces the spine and the lane and result pins lie next to the die
centre. In the R0 view the partition's signal pins are on its east edge on M4,
lanes and results at the north end, and the clock pin at mid height.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Trial placement
   * - Partition outline
     - 53% starting utilization of scan-netlist cells and macros, height over
       width 1.3, die area 13,600 to 14,600 um2
     - 104.1 x 135.5 um, 14,111 um2 (sign-off run of the partition at c340e6b)
   * - Spine
     - the top's own scan-netlist cells and macros at no more than about 47%
       of the spine, north edge to south edge
     - 100 um (derived under "Top size and spine" below)
   * - Channel between north and south partitions
     - at most 12 um
     - 10.8 um
   * - Die
     - two partition widths and the spine, two partition heights and the
       channel, near square, at most 90,000 um2
     - 308.4 x 281.9 um, 86,945 um2 (floorplan of the top's placement trial on the 100 um spine)
   * - Routing layers
     - M1 to M5 in a partition, M1 to M7 at the top, supplies on M8 and M9
     - as the rule

Inside a partition the two data macros stand in the west half with their pin
edges facing east, 20 um apart, and the strip between them holds the first
macro's read and write registers. The four tag macros stand near the pin edge.
In the spine the four reorder-buffer macros and the request and result
registers are at the north end, the crossbar, miss tracking and register
block at the centre, the parked-request macros just south of the centre, and
the fill registers and fill buffer at the south end. The outline is recomputed
from the scan netlist at every run, so it follows the RTL. The flow's settings
(``flow/ils_slice.settings.tcl``, ``flow/lajes_ils.settings.tcl``) hold each
figure once, and ``scripts/check_floorplan.tcl`` holds the placed design to
them.

Top size and spine
~~~~~~~~~~~~~~~~~~

The first estimate gave the top about 17,000 cells of its own. The rebuilt
top signed off with 59,937 (64,697 at synthesis, sign-off run at c7740a2),
3.5 times the estimate. The estimate left out the units that the workload rate
and the period made necessary: two offer slots per port and slice (32 slots of
135 bits), four-entry return buffers per port and slice, the registered
crossbar with its per-lane grant copies, and the miss unit's per-slice miss
buffers and replay staging. The top has 17,979 registers of its own (flat
timing on the same layout).

The spine is sized from the scan netlist, as the partition is. At the top of
c7740a2 the scan netlist held 10,847 um2 of cells and 2,528 um2 of SRAMs, and
the cells grew by 35% to 14,611 um2 by sign-off (tree, hold buffers, repair
and ECO). On the 84 um spine that was 51.5% of the top's own area at the start
and 89% of the spine after the tree, so every route after that detoured.

.. list-table::
   :header-rows: 1

   * - Figure
     - 84 um spine (c7740a2)
     - 100 um spine
   * - top's own area (die less partitions, channels included)
     - 25,994 um2
     - 30,437 um2
   * - spine alone
     - 23,745 um2
     - 28,188 um2
   * - start utilization, own area
     - 51.5%
     - 43.9%
   * - start utilization, spine alone
     - 56.3%
     - 47.4%
   * - after 35% growth, spine alone
     - 72.2%
     - 60.8%

The channels between the north and south partitions hold only the buffers of
the partition pins, so the spine alone is the figure to hold at about 47%.
The die is then 308.4 um wide (the width is rounded up to whole sites), 86,945 um2 against the specification's
90,000 um2, with an aspect of 1.09.

Placement regions
~~~~~~~~~~~~~~~~~

The registers behind the request and fill pins are placed in regions beside
their pins. A region is derived at placement from the pins that its cells
connect to, grows from the die edge until its free area holds its cells at
50% density, and holds them only during global placement. The rest of the
spine is placed by timing and congestion.

.. list-table::
   :header-rows: 1

   * - Cells
     - Region
   * - request entries and ready flops of port p
     - below the north pins of port p
   * - fill registers
     - above the south pins

The reorder macros stand at the north end, 6 um from the partitions' edges.
At 20 um the horizontal routes from the north partitions' pins and from the
spine met in the macros' band and overflowed. The parked-request macros stand side by side at the die centre with their pins
facing each other, clear of the lane and result pins of every partition.

Regions for the offer slots, the return buffers and the crossbar's lane
registers beside their slices were tried and dropped (run record "lajes_ils:
regions on the 100 um spine"). A unit that fans out to four ports or four
slices must stay where the fan-out is short. Beside the slices, the offer
slots and return buffers took four times the wires across the spine
(2.02 m of global route against 1.25 m), and the lane registers put the
crossbar's whole cycle on one long wire (placed WNS -189.8 ps).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``clk``
     - 943 ps (``func``), 10 ns (``shift``)
     - north edge at the spine centre
     - every register of the core, through the top's H-tree to the four
       partition taps and the top's own taps
   * - ``reg_clk``
     - 5.0 ns (``func``), 10 ns (``shift``)
     - east edge, central channel
     - the register port's own side, with a small local tree

The two clocks are asynchronous. Every path between them crosses a two-flop
synchronizer or is held stable while a synchronized request or acknowledge
crosses, so those paths are bounded to one core period and carry no hold
check.

The H-tree runs on M6 and M7 from a root at the die centre, with two branch
points on the spine's centre line half a partition height above and below the
root. Each branch point drives a tap buffer near the clock pin of each of
the two partitions beside it. The spine's register-file SRAMs stand beside
the north partitions' clock pins, so those tap buffers sit 13.77 um from
their pins along the spine's edge; the south ones are placed as far from
their pins, away from the die centre, so that the four taps and their
branches are mirror images. Every clock net that drives no register,
the H-tree's among them, is routed on M6 and M7 only, in the ECO's global
route as in the first.
The top's own registers hang on the tree builder's roots, which sit on the
trunk beside the H-tree root and so form the top's taps. The builder makes one
tree for the top's registers and clock gates, because it balances the
registers behind the clock gates against the others only when it traces
through the gates from a root of its own. Each clock gate is moved to the
centre of its registers before the builder runs. SRAM clock pins are taken off
before the builder runs and hung on the nearest register leaf afterwards. The
targets are a tap spread of at most 15 ps, an insertion delay from ``clk`` to
any register of at most 595 ps, a skew through the hierarchy of at most
100 ps, and north and south port registers within 30 ps of their mean.

The insertion is budgeted at the slow corner as follows. The figures are
from flat timing on the top of c7740a2, with both levels' netlists and
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Budget
   * - ``clk`` pin to a partition tap (trunk, root, branch buffer)
     - 241.7 ps
     - at most 280 ps
   * - partition tap to its registers (the partition's own tree)
     - 260 to 301 ps (registers at 501.4 to 542.6 ps)
     - fixed by the signed-off partition, about 300 ps
   * - ``clk`` pin to the top's registers
     - 459.3 to 693.7 ps, 90% by 515.0 ps
     - 480 to 580 ps
   * - latest register of either level
     - 693.7 ps
     - at most 595 ps
   * - spread over every register
     - 234.4 ps
     - at most 100 ps

So the partitions' registers fix the window, and the top's tree must land
every register of its own inside it. On c7740a2 the top's registers missed it
only on a few hundred registers behind the clock gates of the offer slots,
whose registers placement spread over the spine. The gate then drove a long
wire (95.8 ps through the gate) and a three-level tree under it, and the latest
offer-slot register arrived at 693.7 ps.

The clock stage therefore does four things beyond the builder's tree. Each
clock gate is moved to the centre of its registers, and early gated branches
are delayed to the top's register median by buffer chains ahead of their
gates. The builder's roots are then delayed together, by one buffer chain on
the trunk, until the top's median reaches the middle of the partitions'
registers, which spread by about 40 ps below the tap plus the partition's
``max_clock_tree_path``. The partition taps are delayed by equal chains on
both branch nets only where the partitions run ahead of the top. Each SRAM
hangs on the input of the nearest ungated leaf buffer, because on the
leaf's output the reorder buffers' two clock pins arrived 40 to 90 ps after
the registers around them. The window is 100 ps wide for every register of
both levels, and the tree aims at about 80 ps so that the routed wires keep
some margin.

Scan chains are stitched by location after placement, then cut and stitched
again after the tree, leaf by leaf. The leaves are taken in strips by their
centres, and the flops of each leaf from the one nearest the previous leaf's
last flop. A shift link from QN to SI then joins two registers of one leaf
wherever possible. On c7740a2, where the chains were stitched before the tree
only, 11,806 of 18,031 shift links crossed leaves, and hold repair put 14,813
buffers into the top (9.50% of its cell area, against a target of 8%).

The register port's flops are clocked by ``reg_clk``. They follow the first
leaf of the core clock in the first chain, so that the chain leaves ``clk``
once and comes back once, and each of the two links gets a lockup latch
(``DLLx1``) clocked by its launching clock. The latch opens while the
launching clock is low, so both links keep half a shift cycle of hold when
the two clocks shift in phase. The scan input still reaches a register of
the core clock, whose input budget counts from that clock.

In ``func`` the scan enable is held at 0. In ``shift`` every clock runs at
10 ns and the scan chains shift, four at the top and four in each partition
(20 in all, on ``scan_in[19:0]`` and ``scan_out[19:0]``). Clock gates are the
kit's ICG cells behind ``ils_clock_gate``, with their test enable on
``scan_en``.

Power
-----

Partitions route signals and supplies on M1 to M5 and have their supply pins
on M5 straps. The top adds a grid on M8 and M9, joined to the partitions' M5
straps by via stacks that use M6 and M7 only at the crossings, and is fed at
source points on the M9 straps under each bump. Static IR drop is shared out
as 1% of the supply inside a partition and 2% at the top.

The top's drop must be computed with the current of the whole design. Its
SRAMs are counted at 1.5 mW per ``fakeregfile_128x64`` and 2.0 mW per
``fakeram_256x64``. Each ``ils_slice`` instance is counted at the total power
of the partition's own workload power run (logic and its six SRAMs, at least
2 x 3.0 + 4 x 0.5 = 8 mW of SRAM alone), drawn at the partition's M5 supply
pins. This is the default of the sign-off configuration for a hardened block,
so the top's IR run is valid only after the partition's power run has been
made in the same build.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Slice request queue (``SLICE_QUEUE_DEPTH``)
     - 4
     - The depth nearest the estimate of 24,000 cells per partition. The
       slice's scan netlist had 27,378, 30,228 and 33,357 cells at depths 4,
       8 and 12 (run "ils_slice: placement after the slice retiming"). Every
       accepted depth is above the estimate, so the corrected partition size
       is about 29,000 cells before placement (28,674 at depth 4 at commit
       9a9ccbe). The workload rate at commit 9a9ccbe is 3.286, 3.313 and
       3.361 lookups per cycle at depths 4, 8 and 12 (testbench workload
       runs), so depth 4 meets 3.2.
   * - Port input buffer
     - 2 entries, and two offer slots per slice
     - Every slice with a free slot takes its port's oldest entry for that
       slice each cycle, so a port blocks only when both entries wait behind
       slices that are busy. With the in-order two-entry buffer the workload
       gave 2.951 lookups per cycle, with one register per slice behind it
       3.080, and with four entries 3.238 (testbench workload runs at
       commits 91f4c60, 370b2da and e21ffa1, all at queue depth 4). The
       crossbar grants from the slots' valid flops and registers its pops at
       the spine centre, so a slot is freed the cycle after its grant. Two
       slots per slice keep one port sending to one slice every cycle. With
       the slots the workload gives 3.261, 3.313 and 3.359 at two, three and
       four entries (testbench workload runs at commit a7296ba), and four
       entries do not fit the top's free area. Every request passes through
       an entry, so the request pins reach only the entry registers and the
       acceptance flop, and the entry costs one cycle of hit latency (13
       cycles against the bound of 14). Two entries then give 3.241
       (testbench workload run at commit b3fccfe). Ready is registered and
       assumes a transfer in every cycle in which it is high.
   * - Return buffer per slice and port
     - 4 entries
     - A credit goes round in at most four cycles: the slice takes it at its
       output register, the result reaches the port a cycle later and is
       granted into the port's drain register then or from the buffer in a
       later cycle, and the registered credit is usable in the slice one
       cycle after the grant. Four entries cover the round trip, so one slice
       can return one result to one port every cycle.
   * - L1 request credits (``L1_REQUEST_CREDITS``)
     - 4
     - At 3.2 lookups per cycle and 5% misses the unit sends 0.16 fill
       requests per cycle, and the L1 returns a credit when a request leaves
       its input queue. The average alone gives 4 / 0.16 = 25 cycles, but a
       returned credit spends cycles in the unit's registers before it pays
       for a request, and misses come in bunches. The workload run with every
       credit returned a fixed time after its request keeps 3.233 lookups per
       cycle at 16 cycles and falls to 2.757 at 25 (run record "lajes_ils:
       fill credit return time"), so four credits carry the workload while
       the L1 returns each credit within 16 cycles.
   * - Fill buffer (``FILL_BUFFER_DEPTH``)
     - 2
     - One response is sent to its slice while the next is written.
   * - Miss-tracking entries
     - 16
     - 0.16 fills per cycle over the 60-cycle fill latency keep about 10
       entries busy, and an entry stays open for its replays after the fill.
   * - Reorder slots per port
     - 128
     - One port at 0.8 lookups per cycle, behind a miss of 60 cycles and its
       replays, has fewer than 128 requests outstanding.
   * - Spine width
     - 100 um
     - The top's own scan-netlist cells and SRAMs at about 47% of the spine,
       derived under "Top size and spine". At 84 um the top reached 89%
       utilization after the tree, and its routes detoured (sign-off run at
       c7740a2).
   * - Miss buffer per slice
     - 4 entries
     - The slice's miss credits. A slice issues a lookup only while it holds
       one, so a miss is never refused inside the slice.

Timing is judged at the slow corner with 5% on-chip variation on cells and
wires, 10% on the SRAMs (whose views are typical only), 30 ps of setup and
8 ps of hold uncertainty. Placed timing must be within 5% of the period
(WNS no worse than -47 ps) before the clock trees are built. Every partition
port is registered on both sides. The top side of a partition path gets 60% of
the cycle (566 ps), because it can cross the die, and the partition keeps 40%
for one buffered wire to or from a register beside its pin edge. The split is
the same on every edge, so it holds in all four orientations. The top's port
budgets are the specification's (613 ps for requests, 425 ps for results,
470 ps for the fill ports, 2.0 ns against ``reg_clk`` for the register port).

Partition interface
-------------------

``ils_slice`` is the hardened cache-slice partition. The top instantiates it
four times (``u_slice0`` to ``u_slice3``) with no parameter override. Slice k
serves the records whose index has bits 1:0 equal to k, so the slice sees
record indices without those two bits. Every output of the slice comes from a
flip-flop, and every input is registered inside the slice before it reaches
logic of any depth, so that a path across the boundary holds at most one
register stage of logic on either side.

Sizes that both levels must agree on are defines in ``rtl/ils_config.vh``:

.. list-table::
   :header-rows: 1

   * - Define
     - Value
     - Meaning
   * - ``ILS_SLICE_QUEUE_DEPTH``
     - 4
     - request queue entries per slice, default of ``SLICE_QUEUE_DEPTH``
   * - ``ILS_MISS_BUFFER_DEPTH``
     - 4
     - miss-buffer entries per slice in the top, the slice's miss credits
   * - ``ILS_REPLAY_DEPTH``
     - 2
     - replay buffer entries in the slice, the top's replay credits
   * - ``ILS_RETURN_BUFFER_DEPTH``
     - 4
     - return buffer entries for each pair of slice and port, the slice's
       return credits for each port

A lane word, a miss word and the request part of a replay word have one
format of 135 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 134:133
     - port
   * - 132:126
     - reorder slot
   * - 125:114
     - ray tag
   * - 113:80
     - record index bits 35:2
   * - 79:0
     - request bits 79:0 (distance, spread, width, mask, random byte)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Partition clock, from the top's tap.
   * - ``slice_reset``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset tree. A pulse
       of one cycle resets the slice as fully as a longer one, so every line
       is invalid after it, also when it cuts a fill short.
   * - ``reset_done``
     - out
     - 1
     - Low while ``slice_reset`` is high and for the cycles the slice needs
       after it, then high.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable (also the clock gates' test enable) and four chains.
   * - ``lane0_valid``, ``lane0_data``
     - in
     - 1, 135
     - Lookup lane 0.
   * - ``lane1_valid``, ``lane1_data``
     - in
     - 1, 135
     - Lookup lane 1. ``lane1_valid`` is high only together with
       ``lane0_valid``. When both lanes are valid, lane 0 enters the queue
       first.
   * - ``queue_credit``
     - out
     - 1
     - One queue entry freed. The top starts with ``ILS_SLICE_QUEUE_DEPTH``
       credits and sends a lookup only with a credit.
   * - ``replay_valid``, ``replay_data``, ``replay_entry``
     - in
     - 1, 135, 4
     - A parked request replayed for miss-tracking entry ``replay_entry``.
       The data and entry are read only while ``replay_valid`` is high. The
       top replays an entry only from the cycle after the slice's
       ``fill_credit`` for that entry's fill.
   * - ``replay_credit``
     - out
     - 1
     - One replay buffer entry freed. The top starts with
       ``ILS_REPLAY_DEPTH`` credits.
   * - ``replay_pass``, ``replay_pass_entry``
     - out
     - 1, 4
     - A replay of that entry has passed the tag compare stage, the stage
       at which a lookup would have left as a miss.
   * - ``fill_valid``, ``fill_entry``, ``fill_index``, ``fill_data``
     - in
     - 1, 4, 34, 256
     - A fill for miss-tracking entry ``fill_entry`` of record index bits
       35:2 ``fill_index``. ``fill_index`` and ``fill_data`` are one bus
       shared by all four slices, and ``fill_valid`` is the slice's own.
   * - ``fill_credit``
     - out
     - 1
     - The fill has taken its tag slot and the slice can take the next one.
       The top starts with one fill credit per slice.
   * - ``release_valid``, ``release_entry``
     - in
     - 1, 4
     - Entry ``release_entry`` has closed. The slice unpins the line that
       the entry's fill wrote. A release and a later fill of the same entry
       are never sent in the same cycle.
   * - ``res_valid``, ``res_data``, ``res_port``, ``res_slot``
     - out
     - 1, 64, 2, 7
     - A result for reorder slot ``res_slot`` of port ``res_port``.
       ``res_data`` is laid out as the unit's result ("Lajes-ILS interface",
       section "Result").
   * - ``return_credit``
     - in
     - 4
     - Bit p returns one return credit of port p. The slice starts with
       ``ILS_RETURN_BUFFER_DEPTH`` credits per port and sends a result only
       with a credit for its port.
   * - ``miss_valid``, ``miss_data``
     - out
     - 1, 135
     - A lookup that missed.
   * - ``miss_credit``
     - in
     - 1
     - One miss-buffer entry freed. The slice starts with
       ``ILS_MISS_BUFFER_DEPTH`` credits and issues a lookup only while it
       holds one.
   * - ``cache_enable``
     - in
     - 1
     - While low, lookups (not replays) miss.
   * - ``lookup_hold``
     - in
     - 1
     - While high, the slice issues no new lookups from its queue. Fills and
       replays go on.
   * - ``invalidate``
     - in
     - 1
     - One-cycle pulse, sent only while no entry is open and no lookup is in
       flight: clear every valid bit.
   * - ``stat_hit``, ``stat_miss``, ``stat_cull``
     - out
     - 1, 1, 1
     - A lookup hit, a lookup missed, a result was culled (one cycle each).

Slice pipeline
--------------

The slice issues one operation per cycle into its tag stage, in this order of
priority: a fill's slot, a replay, a lookup. A lookup issues only while
``lookup_hold`` is low, the slice holds a miss credit and the result path can
take its result. A miss credit that a hit frees or that the top returns can
be used in the next cycle, so a lookup that waits for a credit issues in the
cycle after ``miss_credit`` is high. A lookup that arrives on lane 0 while
nothing waits and the slice can issue is issued in the cycle in which it
arrives.

A fill takes one slot. Before it, the slice chooses a way of the fill's set
from the valid, pin and pseudo-LRU flip-flops: an invalid way that is not
pinned, else the pseudo-LRU way that is not pinned. A fill whose set has four
pinned ways waits in the slice's fill register until a release. In its slot
the fill writes its tag into the chosen way, clears that way's valid bit and
reads the other three tags. In the next cycle it compares them with its own.
If a valid way already holds the record, the fill keeps that way and the
chosen way stays invalid, so a record never occupies two ways. Otherwise it
keeps the chosen way. The kept way becomes valid and pinned in the cycle after
the compare, and the data is written in that cycle, which is the data slot of
the fill's own tag slot. A lookup that read the old tag therefore also reads
the old data, and a lookup that reads the tags between the slot and the valid
bit misses and joins the fill's open entry. The filled line is pinned until
``release_valid`` names its entry. A replay reads the pinned line and always
hits.

The slice returns ``fill_credit`` in the cycle after the fill's slot. The top
registers its fill bus, so the next fill arrives in the data write cycle at the
earliest, and the fill register takes it at the end of that cycle.

Valid bits, pin bits and pseudo-LRU state are flip-flops. Each way's tag
macro is a ``fakeram7_64x28`` addressed by the set (record index bits 7:2),
holding record index bits 35:8. The two ``fakeram_256x128`` data macros are
addressed by {way, set}. The first holds record bits 127:0 and the second bits
255:128.

Miss unit interface
-------------------

``ils_miss_unit`` holds the top's miss buffers, the 16 miss-tracking entries,
the parked-request store, the fill buffer and the replay walk. The rest of the
top connects it to the slices and to the fill ports. Vectors are packed by
slice, slice s in the s-th field (for example ``miss_data[135*s +: 135]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - Core clock and synchronous reset (active high).
   * - ``scan_en``
     - in
     - 1
     - Scan enable, the test enable of the unit's clock gates. Held at 0 in
       functional mode.
   * - ``miss_valid``, ``miss_data``, ``miss_credit``
     - in, in, out
     - 4, 4 x 135, 4
     - Misses from the slices and their credits, as in the partition
       interface.
   * - ``replay_valid``, ``replay_data``, ``replay_entry``, ``replay_credit``
     - out, out, out, in
     - 4, 4 x 135, 4 x 4, 4
     - Replays to the slices and their credits.
   * - ``replay_pass``, ``replay_pass_entry``
     - in
     - 4, 4 x 4
     - Replays that have passed the tag compare stage.
   * - ``fill_valid``, ``fill_entry``, ``fill_index``, ``fill_data``,
       ``fill_credit``
     - out, out, out, out, in
     - 4, 4, 34, 256, 4
     - The fill bus to the slices (one valid per slice) and the slices' fill
       credits.
   * - ``release_valid``, ``release_entry``
     - out
     - 4, 4 x 4
     - Entry closed, unpin its line.
   * - ``fill_req_valid``, ``fill_req_data``, ``fill_req_credit``
     - out, out, in
     - 1, 48, 1
     - The fill request port. The top gates the valid with the unit-ready
       flag.
   * - ``fill_rsp_valid``, ``fill_rsp_id``, ``fill_rsp_data``,
       ``fill_rsp_credit``
     - in, in, in, out
     - 1, 12, 256, 1
     - The fill response port. The top gates the valid and the credit with
       the unit-ready flag.
   * - ``idle``
     - out
     - 1
     - No entry is open, every miss buffer is empty and no miss is in the
       head or miss stage.
   * - ``open_entries``
     - out
     - 5
     - Open entries, 0 to 16.
   * - ``request_credits``
     - out
     - 3
     - Fill request credits held, 0 to 4.
   * - ``fill_buffer_used``
     - out
     - 2
     - Fill-buffer entries in use, 0 to 2.
   * - ``fill_id_error``
     - out
     - 1
     - One-cycle pulse when a response names no entry that waits for a fill.

Every output of ``ils_miss_unit`` comes from a flip-flop.

A miss takes two cycles in miss tracking. In the head stage the oldest miss of
one buffer, taken in turn, is compared with the record of every open entry,
and the match is registered. In the miss stage the miss joins the matched
entry or opens the lowest free one, and its request is written into the parked
RAM at the head of the entry's list. The miss credit returns when the miss
leaves its buffer for the head stage. Two rules keep one entry per record
across the two stages:

- When the miss stage opens or joins an entry for the record that the head
  stage is comparing, that entry is forwarded into the head stage's match,
  because the compare cannot see an entry opened in the same cycle.
- An entry does not close while the miss stage holds a registered match on
  it, even while the miss waits for a parked slot. Only one entry is held
  this way, and it pins one way of its set, so a fill to that set still gets
  one of the other three ways once their entries close. An entry that closed
  between the compare and the miss stage is dropped from the match, and the
  miss opens a new entry.

Miss tracking rules
-------------------

These rules were settled with the protocol models (see "Lajes-ILS protocol
models") and hold for the RTL.

- A lookup takes a miss credit and a return-path slot when it issues. It gives
  the miss credit back at its tag compare if it hits, and the result slot
  back if it misses. A replay takes only a result slot.
- A fill issues its slot only while some way of its set is unpinned, and it
  writes a way chosen before the slot. The compare after the slot keeps a way
  that already holds the record instead. The fill credit returns after the
  slot, and the next fill's slot comes after this fill's data write.
- A release clears its pin at once, and never waits behind a fill in the fill
  register. A release and a later fill of the same entry reach the slice in
  the order in which they were sent.
- The invalidate pulse is sent only after the last release has reached the
  slice, so no invalid line is ever pinned.
- An entry's count of replays sent but not yet passed must cover the replay
  buffer and the tag and compare stages (``ILS_REPLAY_DEPTH`` + 2), because
  the replay credit returns before the pass.
- A miss waits in its miss buffer or the head stage while the miss stage holds
  an earlier miss that waits for a parked slot, even when the entry of its
  record is open. The entry can therefore close before such a miss reaches
  the miss stage. The miss then opens a new entry and fetches the record
  again, and the fill rewrites the way that already holds the record.
- The generation in the fill id only catches a faulty L1, because an entry
  never closes while its fill request is outstanding.
