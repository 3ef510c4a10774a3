lajes_ils: first placement of the top with the partition abstract
=================================================================

The top was built by ``make top-place top-check`` on the partition's abstract from
``ils_slice-place.rst`` (LEF from ``write_abstract_lef``, Liberty from
``write_timing_model`` at the slow corner, one corner a session, without a driving
cell on the clock). Timing is at the slow corner with estimated parasitics and
ideal clocks. The layout in ``lajes_ils-place.png`` is from the last run,
under "Port reset, ready pins and registered requests".

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top's own logic (scan netlist)
     - 44,757 (7,588.0 um2), 12,573 scan flops, 5 asynchronous-reset flops
       in the reset synchronizers and the unit-ready flag, all LVT
   * - Die
     - 266.544 x 279.720 um, spine 60.048 um, channel 10.800 um
   * - Start utilization of the top's own area (cells and spine macros over the
       die less the partitions)
     - 53.2%
   * - Placed utilization of the top's own area
     - 58.3%
   * - Global placement overflow
     - 0.100
   * - WNS, TNS at global placement
     - -1,692.0 ps, -1,227,997 ps
   * - WNS, TNS after repair and detailed placement
     - -630.9 ps, -553,648 ps
   * - Worst hold
     - +11.5 ps
   * - Slew, capacitance and fanout violations
     - none
   * - Placement stage run time
     - 114 s (6 threads); 7.3 minutes for both levels from a clean build

.. list-table:: Rerun on the retimed slice, queue depth 4
   :header-rows: 1

   * - Figure
     - First placement (commit 4c5861b)
     - This run
   * - Cells of the top's own logic (scan netlist)
     - 44,757 (7,588.0 um2)
     - 44,903 (7,607.7 um2), all LVT
   * - Die
     - 266.544 x 279.720 um
     - 266.544 x 279.720 um
   * - WNS, TNS at global placement
     - -1,692.0 ps, -1,227,997 ps
     - -1,428.6 ps, -1,286,300 ps
   * - WNS, TNS after repair and detailed placement
     - -630.9 ps, -553,648 ps
     - -787.7 ps, -546,066 ps
   * - Worst hold
     - +11.5 ps
     - +12.9 ps

The top's RTL did not change between the two runs apart from the slice queue
credits, and the worst path is the same single-cycle miss stage. It now ends
at ``u_miss/release_valid[3]`` and at the parked RAM's inputs: from
``u_miss/stage_select[2]`` through the miss buffer's read multiplexer
(574 ps), the 16-entry match and allocation (1,259 ps) to the release and
parked write logic (1,576 ps against a required time of about 790 ps). The
change of slack comes from placement, since the path was 200 ps over the
cycle before repair in both runs. The fix is the RTL change given under
"Worst paths".

The top holds 44,757 cells of its own against the 17,000 of the estimate. At 53%
its cells and macros fill the 60 um spine and the channel arms between the
partitions, and global placement reported a minimum feasible density of 0.65 on
the rows that are left.

Flow faults found on the way
----------------------------

The first runs of the top stage scripts stopped five times, each on its own check.

.. list-table::
   :header-rows: 1

   * - Stage and message
     - Cause
     - Fix
   * - pdn, ``PSM-0069 Check connectivity failed on VSS``, end caps at
       x = 158.166 um unconnected
     - Row pieces 2 um long between the partition halo and a spine macro's halo,
       which no M5 strap crosses
     - ``tapcell -row_min_width 6`` drops rows shorter than two strap pitches
   * - pdn, ``PSM-0069`` on the row at y = 0
     - The rails on the die's north and south edges lie half outside it, and
       pdngen removed their vias (``PDN-0195``)
     - The floorplan drops the two edge rows
   * - place, ``DPL-0036`` on seven port buffers, then on ten wire buffers
     - The north pins span 100 um, beyond the spine, and ``buffer_ports`` and
       ``repair_design`` placed buffers over the partitions, out of reach of a row
     - Ports are buffered ahead of global placement, and detailed placement may
       move a cell up to 2,000 sites and 400 rows
   * - pdn, ``PDN-0179 Unable to repair all channels`` after the partition grew
       to 103 um
     - The last M5 strap pair ended 2.8 um short of the die's east edge, where the
       channel rows end
     - The M5 strap pairs are centred across the die

