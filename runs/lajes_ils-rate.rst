lajes_ils: workload rate at queue depth 4
=========================================

The workload run gave 2.687 lookups per cycle at queue depth 4 (commit
eed5840), against the 3.2 that the specification requires. The testbench was
run with a probe bound into every slice and port (``tests/unit/rate_probe.sv``,
run by ``tests/unit/run_rate_probe.sh``). It classifies each cycle of the
bench's measurement window by what took or blocked the slice's tag slot, and
counts the cycles in which each port was not ready.

Cause
-----

At eed5840 each slice spent its 1,778-cycle window like this (slice 0 to 3):

.. list-table::
   :header-rows: 1

   * - Cycles
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - Lookups issued
     - 1,238
     - 1,140
     - 1,183
     - 1,216
   * - Replays
     - 59
     - 61
     - 58
     - 57
   * - Fill slots
     - 120
     - 120
     - 116
     - 114
   * - Queue empty
     - 311
     - 407
     - 377
     - 342
   * - No miss credit
     - 50
     - 50
     - 44
     - 49

Every port was not ready in 555 to 611 of the 1,778 cycles, each time with a
full two-entry buffer whose head waited for a slice. So the slices starved
because the in-order port buffers blocked behind a busy slice, and each slice
lost two slots per fill and a few cycles per miss to its miss credits. A hit
held its miss credit for four cycles, so four credits were just enough for one
lookup per cycle with no miss in flight.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Workload (lookups per cycle)
   * - eed5840
     - before
     - 2.687
   * - 91f4c60
     - A fill takes one tag slot instead of two, and a miss credit freed by a
       hit or returned by the top counts in the next cycle
     - 2.951
   * - 370b2da
     - Each port holds one request per slice behind its two-entry buffer, and
       the oldest request moves to its slice's register or straight to the
       crossbar. Ready comes from registers only.
     - 3.080
   * - e21ffa1
     - The port buffer has four entries, and the oldest entry whose slice
       register is empty moves, not only the head
     - 3.238
   * - 31f5e60
     - The slice returns its fill credit in the cycle after the fill's tag
       slot, so the fill path turns faster
     - 3.286
   * - 9a9ccbe
     - Only the acceptance flop is behind ``req{p}_valid``, and the port
       buffer takes the transfer into its valid bits, age order, slot and
       counts a cycle later
     - 3.286

The 2.951 and 3.238 come from the testbench's workload run with the probe at
those commits, the others from ``make bench``. The miss-credit change alone on
eed5840 gives 2.701, because the slices then mostly starve. ``make bench`` passes with peak rate 4.000 and hit
latency 12 cycles at 370b2da, 31f5e60 and 9a9ccbe. An earlier form of the
per-slice registers, which moved a request only into an empty register and
was not offered to the crossbar in the same cycle, added one cycle of latency
and failed the latency run, so it was not kept.

At 9a9ccbe the slices spend the 1,458-cycle window on 1,153 to 1,247 lookups,
56 to 63 replays and 56 to 63 fill slots, with the queue empty for 88 to 171
cycles and 3 to 23 cycles without a miss credit. The ports are not ready in
233 to 292 cycles, and none of those is due to the limit of 128 outstanding
requests (at most 106 were outstanding). The rate at depths 8 and 12 is 3.313
and 3.361.

Sizes and timing
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eed5840
     - 9a9ccbe
   * - Partition scan netlist
     - 28,978 cells
     - 28,674 cells
   * - Partition placed WNS, TNS
     - +9.9 ps, 0
     - -2.4 ps, -2.4 ps (one path in the cone/LOD unit, which did not change)
   * - Top scan netlist, own cells
     - 44,903
     - 54,304
   * - Logic behind ``req0_valid``
     - six cells to ``ready_q`` (809 ps with no wires)
     - one AND3 to ``accepted`` (640 ps with no wires)

The top grows by 9,401 cells, nearly all in the four port input stages: four
133-bit slice registers and four 135-bit entries per port with their
multiplexers, against two 135-bit entries before. The partition shrinks by
304 cells, because the pin table no longer registers the pinned ways of the
fill's set and the fill's second tag slot logic is gone.

Not checked
-----------

The top's power grid failed on this commit's partition outline
(104.112 x 135.540 um, channel 10.8 um) with ``PDN-0179 Unable to repair all
channels`` on M5 over the east column, so the top was not placed and the
request paths were timed on the scan netlist without wires only. The same
flow on eed5840 (partition 104.544 x 136.080 um, channel 11.88 um) places the
top at -650.8 ps. The new order of requests inside a slice and the one-slot
fill are covered by the testbench, the slice smoke testbench and the pipeline
model. The architecture change has not had a review by people outside the
work.
