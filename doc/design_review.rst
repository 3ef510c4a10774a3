Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time later, by working concrete cases through it. Each finding
below was fixed in the plan or the design, and each has a testbench run, a
model check or a flow check that covers it. Run names are the testbench's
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
       rounds on the changed nets").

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
       synchronized into ``reg_clk`` to hold off new accesses, and an access
       that the core reset interrupts is performed after the reset.
     - ``reset_core`` (a register write across ``rst_n``), ``reset_reg``.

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
