Build of 260b00b: mirrored tap buffers, the ECO's full global route
====================================================================

This build carries two changes to the top's flow. The tap buffers stand at
one distance from their partitions' clock pins, mirrored about the die
centre (cc1c2da). The ECO routes every net globally again on its legal
places, instead of only the nets that it changed (cc1c2da, 260b00b). It ran
in the clone of the build of d545e8f.

- The partition is that build's. Of its inputs, only ``flow/eco.tcl``
  changed since 968d366: it now sources its last steps from
  ``flow/eco_swaps.tcl``, with the same commands in the same order, and its
  full global route runs only where a level sets ``eco_full_global_route``,
  which the partition does not. ``signoff run signoff/ils_slice.toml
  --record -j 3`` ran again at cc1c2da on that layout.
- The top kept its placement of d545e8f and ran ``make top-final`` at 12
  threads at cc1c2da from the clock stage on.
- The ECO's detailed route ended with 10 markers. The ECO then stopped in
  its threshold voltage swaps, on ``[ERROR EST-0104] inconsistent parasitics
  state``. ``make top-eco-resume`` at 260b00b took the swaps up again from
  the ECO's saved routed database and SPEF.
- ``flow/drc_repair.tcl`` then dropped the wires of 503 nets within 2 um of
  the 10 markers and routed them again. After 13 passes 86 markers
  were left, and the run was stopped. The top was finished on the ECO's
  database with ``make top-final TOP_FINISH_SOURCE=eco``, so it keeps the
  ECO's 10 markers. A second run of the stage, on 45 nets (the named nets
  and the cells under the markers), is described below.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement (of d545e8f)
     - -54.5
     - -378.9
     - +10.9
   * - clock tree
     - -35.2
     - -1,007.3
     - -17.7
   * - global route before its repair (0 overflow)
     - -30.0
     - -516.6
     - -26.5
   * - global route after its repair
     - -44.6
     - -675.8
     - -19.5
   * - detailed route (0 violations)
     - -114.0
     - -7,680.2
     - -13.6
   * - ECO, last estimate before its route
     - -10.0
     - -10.0
     - -20.5
   * - ECO, after its route (10 markers)
     - -122.3
     - -3,274.8
     - -2.0
   * - ECO, after threshold voltage swaps for setup
     - -22.9
     - -40.1
     - (not reported)
   * - ECO, after the swaps that broke hold went back and the swaps for hold
     - -72.3
     - -912.6
     - +1.2

The ECO-after-route row is from the resumed session. The stopped session
read -123.6 ps and -3,449.7 ps on the same database, since it held its own
extraction for the first corner and the resumed one read the SPEF.

Clock
-----

The clock stage placed every tap buffer 13.77 um outward from its clock
pin::

   Tap buffers from their clock pins, outward (um): 13.77 13.77 13.77 13.77

On estimated wires the taps then read 187.6 to 188.2 ps, where the build of
d545e8f read 178.2 to 188.2 ps. On ``route.odb`` with its SPEF, the clock
target script reads at SS::

   PASS tap spread at SS 5.6 ps, bar at most 15.0 ps
   PASS insertion delay at SS 560.6 ps, bar at most 595.0 ps
   FAIL skew through the hierarchy at SS 105.4 ps, bar at most 100.0 ps

The partitions' registers lie at 455.2 to 502.8 ps and the top's at 471.2
to 560.6 ps. The top's own tree spreads over 89 ps by itself: its south
fill-response port registers come first (471.5 ps) and a broad band of
crossbar and port-control registers and a reorder SRAM's clock pins come
last (550 to 560.6 ps). Moving either level's window against the other
would move the partition-to-top paths, which are the routed top's worst.

ECO route
---------

The ECO's full global route of its placement ended with no overflow::

   Total          6483466       1868160           28.81%             0 /  0 /  0