The first placement that finished left 93 slew violations, up to 28 ps over the
320 ps limit, on nets that legalization had stretched. ``repair_design`` now keeps
10% of slew and capacitance in hand, and runs a second time on the legal placement
before a second legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Slew violations
   * - One repair, no margin
     - 266.5 x 279.7
     - -686.6
     - -583,537
     - 87
   * - Two repairs, 10% margin
     - 266.5 x 279.7
     - -630.9
     - -553,648
     - 0

An earlier run, before the partition grew to 103 by 134 um, gave WNS -673.8 ps and
TNS -524,775 ps on a 260.5 by 271.1 um die.

Worst paths of the first placement
----------------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint (count)
     - Slack (ps)
     - Path
   * - ``u_miss/entry_state[*][*]``, ``entry_head[*][*]``, ``free_count``,
       ``stage_select``, ``idle`` and the parked RAM's ``wd_in`` (over 300)
     - -630.9
     - From ``u_miss/stage_select[2]``: the miss buffer's read multiplexer in
       ``slice_buffer[2].u_buffer`` (146 to 647 ps), then in one cycle the match
       of the record index against all 16 entries, allocation from the free
       list, the entry state and head update and the parked RAM's write data
       (1,522 ps).
   * - ``g_result[*].u_reorder/slot_valid[*]`` (50)
     - -492.5
     - From a return buffer's ``count``: the drain arbitration in
       ``g_result[1].u_return`` (387 to 690 ps), then the reorder buffer's slot
       and head logic (1,372 ps).
   * - ``g_port[*].u_input/ready_q``
     - -395.0
     - From ``req3_valid``: 613 ps of input delay, the port buffer and wire to the
       input stage (898 ps), then 381 ps of logic in ``g_port[3].u_input`` before
       the ready register (1,279 ps). The request ports leave 330 ps inside the
       unit, so the logic behind ``req{p}_valid`` must be a gate or two.

The miss stage should register the miss-buffer output before the entry match, and
register the match before allocation and the entry updates. The return drain
should register its grant before the reorder buffer. The port input stage should
capture ``req{p}_valid`` and ``req{p}_data`` into the skid register directly and
compute the next ready from registered state alone; in an earlier run of the same
RTL its worst path came from the crossbar's grant (787 ps in ``u_crossbar``) back
into the ready register.

Miss stage and return path in two stages
----------------------------------------

The miss unit now spends two cycles on a miss. A head stage takes the oldest
miss of one buffer into a register and compares its record with the 16
entries, and the match is registered. In the miss stage the miss joins or
opens an entry and writes the parked RAM. The entry that the miss stage opens
or joins is forwarded into the head stage's match when both hold the same
record, an entry that closed between the two stages drops out of the match,
and an entry does not close while the miss stage holds a match on it. The
walk and fill-request picks are made a cycle ahead, the closing entry is a
one-hot pick whose release goes out on the entry's own slice, and the fill
valids come from a check of the response against all entries at once. The
unit registers its reset beside itself, because in one run the reset tree's
wire took 390 ps of the unit's worst path.

On the return side each port grants one slice's oldest result a cycle ahead
into a drain register, from the slice's buffer or straight from the slice's
output when its buffer is empty, so the hit latency is unchanged. The return
buffers use one-hot pointers, a thermometer count and drain selects in
flip-flops of their own, and load an arriving result before the grant is
known. The reorder buffer sets a slot's valid bit on every drain, clears it
a cycle after the head has moved on, and presents its results from a queue
of three registers, so ``res{p}_ready`` moves only the queue's read pointer
and count. The RAM read is issued while the queue has room without waiting
for ``res{p}_ready``.

