lajes_ils: first placement of the top with the partition abstract
=================================================================

The top was built by ``make top-place top-check`` on the partition's abstract from
``ils_slice-place.rst`` (LEF from ``write_abstract_lef``, Liberty from
``write_timing_model`` at the slow corner, one corner a session, without a driving
cell on the clock). Timing is at the slow corner with estimated parasitics and
ideal clocks. The layout is in ``lajes_ils-place.png``.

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

Worst paths
-----------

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

Not checked
-----------

The partition's paths are inside its Liberty view, so they are not part of these
figures. Clock tree, hold repair, routing and flat timing across both levels were
not run. The register-port crossing bounds match paths in both directions
(437 ps and 722 ps of slack against 943 ps), as do the reset bounds.
