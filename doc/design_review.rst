Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time later, by working concrete cases through it. Each finding
of those two reviews was fixed in the plan or the design, and each has a
testbench run, a model check or a flow check that covers it. A third review
of the top's floorplan and clock plan is at the end, with what followed each
of its findings. Run names are the testbench's
``+test`` names.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Seventeen back-to-back misses to distinct records of one slice take
       every miss entry, the last miss stalls the slice, and the replays that
       would free entries cannot issue in the stalled slice.
     - high
     - A slice issues a lookup only with a miss credit. A 4-entry miss buffer
       per slice in the top holds misses until an entry and a parked slot are
       free. Replays have their own input and credits and issue ahead of
       lookups.
     - ``merge`` (17 misses with a completion bound, cold start of 20 records
       per slice, 300 requests to three records with a slow L1), the
       no-progress watchdog of every run, the pipeline model.
   * - R2
     - A lookup reads the tags one cycle before its record's fill writes
       them and misses. If the entry has closed, a second entry fetches the
       record again and installs it in a second way.
     - high
     - The entry stays open until the slice reports that its last replay has
       passed the tag compare stage. A fill compares the tags of its set
       before it writes and reuses the way that already holds its record.
     - ``race`` (second lookup swept from -8 to +8 cycles around the fill),
       the slice's assertion of at most one matching valid way, the
       testbench's check of at most one outstanding fill per record, both
       protocol models.
   * - R3
     - A fill picks the way that an in-flight lookup hit and overwrites its
       data before the lookup reads it.
     - high
     - The fill's data is written two cycles after its tag, in the slot in
       which that operation would read data.
     - ``race`` (lookup of the victim swept over the cycles around a fill to
       its set), the slice's assertion that no way is written between a
       lookup's tag read and data read, the pipeline model.
   * - R4
     - A slice that loses return arbitration holds its only output register
       and stalls, which caps random traffic near 2.5 lookups per cycle.
     - high
     - A return buffer for each pair of slice and port, with credits, so a
       slice stalls only when the buffer of its next result's port is full.
     - ``workload`` (``lookups_per_cycle``), ``conflicts`` (four slices
       returning to one port in one cycle).
   * - R5
     - Ports accept transfers during reset, and initial credit pulses are
       lost when the two sides leave reset at different times.
     - high
     - A unit-ready flag, cleared asynchronously by ``rst_n`` and set when
       every partition has left reset, gates every port handshake. Both
       credit counts start full, with no pulses.
     - ``reset_core``, ``reset_reg``.
   * - R6
     - Invalidate-all clears pinned lines during their replays, and a fill
       requested before the invalidate is installed after it.
     - high
     - Invalidate-all stops new lookups, lets every open entry finish, then
       clears every valid bit in one cycle. A change of cache enable does the
       same.
     - ``registers`` (four pinned lines of one set invalidated during their
       replays, a fifth record in the set, changed records seen after the
       acknowledge), both protocol models.
   * - R7
     - The kit's SRAM models OR each write into the old word, and the
       register-file model has the wrong ports, so the design cannot be
       verified with them.
     - medium
     - Each SRAM wrapper's macro has a simulation model of the project's own
       with the LEF pin names and overwrite semantics, used for RTL and
       netlist simulation.
     - ``reorder`` (every reorder slot written at least twice), ``race``
       (lines replaced).
   * - R8
     - Request fields with port, slot and next pointer need 145 bits, and
       appending at a list tail needs a read and two writes.
     - medium
     - A parked request is 109 bits without the record index, pushed at the
       head of its entry's list.
     - ``merge`` (four ports missing on one record in one cycle, then 20
       misses to it).
   * - R9
     - Four broadcast lanes need about 1,215 partition pins, and the two data
       macros do not fit the planned edge.
     - medium
     - Two lookup lanes per slice and pins along the whole spine-facing edge.
       The data macros stand about 20 um apart, pin edges east, with the
       strip between them counted in the area.
     - The floorplan check in CI, the partition and top placement runs.
   * - R10
     - Port registers spread over both ends of the spine can differ by more
       than the 30 ps that sign-off allows around their mean.
     - medium
     - The north and south port registers are each on one balanced clock
       branch.
     - ``scripts/targets/port_registers.tcl`` reports the spread of each
       edge's port registers about their mean on a database after the tree.
       On the tree of c44d6b7 the north port registers lie 11.5 ps early to
       9.4 ps late and the south ones 12.2 ps early to 18.0 ps late, both
       within the bar (at 2b16297 the north ones failed at 39.1 ps early).
       The port registers are not on branches of their own. The top's full
       sign-off run at 6487bc5 passes port skew except one scan chain end
       register, 47.9 ps late against 47.15 ps. On the rebuilt top of
       288a6a5, 52 port registers fail (58.0 ps at SS against 47.15 ps),
       all behind the clock gate of port 1 entry 0, whose root buffer drives
       a long wire. An ECO that moved that branch's leaf buffers onto the
       root net made them about 90 ps later once routed, so the miss stays
       open. The partition's ECO moved two leaf buffers of its lane 1 queue
       clock the same way, and its sign-off run passes port skew (36.0 ps
       worst). The top's build from an empty folder at c5fff86 keeps its
       repaired route without an ECO: its tree reads the north port
       registers 11.4 ps early to 9.6 ps late and the south ones 12.2 ps
       early to 18.0 ps late, and its sign-off run passes port skew (36.5
       ps worst at SS, 2,161 port registers). The ECO of 789b34f on that
       build rebuffers slow clock sinks without keeping port registers out,
       and its sign-off run fails port skew at SS again (56.7 ps on 4 port
       registers behind the new buffer ``eco_clock_fix_6``). The second ECO
       round (d1f989d) clocks those 4 registers from the input net of that
       buffer, and the sign-off runs on the second and third rounds' layouts
       pass port skew (run record "lajes_ils: routing", "Second and third ECO
       rounds on the changed nets"). Release 1.0 failed the 30 ps bar (north
       41.3 ps late, one register behind a slow-sink buffer). The ECO now
       keeps port registers off those buffers and buffers the clock of port
       registers more than 20 ps before their edge's mean. The build of
       52a6587 passes the target (north 16.5 ps early to 10.8 ps late, south
       1.9 ps early to 10.4 ps late) and sign-off port skew (31.9 ps against
       47.15 ps), though the registers are still not on branches of their
       own (run record "Build of 52a6587: make signoff from a fresh clone").

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A miss that reaches miss tracking after its record's entry has closed
       opens a new entry, and the new fill cannot see the way that holds the
       record, because its only tag slot is used for the write.
     - high
     - A fill's tag slot writes a way chosen from the valid and pin bits
       and reads the other three ways, and the next cycle compares them. A
       way that already holds the record is kept, and the written way stays
       invalid. No other fill enters the slice before the compare.
     - ``race``, the slice's assertion of at most one matching valid way, the
       pipeline model.
   * - S2
     - Two-entry return buffers are shorter than their credit loop, so one
       slice streaming to one port gets half a result per cycle, and a
       rotating test hides it.
     - high
     - Four entries for each pair of slice and port, and a peak window in
       which port p always addresses slice p.
     - ``peak`` (fixed and rotating windows).
   * - S3
     - The top's IR-drop analysis would see only the top's own SRAM power and
       miss the partitions' current.
     - medium
     - The top's power analysis takes each partition's power from the
       partition's own workload run, drawn at its supply pins.
     - The top's full sign-off run at 6487bc5 draws each partition at its
       own workload power and read 2.11% drop on VDD and 2.38% on VSS
       against 2%, worst inside the north-east partition. On the new grid
       (run record "lajes_ils: power grid"), the sign-off run at 288a6a5
       reads 0.82% on VDD and 0.66% on VSS, and passes.
       ``scripts/targets/partition_drop.tcl`` solves the grid with the
       partitions drawn at their pins: 1.44% on the new grid, and it fails
       the old one (2.10% and 2.38%).
   * - S4
     - The event that returns an L1 request credit was not defined. If the L1
       returned it with the data, four credits would allow only 1.3 lookups
       per cycle.
     - medium
     - The L1 returns a request credit when the request leaves its input
       queue. Four credits then allow a credit return time of up to 25
       cycles.
     - ``credits`` (request credits returned up to 25 cycles late).
   * - S5
     - A core reset alone forced ``reg_ack`` low at any time in the host's
       cycle, while ``reg_req`` was still high.
     - medium
     - ``reg_ack`` comes only from ``reg_clk`` flip-flops. Unit-ready is
       synchronized into ``reg_clk`` to hold off new accesses, and it clears
       the acknowledge synchronizer at once, so an acknowledge sent before
       the core reset never completes the handshake and the access is
       performed after the reset.
     - ``reset_core``: a register write across ``rst_n``, and a sweep of
       ``rst_n`` from ``reg_req`` rising to ``reg_ack`` rising for a write
       and a read of ``LOOKUPS`` and a write of ``CONTROL`` (153 of 380 cuts
       failed on the RTL of 968d366, before the mend); ``reset_reg``.