Synthesized on its own with the same script and checked with OpenSTA
without wires, the miss unit's worst path fell from 876 ps to 581 ps (the
parked RAM's address). Each step was judged with ``make top-place`` on the
partition abstract of this build (104.5 x 136.1 um).

.. list-table:: Top placement before and after (slow corner, estimated parasitics, ideal clocks)
   :header-rows: 1

   * - Figure
     - Rerun above (6543265 with depth 4)
     - This run (af8cce2)
   * - Cells of the top's own logic (scan netlist)
     - 44,903 (7,607.7 um2)
     - 47,992 (8,203.9 um2), all LVT
   * - Die
     - 266.5 x 279.7 um
     - 269.1 x 284.0 um, spine 60.0 um, channel 11.9 um
   * - Start and placed utilization of the top's own area
     - 53.2%, 58.3% (first placement)
     - 54.9%, 59.4%
   * - Global placement overflow
     - not read
     - 0.0995
   * - WNS, TNS at global placement
     - -1,428.6 ps, -1,286,300 ps
     - -1,637.4 ps, -953,668 ps
   * - WNS, TNS after repair and detailed placement
     - -787.7 ps, -546,066 ps
     - -425.0 ps, -165,682 ps
   * - Worst hold
     - +12.9 ps
     - +11.5 ps
   * - Worst slack into the miss unit
     - -787.7 ps
     - +78.4 ps
   * - Worst slack into the return ports and reorder buffers
     - not recorded (-492.5 ps in the first placement)
     - +63.6 ps and over +120 ps

The die grew with the partition, not with this change. The base RTL at
eed5840, scanned and floorplanned on the same abstract, gets the same die of
269.1 x 284.0 um at 51.9% start utilization. ``make top-check`` on this
run fails one check, ``die 269.1 x 284.0 um, aspect 1.055 (target near
square, within 5%)``, for that reason. Every other floorplan and scan check
passes. The change adds 596 um2 (8%) to the top's scan-netlist area.

The bench (``make bench``) passes all 12 runs, with a hit latency of 12
cycles and a workload rate of 2.740 lookups per cycle (2.687 before), and
``make unit-tests`` passes. The miss unit's bench gained a sweep of a second
miss across the close of its record's entry and counts of forwarded and
dropped matches.

Every path that still fails starts or ends at a request port or at the
unit-ready flag:

.. list-table::
   :header-rows: 1

   * - Endpoint (count)
     - Slack (ps)
     - Path
   * - ``req1_ready`` (``req0_ready`` -421.7, ``req3_ready`` -384.7,
       ``req2_ready`` -181.1)
     - -425.0
     - From ``u_reset/ready_q``: 310 ps of wire buffers to
       ``g_port[1].u_input``, its AND gate, and 236 ps of wire from the
       output buffer to the pin, against 300 ps after the 613 ps output delay.
   * - ``g_port[*].u_input/ready_q`` (4)
     - -385.4
     - From ``g_port[3].u_input/read_pointer`` through the crossbar grant back
       into the ready register.
   * - ``g_port[*].u_input/read_pointer``, ``entry_valid`` (12)
     - -381.0
     - From ``g_port[3].u_input/read_pointer`` through the crossbar grant.
   * - ``g_port[*].u_input/accepted`` (4)
     - -293.0
     - From ``req3_valid`` after its 613 ps input delay.
   * - ``u_crossbar/g_slice[*].lane1_word[*]``, ``lane0_word[*]`` (1,080)
     - -287.1
     - From ``g_port[3].u_input/read_pointer`` through the grant into the lane
       registers.
   * - ``fill_rsp_credit``, ``fill_req_valid``
     - -42.5
     - From ``u_reset/ready_q``: 320 ps of wire buffers to the south edge
       before the AND gate, against 443 ps after the 470 ps output delay.

The request port and crossbar paths are the port input stage's own and are
left to its rework. The unit-ready flag is a single flip-flop at the centre
that reaches the north ports, the south fill ports and the register block, so
one copy of it beside each edge's port registers would remove the wire. That
is not done here.