Its detailed route took 30 passes and ended with 10 markers (49,585,
13,749, 11,507, 1,503, 555 and on to 12, 11 and 10), all within x = 116.8
to 117.1 um and y = 272.2 to 279.2 um, between signal nets of port 0's
request entries and the supply nets. The worst paths after the route are
port 0's request inputs, whose last hold cell drives a long wire to its
register::

   hold6399/Y (HB4xp67_ASAP7_75t_L)                    2.3 fF   55.1  77.5
   hold6400/Y (BUFx4_ASAP7_75t_SL)                     5.8 fF   23.7  32.0
   eco_hold_3111635/Y (HB1xp67_ASAP7_75t_L)            0.5 fF   15.0  25.1
   eco_hold_26211866/Y (HB1xp67_ASAP7_75t_L)          10.3 fF  194.2  98.3
   g_port[0].u_input/g_entry[0].word[82]_reg/D                 195.3   8.8

The ECO had added 611 delay cells at failing hold pins (273, then 338),
nearly all HB1, and the request-entry rows at the north edge have no room
beside their registers.

Repair of the router's markers
------------------------------

``flow/drc_repair.tcl`` ran twice on the ECO's database, and neither run
ended:

- At 260b00b, with reaches of 2, 5 and 10 um, its first attempt dropped the
  wires of 503 nets within 2 um of the 10 markers. Its passes read 3,295,
  1,100, 800, 748, 625, 491, 433, 420, 341, 287, 166, 109 and 86 markers,
  and it was stopped there, since it would not have ended in time for
  sign-off.
- With the first reach at 0 um (the script as committed after this build),
  it dropped the wires of 45 nets: those that the markers name and those of
  the cells under them. The router stopped on ``[ERROR DRT-1231] Pin
  g_port\[3\].u_input/g_slice\[3\].g_slot\[0\].word\[41\]_reg/SE does not
  have access point``, far from the markers; the stage dropped that net's
  wires too (``net5679``) and routed again. That run read 635 markers after
  its first pass and was stopped, because the machine was needed for the
  sign-off runs.

The top was then finished on the ECO's database, with its 10 markers, by
``make top-final TOP_FINISH_SOURCE=eco``.

Partition
---------

``signoff run signoff/ils_slice.toml --record -j 3`` at cc1c2da, on the
partition of the build of d545e8f: **SIGNOFF PASS**, 28 checks pass, with the
lock compared; setup +6.1 ps at SS and hold +7.5 ps at FF, as before.

Top
---

``signoff run signoff/lajes_ils.toml --record -j 10`` at 260b00b, with the
pending rows as they stood before the build's figures were known:

