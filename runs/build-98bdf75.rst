Build of 98bdf75: the closing ECO in two rounds
===============================================

This build changes the closing ECO (``flow/eco_close.tcl``, ``make
top-eco-close``) and runs it twice, the second time on the first round's
routed and extracted result. It ran on the ECO database of the build of
260b00b, in that build's clone, as the build of 5349f68 had, and the top
was then finished on the second round.

- The partition is the build of 260b00b's, which is the build of d545e8f's.
  None of the partition's stage scripts changed.
- The top kept every stage of 260b00b up to its ECO database
  (``eco.odb`` with ``eco.spef``), with its 10 router markers.
- Both rounds ran the stage of 98bdf75 at 12 threads, each in a folder of
  its own on that database, with the commands that ``make top-eco-close``
  gives (``CLOSE_SOURCE=eco_close CLOSE_TAG=eco_close2`` for the second).
  Their results were copied into the clone, and ``make top-final
  THREADS=12`` finished the top on ``eco_close2.odb`` (``TOP_FINISH_SOURCE``
  is now ``eco_close2`` by default).

What the stage does
-------------------

On the routed database and SPEF of the stage before it, with every changed
net timed on its Steiner estimate:

1. On each setup path under +10 ps (the flow's timing), buffers named
   ``hold*``, ``eco_hold*`` or ``eco_close*_hold*`` come off, from the
   path's start on, while the hold slack at the buffer's output, less the
   fast delays taken off, stays at 10 ps or more. A buffer goes back where a
   load that it served then reads under 3 ps of hold. The merged net takes
   the global routes of both of the buffer's nets.
2. On each path still under +10 ps, each such delay cell tries the buffer
   of its class's width (HB1 and HB2 to BUFx2, HB3 to BUFx3, HB4 to BUFx4),
   then the smaller delay classes, fastest first, and keeps the first that
   leaves 10 ps of hold at its output and gains setup. This step is new.
3. On each path still under +10 ps, a wire of 30 ps or more from a gate to
   its load gets a repeater halfway, where the load has 18 ps of hold; the
   repeater stays only if the endpoint gains. This step is new.
4. Each partition output with 150 ps of slew or more at its pin and under
   150 ps of setup gets a repeater 3 um from the pin ahead of all its
   loads, under the same conditions. This step is new; it aims at the path
   that flat timing read as the worst between registers at 5349f68.
5. The driver of each pin over the slew limit steps up in size until its
   net is at 300 ps, while its output keeps 3 ps of hold; a pin still over
   the limit gets a repeater halfway. A resized cell that legalization then
   moves more than 5 um (1 um at 5349f68) goes back to its size and place.
6. The changed cells are legalized with every other cell locked; pins under
   3 ps of hold get delay cells.
7. The changed nets get an incremental global route. They and the nets of
   the source route's markers lose their wires and are routed again, with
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
   * - round 1: 65 hold buffers off 122 paths under +10 ps
     - -16.8
     - -34.1
     - +0.9
   * - round 1: 28 delay cells swapped (12 HB4 to BUFx4, 7 to HB3, 6 to HB2,
       3 HB1 to BUFx2)
     - -3.8
     - -3.8
     - +0.9
   * - round 1: 3 long wires and 11 partition outputs given repeaters (4
       outputs' repeaters taken back), 22 drivers upsized (none back), 11
       slew repeaters, legalized
     - +6.2
     - 0.0
     - -2.9
   * - round 1: 3 delay cells at hold pins
     - +6.2
     - 0.0
     - +3.7
   * - round 1: routed and extracted (0 violations)
     - -29.2
     - -87.0
     - +1.7
   * - round 2: 17 hold buffers off 46 paths under +10 ps
     - -29.2
     - -32.9
     - +1.7
   * - round 2: 16 delay cells swapped (6 HB1 to BUFx2, 4 HB4 to BUFx4, 6
       to HB3)
     - +3.2
     - 0.0
     - +1.7
   * - round 2: one driver upsized and one repeater for slew, every
       partition-output repeater taken back, legalized
     - +6.3
     - 0.0
     - -5.0
   * - round 2: 3 delay cells at hold pins
     - +6.3
     - 0.0
     - +3.4
   * - round 2: routed and extracted (0 violations)
     - +2.3
     - 0.0
     - +3.6
   * - final stage
     - +2.3
     - 0.0
     - -2.9

The first round's route dropped the wires of 1,425 changed nets and of the
45 nets at the 10 markers, stopped once on ``[ERROR DRT-1231] Pin
g_port\[3\].u_input/g_slice\[3\].g_slot\[0\].word\[41\]_reg/SE does not have
access point`` as every route of the stage has, dropped ``net5679`` and
routed again: 7,608, 1,079, 777, 257, 195, 172, 64, 53, 33, 13, 3, 2, 2 and
0 violations, in 2,231 s for the round. The second round dropped the wires
of 106 nets and routed them to 938, 184, 124, 17, 17 and 0 violations, in
1,371 s.

The first round's estimates fell short of its route by 35 ps and more on
port 0's request inputs. Its worst path once routed was ``req0_data[121]``,
whose last HB1 (``eco_hold_19312070``) drove 9.0 fF at 169.5 ps of slew to
``g_port[0].u_input/g_entry[0].word[121]_reg/D`` (-29.2 ps), and which read
over +10 ps at legal places. The merged nets of the buffers taken off take
the global routes of both parts, through the place where the buffer stood,
while the estimate runs straight. The second round, on extracted wires,
swapped that HB1 for a BUFx2 and the HB4 at the port for an HB3.

The final stage's own hold report at FF, in a session of that corner alone,
reads -2.9 ps at ``req0_data[73]`` to ``g_port[0].u_input/g_entry[0].word[73]_reg``;
sign-off's hold at FF is given below.

Sign-off
--------

Partition: unchanged, **SIGNOFF PASS** (build of 260b00b).

Top: ``signoff run signoff/lajes_ils.toml --record -j 6`` at 98bdf75, with
the setup and slew rows of 5349f68 taken out of the pending list::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.002348 hold_slack_ns=0.003813 ...
   SIGNOFF PASS lajes_ils: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner (ps), from the run's reports:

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
     - +2.3
     - +101.0
     - +150.8
     - +20.8
     - +11.8
     - +3.8
   * - shift
     - +1,879.6
     - +2,583.6
     - +2,987.7
     - +20.8
     - +11.8
     - +3.8

The worst setup path at SS runs from ``u_slice3/res_port[0]`` to
``g_result[1].u_return/g_buffer[2].u_buffer/head_select_q[2]_reg/D``
(+2.3 ps), and the worst hold path at FF from ``req0_data[73]`` to
``g_port[0].u_input/g_entry[0].word[73]_reg/D`` (+3.8 ps), the endpoint
that the final stage's own report read at -2.9 ps.
No pin is over the slew limit; the closest at SS is
``u_crossbar/g_slice[0].lane0_word[124]_reg/D`` at 319.2 ps against 320 ps.

The other items, from the run's report: port skew 35.8 ps at SS against
47.15 ps (``clk``, mean 478.7 ps; ``reg_clk`` 2.8 ps, mean 232.4 ps), clock
slew 55.2 ps at TT against 60 ps, IR 1.40% on VDD and 1.41% on VSS, power
213.9 mW at TT on the workload, mutants 93.3% (28 of 30) and 95% (19 of 20)
with the survivors 5, 30 and 91 that "Lajes-ILS top-level testbench"
explains, gate-level simulation 24 of 24, the bench 16 of 16, coverage 100%
of lines and branches, capacitance at most 16.35 fF against 23.04 fF, and
DRC on 180 of the die's 899 windows.

Against the builds before it: the top of 5349f68 read SIGNOFF OPEN, missing
setup at SS by 26.6 ps and slew on 10 pins at SS; the top of 260b00b also
failed routing, LVS and DRC; the top of 52a6587 met setup (+5.4 ps) and
failed hold at FF (-1.7 ps) and slew (4 pins). This top passes every check.

Project checks
--------------

``make signoff-checks THREADS=4 RELEASE_ONLY=...`` in the build's clone,
whose flow files had the content of 98bdf75 (``build/release/summary.txt``,
which gives the clone's commit, d082a04, with 9 files changed), and ``make
build/handoff/lajes_ils.clock_taps.rpt THREADS=2`` there:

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
     - between registers setup -21.7 ps at SS and +325.4 ps at FF, hold
       +12.2 ps at SS and +5.2 ps at FF, in both modes; insertion 551.0 ps
       and skew 93.3 ps over 35,791 registers at SS, 339.9 ps and 56.9 ps
       at FF
   * - tap spread, insertion, skew through the hierarchy
     - PASS
     - tap spread 11.6, 9.4 and 7.9 ps at SS, TT and FF; insertion 551.0,
       416.4 and 339.9 ps; skew through the hierarchy 92.2, 67.9 and
       56.9 ps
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

The summary ends ``RELEASE FAIL: 1 of 10 checks failed (flat_timing)``.
Flat timing's worst path between registers::

   u_slice3/u_results/res_port[0]_reg/QN (SDFHx1)               545.1
   u_slice3/output1635/Y (BUFx2)           34.0 fF  170.8 ps slew  612.8
   eco_repeater_11011559/Y (BUFx4f)         8.7 fF                 735.1
   wire4616/Y, wire4615/Y (BUFx16f)                                861.9
   ... g_result[1].u_return ...
   g_result[1].u_return/g_buffer[2].u_buffer/head_select_q[2]_reg/D  1364.1
   required                                                       1342.4
   slack                                                           -21.7

The top's sign-off times the same path through the partition's view at
+2.3 ps, its worst. The first round's step for partition outputs tried a
repeater 3 um from ``u_slice3/res_port[0]``, and the view read it as a loss
(+2.4 to -8.7 ps), so it went back. At 5349f68 the worst such path,
-31.2 ps, left ``u_slice3`` through ``res_port[1]``, which now has a
repeater (+11.8 to +36.2 ps in the view).

The tap report gives every tap 0.7 to 1.5 ps earlier than at 5349f68, at
every corner, with the same 642.2 um of H-tree wire on the same layers
(554.8 of the H-tree's 562.1 um on M6 and M7); which change moved them was
not read.

CI on a clean clone of 98bdf75 read 9 passed, 0 failed, in about 20 minutes
beside the sign-off run.