Placed slack moved by up to about 100 ps between runs of nearly the same
RTL (for example the return buffers' entry gates went from -49.3 ps to over
+60 ps with a change elsewhere in the port), so the margins above are
single-run figures.

Registered offers at the crossbar
---------------------------------

At commit 1a0e847 the top placed at WNS -760.1 ps and TNS -694,216 ps, and
every failing endpoint was a crossbar lane register, a port's slice-register
valid bit or the crossbar's credit count. The worst path ran from
``g_port[0].u_input/slice_valid[1]`` through the port's pick of its oldest
entry, about 450 ps of wire buffers, the crossbar grant and the lane select
into ``u_crossbar/g_slice[*].lane1_word``. Another ran from a port's entry
through the crossbar grant and back into another port's slice-register valid
bit, a round trip between the north end and the spine centre in one cycle.

The crossbar now registers its pops at the spine centre, and a port frees an
offer a cycle after its grant. Each port holds two offer slots per slice, and
the crossbar grants from the slots' valid flops and its own read slot for each
port, so the lane registers load from flip-flops through the grant mux. Each
slice picks its oldest entry from the entries alone, and a request that finds
its slice with a free slot and no waiting entry goes straight from the port
into a slot, which keeps the hit latency at 12 cycles. The port buffer is
down to two entries, because the per-slice pick with four entries took the
top's own cells past the free area.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Bench
   * - 1a0e847
     - before
     - -760.1
     - -694,216
     - +11.7
     - pass, 3.295, latency 12
   * - de01fbb
     - pops registered, offers still bypass the slice register
     - -450.7
     - -388,586
     - +11.9
     - pass, 3.295, latency 12
   * - trial, not committed
     - two slots per slice, no straight path, four entries
     - -208.0
     - -84,429
     - +11.1
     - latency run fails at 13 cycles, 3.337
   * - 8d8757a
     - per-slice pick, straight path, four entries
     - not placed
     - not placed
     - not placed
     - pass, 3.359, latency 12
   * - a7296ba
     - as 8d8757a with two entries
     - -375.2
     - -225,590
     - +24.5
     - pass, 3.261, latency 12

At 8d8757a global placement stopped with ``GPL-0301`` (utilization 102.2%).
At a7296ba the scan netlist holds 66,824 cells (10,981 um2) against 58,179
(10,078 um2) at 1a0e847, and legalization stretched the wire length by 39%
against 1% before. No crossbar register fails any more. The 400 worst
endpoints of a7296ba group as follows:

.. list-table::
   :header-rows: 1

   * - Endpoints (count in the 400)
     - Slack (ps)
     - Path
   * - ``g_port[*].u_input/tail_slot``, ``outstanding``, ``slot_valid``,
       ``read_slot``, ``write_slot``, ``count``, ``written`` (about 80)
     - -375.2
     - From ``u_reset/fill_q``: about 1,100 ps of wire buffers of the port
       reset to the port registers.
   * - ``req3_ready``, ``req1_ready``, ``req2_ready``
     - -364.3
     - From ``u_reset/g_port_ready[3].u_flag/ready`` to the pin.
   * - ``g_port[*].u_input/g_slice[*].g_slot[*].word`` (307)
     - -208.6
     - From ``req1_data[76]`` after its 613 ps input delay, about 250 ps of
       wire buffers to the slot register, which sits toward the crossbar.

The reset and ready paths are wire from single flip-flops in the reset unit,
and grew with the crowding. The slot words fail on the straight path from
the request pins. Without it (the trial row) the worst slot path came from the
registered pops through the entry pick at -119.2 ps and the worst endpoint
was ``req0_ready`` at -208.0 ps, but a hit took 13 cycles, which the
specification's 14 allows and the testbench's exact check of 12 does not.
A placement with three entries (73.4% start utilization of the top's own
area) was stopped after 30 minutes in detailed placement, so it gives no
figures.

Port reset, ready pins and registered requests
-----------------------------------------------