::

   FAIL  slack        41 of 43 items passed
         fail pending/hold/*/FF: nothing fails under the pending row
           lajes_ils:slack:hold/*/FF: remove the row
         fail setup/func/SS: -0.074189 ns (at least 0), req0_data[82] to
           g_port[0].u_input/g_entry[0].word[82]_reg/D; 44 of 39575 endpoints
           miss, by 0.9914 ns in all
   FAIL  electrical   7 of 14 items passed
         fail pending/capacitance/*/*: nothing fails under the pending row
         fail slew/func/SS: 60 pins over; worst g_port[0].u_input/_3103_/A1
           0.4518 ns (at most 0.32)
         fail slew/func/TT: 17 pins over; worst wire2033/A 0.4218 ns
         fail slew/func/FF: 7 pins over; worst wire2033/A 0.4234 ns
   FAIL  lvs          6 of 7 items passed
         fail shorts: 2 shorts: VDD to eco_hold_184_net12060 to net6381,
           VSS to g_port[0].u_input/_1714_ to net6357 to net669
   OPEN  routing      4 of 9 items passed
         fail rules/Short/M4: 5 ..., rules/Metal_Spacing/M3: 3, M4: 1, M6: 1
   FAIL  drc          3 of 6 items passed
   PASS  clocks       16 of 16 items passed

Worst slack by mode and corner (ps), from the run's timing tables:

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
     - -74.2
     - +44.3
     - +112.8
     - +21.0
     - +11.9
     - +0.2
   * - shift
     - +1,862.5
     - +2,565.6
     - +2,968.9
     - +21.0
     - +11.9
     - +0.2

The routing row had been written before this run, from the ECO's route
report. After it, the hold and capacitance rows went and a row for the LVS
shorts came in; the DRC row came last.
``signoff run signoff/lajes_ils.toml --only slack,electrical,routing,lvs -j 4``
on the same layout, under the new rows, read::

   OPEN  electrical   7 of 13 items passed, 550 s
   OPEN  slack        41 of 42 items passed, 552 s
   OPEN  lvs          6 of 7 items passed, 555 s
   OPEN  routing      4 of 9 items passed, 1139 s
   SIGNOFF PARTIAL lajes_ils (not signed off): 0 passed; open: routing, lvs, slack, electrical

The full run also failed DRC at the same place (8 of M4.AUX.3, 2 of M4.S.1
and 2 of M6.S.1 at x = 116.8 to 116.9 um, y = 272.3 to 275.4 um, in the 180
windows that the deck ran). Under its row, ``signoff run
signoff/lajes_ils.toml --only drc -j 12`` read::

   OPEN  drc          3 of 6 items passed
   SIGNOFF PARTIAL lajes_ils (not signed off): 0 passed; open: drc

The full run's other checks passed, among them clocks (port skew 35.8 ps at SS, clock slew
55.2 ps at TT), IR (1.41%), power (213.9 mW), mutants (93.3% and 95%),
gate-level simulation (24 of 24), crossings (10 of 10) and the bench (16 of
16). The run ended::

   SIGNOFF FAIL lajes_ils (not signed off): 24 passed; failed: drc, lvs, slack, electrical; open: routing

Project checks
--------------

``make signoff-checks RELEASE_ONLY=...`` in the build's clone, whose flow
files had the content of 260b00b with ``TOP_FINISH_SOURCE`` in
``flow/flow.mk`` (``build/release/summary.txt``):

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
     - between registers setup -31.0 ps at SS and +303.8 ps at FF, hold
       +11.8 ps at SS and +5.2 ps at FF, in both modes; skew 93.7 ps at SS
       and 57.0 ps at FF
   * - clock target
     - PASS
     - tap spread 11.4, 9.2 and 7.7 ps; insertion 552.8 ps at SS; skew
       through the hierarchy 92.5, 68.2 and 57.0 ps at SS, TT and FF
   * - port registers
     - PASS
     - north 16.1 ps early to 14.1 ps late, south 3.5 ps early to 9.4 ps
       late
   * - hold-buffer area
     - PASS
     - partition 5.77%, top 2.47%
   * - SLVT share
     - PASS
     - partition 0.6%, top 2.0%
   * - partition supply drop
     - PASS
     - worst 1.44% on VSS at ``u_slice2``, against 2%

The hand-off tap report (``make build/handoff/lajes_ils.clock_taps.rpt
TOP_FINISH_SOURCE=eco``) reads the H-tree's routed wire by layer:

::

   Net class                            Nets  M2   M3    M4   M5   M6     M7     Total
   Trunk, clock pin to root             2     0.0  0.3   0.5  0.3  3.2    140.5  144.8
   Root to branch points                1     0.0  0.4   0.1  0.2  0.3    135.7  136.7
   Branch points to tap buffers         2     0.0  1.0   1.1  0.9  188.4  56.1   247.5
   Tap buffers to partition clock pins  4     5.0  55.1  4.6  0.0  0.0    0.0    64.7
   Top root delay chain                 4     1.4  0.5   0.4  0.2  28.4   2.2    33.1

On the final database no segment of the H-tree buffers' output nets off M6
and M7 is longer than 0.6 um. In the build of d545e8f the north branch ran
18.8 um on M5, on a guide of the ECO's incremental global route (x = 153.9
to 154.5 um, y = 208.6 to 228.0 um); that session set no clock layer range
before its incremental route began. The full global route sets one, and this
build's first global route put the same stretch on M7 in both branches.

Not run on this build: the partition's scan shift (its layout is that of
d545e8f), DRC windows beyond sign-off's own, and the rest of ``make
handoff``.

Next
----

- Give the request entries of port 0 room beside their registers for the
  hold cells of their inputs, or the inputs less hold to make up, so that
  the ECO's route there converges and setup and hold both fit.
- Run the repair stage to its end on a route with markers, and the ECO's
  full path once through, which this build resumed instead.