Changes to the floorplan after the reviews
------------------------------------------

The plan's spine was sized for a top of about 17,000 cells. The top that
meets the rate and the period has 64,697 of its own, and these changes
follow from the runs below. They have not been through a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - On a 60 um spine the legalization after the clock tree left 978 cells
       without a site. On 70 um the cells needed 74% of the free area at
       placement, and global routing left 25,095 gcells of overflow after
       three iterations, most of it at the lower ends of the parked-request
       macros.
     - high
     - The spine is 84 um, and the die 292.5 x 281.9 um, still near square.
     - The floorplan check in CI (spine within 10 um of 84 um), and run
       record "lajes_ils: routing" (2,055 gcells after three iterations).

Findings of the review of the top floorplan and clock plan
----------------------------------------------------------

This review worked cases through the 100 um spine, the placement regions and
the clock plan of "Lajes-ILS implementation plan". Cell areas are the kit's
LEF sizes, and cell counts and positions come from the top's placed database
of c7740a2 on the 84 um spine. The pin positions are those of the partition's
abstract, mirrored into the four placements, and the macro positions are the
ones that ``flow/floorplan_top.tcl`` gives on the 100 um spine. A region's
fan-in is the logic up to six levels before its registers' D pins that no
other region uses.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The offer-slot region of a south slice (``u_slice0``, ``u_slice1``)
       is half the spine over its lane pins, y = 88.9 to 114.9 um, 50.1 x
       26.0 = 1,303 um2. The parked-request macros stand at y = 86.4 to
       128.4 um, 6 um off the partition edges, and with their 2 um halos they
       take 539 um2 of it, leaving 764 um2. The slice's 1,064 offer-slot
       registers (388 um2) and the crossbar's 294 lane registers with their
       named cells (124 um2) fill 68% of that, against the 50% that regions
       are sized for. With their fan-in (363 to 366 um2) they need 885 um2,
       116% of the free area. A north slice's region keeps 1,269 um2 and is
       70% full with fan-in. The macros also block M1 to M4 in front of the
       298 lane and result pins of each south partition.
     - high
     - Take the parked-request macros off the lane-pin height of the south
       partitions, clear of both partition edges. Derive each region's free
       area after macros and halos, not the box.
     - The top's placement run, utilization by region. The floorplan check,
       with the macros tested against the partitions' pin fields.
   * - T2
     - The return buffers are the largest unit of the top (5,132 registers,
       2,737 um2) and get neither a region nor a place in the plan. North of
       the north slices' lane pins (y = 193.0 to 281.9 um) the spine has
       7,049 um2 free after the four reorder macros and their halos. The plan
       also puts the request entries (396 um2), the reorder logic
       (1,150 um2) and the north slices' miss buffers (600 um2) there. With
       the return buffers that is 69% at the start and 94% after the 35%
       growth that the plan assumes, while the south end below y = 54 um
       holds about 700 um2 of 5,411 (13%). The spine's average of 47.4% hides
       both ends.
     - high
     - Derive the load of each band of the spine (north end, north lanes,
       centre, south lanes, south end) from the region table, with the
       return buffers in it, and move units south where the load is low (for
       example miss tracking and the parked macros nearer the fill and
       replay pins). Under 90,000 um2 the spine can grow to 111.0 um at
       most.
     - The top's placement run, utilization by region and by band of the
       spine.
   * - T3
     - The regions put the request entries under the north pins (y near
       270 um) and the offer slots beside the slices (y = 89 to 115 um and
       167 to 193 um). Each entry bit then drives eight slot registers in four
       regions, 90 to 190 um south and up to 50 um across, and 1,064 such
       nets cross the centre toward the south slices. The path from the slot
       state back to the entries and ``req{p}_ready`` is as long. At c7740a2
       this was the worst path of the top (``entry_valid[1]`` of port 1 to an
       offer slot of slice 3, -1,216.9 ps at SS in sign-off), with entries
       and slots placed within about 50 um of each other.
     - high
     - Budget both paths in the plan (wire length, repeaters and the delay
       left in 943 ps after 30 ps of uncertainty). If the budget does not
       close, register the entry words once more at the centre, which uses
       the last cycle of hit latency (14 of 14), or keep the offer slots
       together at the centre and only the lane registers beside the slices.
     - The top's placement run, setup at placement on the entry to slot and
       slot to ready paths. Flat timing at SS on the routed top.
   * - T4
     - The miss pins of ``u_slice2`` and ``u_slice3`` lie at y = 200.8 to
       213.7 um, where the lower reorder macros with their halos stand
       (y = 190.2 to 227.8 um, 12.4 um wide). The miss-buffer region of 649
       um2 keeps 489 um2, and a miss buffer (555 registers and logic,
       300 um2) fills 61% of it against the 50% target. The reorder macros
       block M1 to M4 at 6 um from the north partitions' edges over
       y = 192.2 to 264.7 um, in front of their result, miss, replay and fill
       pins and its clock pin (689 pins), which must all leave on M5 inside
       that gap.
     - medium
     - Move the reorder macros away from the partition edges, into the
       middle of each half of the spine, now that it is 100 um wide.
     - The top's placement run, utilization by region. Global route
       congestion in front of the north partitions' pins.
   * - T5
     - The plan reads the 84 um spine as 89% full after the tree. The run
       record's 89% is ``report_design_area`` over the whole core with the
       partitions counted. The spine alone was 71% (16,926 um2 of top cells
       and macros in 23,745 um2), close to the 72.2% of the plan's own table.
       The routes at c7740a2 therefore detoured (3,762 shorts and 3,438
       end-of-line violations in x = 100 to 200 um, y = 0 to 150 um) at an
       average of about 72%, and 60.8% on the 100 um spine does not show
       that they will not detour.
     - medium
     - Correct the figure under "Top size and spine" and "Spine width", and
       justify the spine by its densest band (T1, T2), not by its average.
     - The top's placement run, utilization by band, and the detoured-net
       count of ``scripts/detoured_nets.py`` on the routed top.
   * - T6
     - The insertion budget does not close. The top's window of 480 to
       580 ps is by itself the whole 100 ps of skew through the hierarchy.
       At the tap's budget of 280 ps the partition's latest register
       arrives at 280 + 301 = 581 ps, so the spread is 101 ps. The wider
       spine also adds 8 um to each branch (the partition clock pin is
       50.1 um from the centre line instead of 42.1 um), and no margin is
       left for it or for the routed wires.
     - medium
     - Budget a window of 80 ps for every register of both levels, for
       example 490 to 570 ps, with the partition tap between 230 and 269 ps
       (260 and 301 ps of the partition's own tree), so that 20 ps remain.
     - ``make targets-clock-top`` on the routed top, skew through the
       hierarchy over every register of both levels (92.5 ps at SS on the
       build of 260b00b, met; 110.4 ps on the build of d545e8f, not met).
       Flat timing at SS on the routed top (93.7 ps on the build of
       260b00b).
   * - T7
     - The plan restitches the chains by clock leaf but does not say in
       which order of arrival. The top has 18,035 scan registers, so with 12
       to 30 sinks per leaf there are 600 to 1,500 links between leaves, and
       at least two more at each of the 140 clock gates. At FF the top's
       registers spread over 145.1 ps (280.9 to 426.0 ps, flat timing at
       c7740a2). A link from an early leaf to a late one needs that skew plus
       8 ps of uncertainty in delay cells, about four HB4 at 36 ps each.
       Each chain also starts at ``scan_in`` (minimum input delay 0 at the
       port registers' mean, 448.7 ps) and ends at its end register, and both
       ends count in the port skew check (47.15 ps, missed before at 47.9 ps
       on one end register). A first register on a leaf near 580 ps is about
       130 ps late for both checks.
     - medium
     - Order each chain's leaves so that every link between leaves goes from
       a later leaf to an earlier one or to one within 10 ps. Keep the first
       and last register of each chain on leaves inside the port skew window.
       Report the links between leaves per chain with their worst skew at
       FF.
     - Hold in shift mode at FF in the top's sign-off run.
       ``scripts/targets/hold_buffer_area.tcl`` and
       ``scripts/targets/port_registers.tcl`` after the tree. ``make
       top-scan-sim``.
   * - T8
     - ``fill_index`` and ``fill_data`` are one bus of 290 bits to all four
       slices, and the plan puts the fill registers at the south end. The
       north partitions' fill pins lie at y = 228.3 to 256.4 um, 175 to
       230 um north of those registers and behind the upper reorder macros,
       6 um off their edge. The plan does not say where the bus is buffered,
       and its repeaters would land in the north lane regions (70% full with
       fan-in) and the north miss regions (61%, T4). An earlier layout lost 555.5 ps on this
       bus in flat timing.
     - medium
     - Give the bus a registered copy for the north slices near their fill
       pins, one cycle more of fill latency, or plan its repeaters on M7
       along the spine's centre line with sites kept free for them.
     - Flat timing at SS on the fill bus of the routed top. The top's
       placement run, utilization by region.
   * - T9
     - The plan calls 90,000 um2 the specification's limit, but
       ``signoff/lajes_ils.limits.toml`` in the repository holds no die-area
       goal and still sets ``cells`` to 34,000. No run checks the die area,
       and the size check reads 59,937 cells against 51,000 (sign-off run at
       c7740a2).
     - medium
     - Bring the limits file in line with the locked limits.
     - ``signoff lock``, and the goals and size checks of the top's sign-off
       run.
   * - T10
     - The east edge has 118 pins at 0.128 um pitch, 15.1 um, and the central
       channel is 10.8 um high. About 17 pins at each end of the run sit at
       the die edge beside ``u_slice1`` and ``u_slice3``, so their wires run
       104 um over the partition on M6 before they reach the channel.
     - low
     - Place the east pins at one-track pitch (7.6 um), or keep them inside
       the channel height.
     - The floorplan check, pins of each side inside their channel.
   * - T11
     - ``flow/floorplan_top.tcl`` snaps the die width to 8 sites, so a
       100 um spine gives a die of 308.448 um and 86,945 um2, and a spine of
       100.224 um, not the 308.2 um and 86,880 um2 of the plan.
     - low
     - Quote the snapped figures in the plan.
     - The floorplan check, die and spine against the settings.

The table below gives what followed each finding. The trials and the routed
top are in the run record "lajes_ils: regions on the 100 um spine". One top
on the 100 um spine was routed and signed off (0b0dff5, without an ECO), and
the status column names that run where it covers a finding.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Done
     - Status
   * - T1
     - The parked-request macros stand side by side at the die centre,
       y = 121.0 to 163.0 um, clear of every partition's lane and result
       pins.
     - Global route after two iterations showed no overflow at the centre
       of the spine.
   * - T2
     - Return-buffer regions beside the slices were tried and dropped. They
       took four times the wires across the spine (2.02 m of global route
       against 1.25 m, 67,128 gcells of overflow). The return buffers are
       placed freely again.
     - Open: the north end's load is not derived by band.
   * - T3
     - Offer-slot regions beside the slices were dropped for the same reason.
       The slots are placed freely, and only the entries and ready flops keep
       a region below their pins.
     - Open: the entry-to-slot path has no budget of its own.
   * - T4
     - The reorder macros were moved to 20 um from the partitions' edges. The
       horizontal routes from the partitions' pins and the spine then met in
       the macros' band (4,596 gcells of overflow on M4 and M6 after two
       iterations), so they stand at 6 um again.
     - Not done.
   * - T5
     - The spine alone, not the core with the partitions, is the figure in
       "Top size and spine".
     - The plan's table gives both.
   * - T6
     - The top's roots are delayed to the middle of the partitions'
       registers, so that the tree aims at a window of about 80 ps.
     - Flat timing on the routed top of 0b0dff5 read insertion 564.6 ps
       and skew 93.0 ps at SS, within both bars with 7 ps of skew to spare.
   * - T7
     - The register port's flops follow the chain's first leaf of ``clk``,
       and the two links between the clocks get lockup latches. Links
       between leaves are not ordered by arrival.
     - Open: the ends of the chains and the port skew check.
   * - T8
     - Nothing was changed.
     - Open.
   * - T9
     - The limits files were brought in line with the locked limits.
     - ``signoff lock`` passes.
   * - T10
     - The floorplan check now reports east pins outside the channel, and
       fails on the top of 0b0dff5 (84 of 118 inside). A trial flow with the
       east pins at one-track pitch put all 118 inside and placed and routed
       globally with timing like the build's, but the slew at the root
       buffer of ``reg_clk`` stayed (338.2 ps at global route), since that
       buffer stands among the register port's registers, over 100 um from
       the pin. The ECO stage's chain of clock buffers on ``reg_clk`` now
       places all of its buffers (it kept only the first before 5fd0fbd).
       The pin change is not in the flow.
     - Open. On the routed top of 0b0dff5, ``reg_clk``'s root buffer read
       564.8 ps of slew at SS in sign-off. Run record "lajes_ils: regions on
       the 100 um spine", sections "East pins at one-track pitch (trial)" and
       "ECO route on kept global routes".
   * - T11
     - The plan quotes the snapped die, 308.4 x 281.9 um and 86,945 um2.
     - Done.