At a7296ba the failing paths were the port reset, the ready outputs and the
straight path from the request pins into the offer slots. Synthesis had
merged the reset tree's stage flops, whose inputs are equal, into one flop
(``u_reset/fill_q``), so a single net reset the port units at the north end,
the crossbar and the fill registers at the south edge. Each ``req{p}_ready``
came from an AND of the port's ready flop and a unit-ready copy in the reset
unit. The global placement ignores the pins (``-skip_io``), so the port
units and their port buffers are placed with their logic near the die
centre, and the output buffer then drives the whole wire to the north pin.

The RTL changes, each judged by ``make top-place`` with the partition views
of the current partition build:

- Every top unit that takes a tree reset registers it once more beside
  itself (port input, return port, reorder buffer, crossbar and each miss
  buffer), as the miss unit already did. Each unit leaves reset one cycle
  after the tree. The unit-ready flag rises at least four cycles after the
  tree's last stage, so the first access after a reset is unchanged, and the
  testbench still measures the unit ready 10 cycles after ``rst_n`` rises.
- ``req{p}_ready`` comes straight from a flop with an asynchronous clear
  (``u_ready_pin``) whose input is the buffer's next ready ANDed with the
  flag's next state. A second flop of the same kind (``u_ready``) drives the
  port's own logic. Both clear on ``rst_n`` and so equal the flag ANDed with
  the old ready flop in every cycle. They add eight asynchronous-reset flops
  without scan, 18 in all.
- Every request passes through a port entry, and a slot takes its word from
  flops alone: the slice's oldest held entry, else the entry written in the
  last cycle. The hit latency grows from 12 to 13 cycles.
- ``res{p}_ready`` only selects between two next counts of the reorder
  buffer's output queue, and a taken result reaches the port's outstanding
  count a cycle later from a flop beside the reorder buffer.
- The crossbar selects each port's head word by its read slot while the
  grant forms, forms its credit count for none, one and two grants, and has
  three grant instances per slice: one for the pops, credits and priority and
  one for each half of the lane words.
- Each miss buffer registers the head stage's pop and moves its pointer and
  count a cycle later, while its head, count and ready outputs step over the
  entry in flight, so the miss unit sees the same buffer as before.

.. list-table:: Top placement (slow corner, estimated parasitics, ideal clocks)
   :header-rows: 1

   * - Commit
     - Change
     - Spine (um)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps)
     - Cells (scan netlist)
     - Utilization of the top's own area, start and placed
   * - a7296ba
     - before
     - 60.0
     - -375.2
     - -225,590
     - not counted
     - +24.5
     - 66,824
     - 70.5%, 76.1%
   * - b3fccfe
     - port reset registers, ready pin flops, requests through an entry
     - 60.0
     - -130.6
     - -2,829
     - 73
     - +24.9
     - 63,977
     - 69.3%, 74.3%
   * - 1ab0491
     - late ``res{p}_ready`` select, registered retire, crossbar reset register
     - 60.0
     - -119.6
     - -9,665
     - 253
     - +23.2
     - 63,970
     - 69.2%, 74.2%
   * - ca4edfc
     - slot word from flops, head words before the grant, late credit and
       count selects, merged with the 70 um spine
     - 70.4
     - -88.2
     - -1,973
     - 91
     - +22.8
     - 64,175
     - 60.2%, 64.4%
   * - 5aee9dd
     - registered miss-buffer pop, second grant instance
     - 70.4
     - -44.2
     - -237
     - 9
     - +24.9
     - 64,532
     - 60.4%, 65.0%
   * - d3879aa
     - miss-buffer reset registers, third grant instance (176438d merged
       with main)
     - 70.4
     - -10.6
     - -10.6
     - 1
     - +23.8
     - 64,697
     - 60.5%, 65.2%

Placed utilization counts the cells and macros of the top in
``place.area.rpt`` over the die less the partitions. The die is 268.3 x
281.9 um on the 60 um spine and 278.6 x 281.9 um on the 70 um spine. The
bench passes all 12 runs at every commit of the table from b3fccfe on, at
3.241 lookups per cycle, a peak of 4.000 and a hit latency of 13 cycles.

