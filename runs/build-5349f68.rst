Build of 5349f68: the closing ECO on the routed top
====================================================

This build adds one stage to the top's flow, the closing ECO
(``flow/eco_close.tcl``, ``make top-eco-close``), between the ECO and the
final stage. It ran on the ECO database of the build of 260b00b, in that
build's clone, and the top was then finished on its result.

- The partition is the build of 260b00b's, which is the build of d545e8f's.
  None of the partition's stage scripts changed in what the partition runs:
  ``flow/repair_procs.tcl`` gained the marker procedures and took over the
  procedure that puts delay cells at failing hold pins from ``flow/eco.tcl``,
  unchanged.
- The top kept every stage of 260b00b up to its ECO database
  (``eco.odb`` with ``eco.spef``), with its 10 router markers.
- ``make top-eco-close THREADS=12`` ran the stage of 5349f68, and ``make
  top-final THREADS=12`` finished the top on it (``TOP_FINISH_SOURCE``
  is now ``eco_close`` by default).

What the stage does
-------------------

On the ECO's routed database and SPEF, with every changed net timed on its
Steiner estimate:

1. On each setup path under +10 ps (the flow's timing), buffers named
   ``hold*`` or ``eco_hold*`` come off, from the path's start on, while the
   hold slack at the buffer's output, less the fast delays taken off, stays
   at 10 ps or more. A buffer goes back where a load that it served then
   reads under 3 ps of hold. The merged net takes the global routes of both
   of the buffer's nets, which meet at the buffer's place.
2. The driver of each pin over the slew limit steps up in size until its net
   is at 300 ps, while the hold slack at its output stays at 3 ps. A driver
   that legalization then moves more than 1 um goes back to its size and
   place. A pin still over the limit gets a repeater halfway from its driver,
   where its hold slack is at least 18 ps.
3. The changed cells are legalized with every other cell locked; pins under
   3 ps of hold get delay cells.
4. The changed nets get an incremental global route. They and the nets of
   the ECO route's 10 markers (45 nets: those that the markers name and those
   of the cells under them) lose their wires and are routed again, with
   every other wire kept.

Stages
------

The flow's own timing, at SS and FF in one session (ps):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold
   * - ECO database of 260b00b, extracted
     - -72.3
     - -912.6
     - +1.2
   * - 65 hold buffers off 122 paths under +10 ps, none back for hold
     - -16.8
     - -34.1
     - +0.9
   * - 23 drivers upsized, 11 repeaters, legalized (12 upsized drivers back)
     - -16.8
     - -34.1
     - +0.9
   * - one delay cell at a hold pin
     - -16.8
     - -34.1
     - +3.7
   * - routed and extracted (0 violations)
     - -27.1
     - -136.5
     - +0.9
   * - final stage
     - -20.2
     - -66.3
     - -5.6

The detailed route stopped once on ``[ERROR DRT-1231] Pin
g_port\[3\].u_input/g_slice\[3\].g_slot\[0\].word\[41\]_reg/SE does not have
access point``, far from the changes, as the repair runs on 260b00b had;
the stage dropped that net's wires (``net5679``) and routed again. Its
passes read 6,567, 847, 614, 219, 117, 89, 89, 67, 67, 14, 13, 13, 4, 4,
1, 1 and 0 violations. The stage took 2,784 s at 12 threads.

The worst path left after the route, in the stage's report::

   req0_data[13] (in)                                    1130.5
   hold6405/Y (HB4xp67_ASAP7_75t_L)        3.8 fF   81.4  1220.1
   input643/Y (BUFx2_ASAP7_75t_L)          3.7 fF   29.6  1263.0
   eco_hold_12411728/Y (HB1xp67_ASAP7_75t_L)  9.8 fF  183.6  1362.7
   g_port[0].u_input/g_entry[0].word[13]_reg/D                1369.6
   slack                                                       -27.1

