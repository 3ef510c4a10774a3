ECO at legal places
===================

Release 1.0 left two misses that its ECO stage made. On the partition, the
ECO routed every net again and the input buffer of ``fill_data[9]`` went from
317.8 ps of slew at SS before the stage to 329.8 ps after it (limit 320 ps).
On the top, the stage timed each new cell where it had put it (+0.8 ps), and
the legalizer then moved 1,100 cells by up to 74.2 um. Sign-off read setup at
SS at -83.4 ps on the request entries of port 0, behind a delay cell that
stood 15.7 um from its register.

The runs below start from the release's routed databases (the partition's
``route_repair.odb`` and the top's ``route.odb`` of 5fd0fbd) and run the ECO
stage alone, in work copies.

Partition: repeaters on loads of fixed drivers
----------------------------------------------

repair_design resizes or buffers the driver of a slow net, but a net driven
by an input port has no driver that it can change. The ECO already split
such a net once its slew was over the limit. The first run also split every
data net within 50 ps of the limit, and the second kept the wires of the
clock nets as well. The third, now in the flow, splits only the loads of
input ports and of partition and SRAM pins above 270 ps. Each run took the
partition's routed database of 5fd0fbd at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Loads split
     - Repeaters
     - Router passes to 0
     - Setup SS (ps)
     - Hold FF (ps)
   * - release 1.0 ECO
     - over the limit only
     - 0
     - 7
     - +9.0
     - +6.2
   * - every data load over 270 ps
     - 178
     - 31
     - 8
     - +5.9
     - -5.8
   * - same, clock wires kept
     - 178
     - 31
     - 7
     - +6.3
     - -5.6
   * - loads of ports, partitions and SRAMs over 270 ps
     - 13
     - 13
     - 7
     - +2.9
     - +7.8

The hold miss of the first two runs lies on shift links with no cell between
the registers::

   u_cone_lod/stage1_width[8]_reg/QN -> u_fill/held_data[157]_reg/SI   -5.6 ps at FF

The register's ``QN`` also drives a BUFx2 24 um away, whose input was over
270 ps. Its repeater took that wire off the register, whose edge then reached
the scan input 27 ps sooner (18.9 fF and 53.6 ps before, 2.1 fF and 31.8 ps
after). Keeping the clock wires changed nothing, so the cause is the data
net, and the repeater now goes only where no repair can resize the driver.
In the third run the worst load of an input port reads 267.8 ps at SS after
the route (``fill_data[113]``), and the timing report lists no slew
violation. Setup at SS fell from +9.0 to +2.9 ps in the flow's timing.

Top: each ECO step at legal places
----------------------------------

The first top run (6 threads) legalized once after the repair, marked the
nets of the moved cells for a new estimate and repaired setup again. It read
setup at -21.0 ps and hold at -21.1 ps at the legal places, against +0.1 and
+7.7 ps before them. The hold miss lay at the SRAMs of the result reorder
buffers, whose clock arrival had moved with the ECO's clock buffers, and a
setup repair alone could not take it back. The run was stopped.

In the flow now, each step's new cells are legalized before the next step
starts (``flow/eco_legal_steps.tcl``): the clock buffers, then the slew and
capacitance repair with its repeaters, then the delay cells for hold, then
setup repair, and one more round of hold and setup. The run on the release's
routed top at 6 threads read:

.. list-table::
   :header-rows: 1

   * - After step
     - Max displacement (um)
     - Setup SS (ps)
     - Hold (ps)
   * - clock buffers
     - not read
     - -68.8
     - -5.4
   * - design repair, 36 repeaters
     - 32.5
     - -21.0
     - -19.8
   * - 458 delay cells for hold
     - 16.0
     - -21.0
     - -12.5
   * - setup repair
     - 2.6
     - -21.0
     - -12.5
   * - 82 more delay cells and setup repair
     - 16.1
     - -21.0
     - +6.0

Every path under 0 ps there runs from a ``scan_in`` port into a partition.
The stage times shift paths at the functional period with ``scan_en`` free,
so that hold repair sees them. Sign-off times them in the shift mode, with
more than 1.7 ns of slack in release 1.0.

The route of all 79,599 nets took nine passes to 0 violations (47,814, then
10,912, 9,372, 482, 33, 12, 10, 10 and 0), and the stage 4,116 s at 6
threads. On the extracted wires the top read setup at SS at -94.2 ps, and
-74.6 ps after 39 threshold voltage swaps, with hold at -0.0 ps and nine
pins over the slew limit (worst 358.2 ps at the input of a delay cell in
front of a reorder SRAM). Release 1.0's ECO had read -80.9 ps before its
swaps, so the steps did not close the gap between the legal places and the
route::

   req0_data[70] -> g_port[0].u_input/g_entry[0].word[70]_reg   -74.6 ps at SS
     eco_hold_3810607/Y (HB1xp67)   9.0 fF   170.7 ps slew   87.2 ps

The cause is the room around the request entries. Each delay cell for
``word[70]`` was put at the register's ``D`` pin (x = 106.3 um) and
legalized 15.6 and 16.3 um east of it, so the weakest delay cell drives the
wire back. Over 60 nets driven by the ECO's delay cells the placement
estimate gave 56.1 fF and the extraction 84.1 fF, and the three longest read
2.2, 2.7 and 2.9 fF estimated against 9.5, 10.2 and 9.8 fF routed. The
estimate at legal places is still short by a factor of three to four on the
nets that cross the crowded entry rows, so the guard of 25 ps that the hold
step keeps for setup is spent several times over.

On the same ECO database the port register target passes (placement
estimate): the north edge spans 14.9 ps early to 20.9 ps late of its mean of
498.7 ps, against 31.2 and 41.3 ps in release 1.0. With a bar of 10 ps the
same script fails both edges, as it should.

Not yet tried: delay cells for the request entries placed where the rows
have room (at the input buffer rather than at the register), and room kept
in the entry regions at placement.