The row of 1ab0491 shows that the groups behind a fix were not the next
worst. Once ``res{p}_ready`` and the reset left the list, the crossbar's
lane words (-119.6 ps, the read slot through the grant and an eight-way word
select), the miss buffer's count round trip to the head stage (-113.4 ps)
and the slot words behind the acceptance flop (-54.6 ps) came forward.

A ready pin failed in each run that placed its port's control logic in a
channel arm. At b3fccfe the flops of port 2 sat at x = 12 um, y = 143 um
(``req2_ready`` at -123.3 ps), and at ca4edfc those of ports 1 and 3 sat at
x = 227 and 230 um, y = 143 um (``req1_ready`` at -62.4 ps). At d3879aa all
four sit between x = 122 and 148 um at y = 159 to 160 um and pass.

The last run (``make top-place THREADS=3`` at d3879aa) has one failing
endpoint::

   Startpoint: u_miss/fill_word[126]_reg
   Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
        2    5.0   63.0   81.7   81.7 v u_miss/fill_word[126]_reg/QN
        4  169.4  176.5   90.3  172.0 ^ u_miss/_08223_/Y (INVx8_ASAP7_75t_R)
                1805.4  600.2  772.2 ^ u_slice2/fill_data[126] (ils_slice)
                              -10.6   slack (VIOLATED)

.. list-table:: Worst endpoints of the last run
   :header-rows: 1

   * - Endpoint (count)
     - Slack (ps)
     - Path
   * - ``u_slice2/fill_data[*]`` (1)
     - -10.6
     - The fill bus from ``u_miss/fill_word``, one inverter driving the pins of
       all four partitions without a buffer (169 fF).
   * - ``scan_out[*]`` (4)
     - +9.7
     - The top's scan chain ends.
   * - ``req3_ready``, ``req0_ready``, ``req2_ready``, ``req1_ready``
     - +21.7, +23.2, +36.3, +60.8
     - From ``g_port[p].u_input/u_ready_pin`` through the output buffer to the
       pin.
   * - ``g_port[*].u_input/g_entry[*].word[*]`` (375)
     - +32.4
     - From ``req{p}_data`` after the 613 ps input delay.
   * - ``u_slice3/fill_data[*]``, ``u_slice3/fill_entry[*]``
     - +37.3, +39.4
     - The fill bus, as above.

The ready pins and the fill bus depend on where placement puts logic that
the pins do not pull, so their slack is a single-run figure. A buffered fill
bus or a register copy for each pair of partitions could remove the one
failing endpoint, and neither is done here.

On the scan netlist of d3879aa, ``signoff run --early`` passed its
exceptions, constrained and sdc checks (80,060 timed endpoints), and ``make
mutants`` passed both bars (28 of 30 and 18 of 20). The one new survivor
holds a bit of the self term of the grant's rank mask at 1. That term is
false either way, but the prover did not finish within its time. The clock
tree, routing, flat timing and ``make top-check`` were not run on these
placements, and neither were the protocol models, since the miss messages,
fills and credits behave as before at the ports of the miss unit.

Not checked
-----------

The partition's paths are inside its Liberty view, so they are not part of these
figures. Clock tree, hold repair, routing and flat timing across both levels were
not run. The register-port crossing bounds match paths in both directions
(437 ps and 722 ps of slack against 943 ps), as do the reset bounds.

On the scan netlist of the last run, ``make early-top`` passed its
exceptions, constrained and sdc checks (62,212 timed endpoints). The mutants
and the protocol models were not run, and the register-port crossing bounds
were not read again. The protocol models keep the miss unit abstract, with one atomic step
per miss, so the two-stage miss tracking is covered by the miss unit's bench
and the top bench only.

Request entry registers near their pins
---------------------------------------