At FF the same register keeps 37.4 ps of hold (a session of its own on
the stage's database and SPEF), but taking off the last HB1 would cost
38.6 ps of its fast delay by the stage's estimate, under the 10 ps margin.

Earlier runs of the stage
-------------------------

Two runs before 5349f68 and one after it did not give the layout:

- The first upsized each slow driver to the strongest cell of its kind. An
  ``INVx13`` in place of an ``INVx1`` sped an SRAM's write data, and hold at
  FF read -19.6 ps at ``g_result[0].u_reorder/u_ram/u_macro/wdata_in[29]``
  at legal places. It was stopped in its route; the stage now steps up one
  size at a time and keeps the hold floor.
- The second routed each merged net again in the incremental global route.
  The router sent the merged nets round the crowded request entries of port
  0, and the routed result read -229.5 ps, behind an input buffer that drove
  43.1 fF. The stage now gives the merged net the global routes that its two
  parts had, and cuts the buffers loose before the incremental route starts.
- At b95c680, the stage also gave each delay cell left on a failing path
  the buffer of its width (17 cells), and gave the pins of the 12 returned
  drivers repeaters (18 in all). At legal places it read -3.8 ps at SS and
  +3.7 ps of hold. Run at 6 threads beside the sign-off run, its route read
  9,970, 1,116, 11,088, 2,225, 1,892 and on down to 1,120 violations after
  16 passes, and was stopped. Its route had restarted after the same
  DRT-1231 stop as the run of 5349f68, and "Run history" records routes
  that kept their violations after such a restart; whether the changes or
  the restart held it there was not found. a1e552a takes both changes back,
  so that the flow builds the layout described here.
- The swaps alone (b95c680 without the second repeaters), at 8 threads:
  a first run was stopped by the machine running out of memory in its
  second pass. A second run, after the sign-off run, read -3.8 ps at SS and
  +3.7 ps of hold at legal places, restarted after the same DRT-1231 stop,
  and routed to 7,109, 897, 660, 273, 159, 131, 79, 45, 45, 11, 9, 9 and
  then 2 violations, which the last 16 of its 30 passes kept. Its second
  attempt, on the 251 nets within 2 um of those 2 markers, was still
  running when this record was written, and was stopped; it was neither
  extracted nor signed off. The swaps are not in the flow.

Sign-off
--------

Partition: unchanged, **SIGNOFF PASS** (build of 260b00b).

Top: ``signoff run signoff/lajes_ils.toml --record -j 6`` at 5349f68, with
the routing, LVS and DRC rows of 260b00b taken out of the pending list and
its slack and slew rows still in (their text now gives this build's
figures)::

   PASS  lvs          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst
           u_crossbar/g_slice[0].lane1_word[54]_reg/D 0.3986 ns (at most
           0.32), u_slice1/lane1_data[31] 0.3842 ns
         fail slew/func/TT: 1 pins over; worst wire6163/A 0.3217 ns
         fail slew/func/FF: 1 pins over; worst wire6163/A 0.323 ns
         (and the same in the shift mode)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.026599 ns (at least 0), req0_data[13] to
           g_port[0].u_input/g_entry[0].word[13]_reg/D; 14 of 39575
           endpoints miss, by 0.1289 ns in all
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN lajes_ils (not signed off): 27 passed; open: slack, electrical

Worst slack by mode and corner (ps), from the run's items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -26.6
     - +78.9
     - +137.7
     - +20.9
     - +12.0
     - +1.1
   * - shift
     - +1,870.3
     - +2,573.5
     - +2,977.8
     - +20.9
     - +12.0
     - +1.1

The five worst setup paths in the run's report all start at port 0's
request inputs (``req0_data[13]``, ``[108]``, ``[121]``, ``[114]`` and
``[120]``, -26.6 to -10.6 ps). Nine of the ten slew pins at SS lie on the
nets of the 12 drivers whose larger sizes went back; ``wire6163/A`` was not
over the limit before the stage.

The other checks passed, among them clocks (port skew 35.8 ps at SS against
47.15 ps, clock slew 55.2 ps at TT), IR (1.40% on VDD and 1.41% on VSS),
power (213.9 mW at TT), mutants (93.3% and 95%), gate-level simulation (24
of 24), crossings (10 of 10), the bench (16 of 16), equivalence and placement.

Against the builds before it: the top of 260b00b failed sign-off on setup
(-74.2 ps, 44 endpoints), slew (60 pins at SS), LVS, DRC and routing; the
top of 52a6587 met setup (+5.4 ps) and failed hold at FF (-1.7 ps) and slew
(4 pins). This top meets hold, routing, LVS and DRC, and misses setup at SS
by 26.6 ps on 14 endpoints and slew on 10 pins at SS.

Project checks
--------------

``make signoff-checks THREADS=4 RELEASE_ONLY=...`` in the build's clone,
whose flow files had the content of 5349f68 (``build/release/summary.txt``,
which gives the clone's commit, d082a04, with 9 files changed), and ``make
build/handoff/lajes_ils.clock_taps.rpt`` there:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - scan shift, top
     - PASS
     - 4 chains, 18,033 flops, 0 wrong bits
   * - four-state reset simulation
     - PASS
     - 27 passed, 0 failed
   * - flat timing
     - FAIL
     - between registers setup -31.2 ps at SS and +304.1 ps at FF, hold
       +11.7 ps at SS and +5.2 ps at FF, in both modes; insertion 552.8 ps
       and skew 93.7 ps over 35,791 registers at SS, 341.1 ps and 57.0 ps
       at FF
   * - tap spread, insertion, skew through the hierarchy
     - PASS
     - tap spread 11.4, 9.2 and 7.7 ps at SS, TT and FF; insertion 552.8,
       417.8 and 341.1 ps; skew through the hierarchy 92.5, 68.2 and
       57.0 ps
   * - port registers
     - PASS
     - north 16.1 ps early to 14.1 ps late, south 3.5 ps early to 9.4 ps
       late, against 30 ps
   * - hold-buffer area
     - PASS
     - partition 5.77%, top 2.43%
   * - SLVT share
     - PASS
     - partition 0.6%, top 1.9%
   * - partition supply drop
     - PASS
     - worst 1.44% on VSS at ``u_slice2``, against 2%

The summary ends ``RELEASE FAIL: 1 of 10 checks failed (flat_timing)``. The
closing ECO changed no clock net, and the tap report gives the figures of
260b00b at every corner, with the same 642.2 um of H-tree wire on the same
layers; two taps moved by 0.1 and 0.4 ps.

The worst register-to-register path in flat timing at SS runs from
``u_slice3/u_results/res_port[1]_reg`` through the partition's BUFx2 output
buffer (38.9 fF, 259.4 ps of slew) and a top wire buffer (204.4 ps) to
``g_result[0].u_return/g_buffer[2].u_buffer/filled[4]_reg``, which is
clocked 44.7 ps before the launching register (481.8 ps against 437.1 ps).
The top's sign-off times it through the partition's view and passes it.