The request pins are on the north edge of the spine, but placement put the
port entry registers (``g_port[*].u_input/g_entry[*]``, 1,088 cells with
their clock gates) 130 to 230 um south of them, at 38 to 158 um, near the
crossbar that they feed. The inputs' 330 ps after the 613 ps input delay
went on wire: ``req1_data[30]`` reached its input buffer at (145.3, 150.9)
from its pin at (125.0, 281.7), and the sign-off run before the top's ECO
failed setup on these paths only (-56.1 ps at SS, run record "lajes_ils:
routing"). The north half of the spine holds the result logic beside the
reorder buffers.

Each variant below ran ``flow/place.tcl`` on the same scan netlist, floorplan
and grid (2bbe118's scripts, four threads), with views from the partition's
placement of this build, and was read at SS on estimated wires with ideal
clocks. The box holds its cells during global placement; "kept" means it was
also kept through legalization. OpenROAD keeps other cells out of such a box.

.. list-table::
   :header-rows: 1

   * - Box (um)
     - WNS, TNS (ps)
     - Request inputs
     - Result outputs
     - Fill outputs, inputs
   * - none
     - -27.5, -32.1
     - +32.9
     - +88.0
     - +241.1, +330.3
   * - 120-172 x 236-280, kept
     - -61.5, -1,301.9
     - +165.9
     - -38.6
     - +91.8, +186.4
   * - 119-173 x 256-280, kept
     - -129.2, -5,978.4
     - +180.6
     - -129.2
     - +71.6, +228.8
   * - 120-172 x 196-240, kept
     - -29.5, -78.2
     - +128.2
     - +157.7
     - +42.1, +172.5
   * - 120-172 x 218-240, global placement only
     - -60.5, -456.4
     - +164.9
     - -60.1
     - +236.3, +228.6
   * - 120-172 x 196-218, global placement only
     - -42.5, -70.1
     - +132.5
     - +19.4
     - +88.1, +164.2
   * - 120-172 x 196-240, global placement only (taken)
     - -29.5, -71.3
     - +136.3
     - +157.7
     - +42.1, +172.5

Boxes kept through legalization at 34 to 54% fill (120-172 by 208, 218 or
226 to 240 um, also with the registers alone) stopped the second
``detailed_placement`` with one to four of their cells outside
(``DPL-0008``, ``DPL-0033``), so the flow drops the box after global
placement. The worst path of the taken variant runs from
``fill_rsp_id_q[0]_reg`` into ``u_miss``, as on the top without the box; the
box stays sparse after placement (396 of 2,288 um2), and later buffers may
use it. The box is ``place_regions`` in ``flow/lajes_ils.settings.tcl``. Its
check stops on a box over a macro or partition and on a pattern that matches
no cell; both were run once on a bad setting and stopped.

The taken variant then went through ``make top-final THREADS=10`` at 2bbe118,
on the routed partition's views, as far as the global route, and it was
worse there than the top without the box had been:

- The box pushed the result return buffers (``g_result[*].u_return``) from
  211 to 262 um down to 41 to 121 um, where the request logic had been. The
  registers behind the clock gate of
  ``g_result[2].u_return/g_buffer[3].u_buffer/g_entry[0]`` spread over 106 by
  94 um, into the east channel (11 by 56 um without the box), and their
  gated tree took 400 ps from the gate's clock pin to a register at SS.
- After the tree (``make targets-clock-top``, ``make targets-ports``):
  insertion 698.7 ps against the 595 ps bar (569.3 ps at c44d6b7), skew
  247.6 ps against 100 (146.8 ps at c44d6b7), north port registers from 43.4
  ps early to 15.3 ps late and south ones from 64.1 ps early to 47.2 ps late
  against 30 ps. The tree stage ended with WNS -0.3 ps and hold -99.5 ps.
- Global route: 136 gcells of overflow, and on its parasitics WNS -183.3
  ps, TNS -4,716.0 ps and hold -384.6 ps, with that branch clocked at 988.9
  ps. The top without the box read WNS -96.0 ps, TNS -272.9 ps and hold
  -76.4 ps at this stage (e177d3b).

The run was stopped in its detailed route, and the box was taken out of the
top's settings. The code stays in ``flow/place.tcl`` for a level that names a
box (``place_regions``), and no level does. A box for the request entries
would need room kept for the result logic that it displaces; that was not
tried.
