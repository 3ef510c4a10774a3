Build of 52a6587: make signoff from a fresh clone
=================================================

``make signoff`` ran on commit 52a6587 in a fresh clone in a new folder with
no build folder, the partition at 8 threads and the top at 12. The build
changed nothing before the ECO stages of release 1.0's flow ("ECO at legal
places"). While the top was being built, the clone was brought forward to
21ac5bf, which changes only ``signoff/pending`` and run records, so the
checks ran at 21ac5bf on the layouts of 52a6587.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - ``make slice-final`` (8 threads)
     - 17:58:14
     - 65 min
   * - ``make slice-views`` (8 threads)
     - 19:03:22
     - 2 min
   * - ``make top-final`` (12 threads)
     - 19:05:08
     - 92 min
   * - sign-off of both levels and the project's checks
     - 20:37:48
     - see the summary

Partition
---------

The partition's stages up to its repair after routing gave the same figures
as release 1.0's (and the same extracted wires, apart from the SPEF header),
so the build repeats at 8 threads. Its ECO split the wires of 13 input-port
loads over 270 ps and routed to 0 violations in seven passes.

.. code-block:: text

   Timing at place: WNS -86.1 ps, TNS -1169.8 ps, worst hold 13.6 ps
   Timing at cts: WNS 7.2 ps, TNS 0.0 ps, worst hold 6.7 ps
   Timing at route_repair: WNS 5.3 ps, TNS 0.0 ps, worst hold 5.6 ps
   Timing at eco: WNS 2.9 ps, TNS 0.0 ps, worst hold 7.8 ps

``signoff run signoff/ils_slice.toml --record`` ended ``SIGNOFF PASS
ils_slice: 27 passed``, with setup at SS +3.5 ps and hold at FF +7.8 ps. An
earlier run on the same build, before the stale slew row left
``signoff/pending``, failed electrical on that row alone.

The release script judged that run FAIL, because it compared the whole
console line (``SIGNOFF PASS ils_slice: 27 passed; ...``) with the two words
that it read from the report. The script now compares the first two words.
Run alone at b4abcdb on the same layout (``RELEASE_ONLY=signoff_ils_slice``,
``SIGNOFF_JOBS=6``, its own ``RELEASE_DIR`` and ``SIGNOFF_OUT``), the check
ran ``signoff run --record`` again and wrote::

   signoff_ils_slice        PASS  SIGNOFF PASS, 27 pass, 7 n/a
   RELEASE PARTIAL: 1 of 1 checks passed, but checks were left out or sign-off was not run

Top
---

.. code-block:: text

   Timing at place: WNS -56.3 ps, TNS -409.1 ps, worst hold 10.9 ps
   Timing at cts: WNS -49.8 ps, TNS -1527.3 ps, worst hold 1.7 ps
   Timing at global_route: WNS -51.5 ps, TNS -272.2 ps, worst hold 9.8 ps
   Timing at route: WNS -51.3 ps, TNS -794.4 ps, worst hold -4.8 ps
   Timing at eco_clock_legal: WNS -49.0 ps, TNS -573.1 ps, worst hold -4.8 ps
   Timing at eco_design_legal: WNS -26.2 ps, TNS -161.1 ps, worst hold -21.5 ps
   Timing at eco_hold_legal: WNS -26.2 ps, TNS -161.1 ps, worst hold -9.6 ps
   Timing at eco_again_legal: WNS -31.9 ps, TNS -45.9 ps, worst hold 2.0 ps
   Timing at eco_routed: WNS -26.7 ps, TNS -462.9 ps, worst hold -1.7 ps
   Timing at eco: WNS 5.4 ps, TNS 0.0 ps, worst hold -1.7 ps

Every setup miss at the legal places lay on ``scan_in`` paths timed at the
functional period. The ECO's route took seven passes to 0 violations (49,296,
10,659, 9,458, 535, 40, 5, 0), and 21 threshold voltage swaps brought setup
from -26.7 to +5.4 ps. Where the route of release 1.0 had left -67.9 ps, this
one left -51.3 ps, on the new partition's views.

``signoff run signoff/lajes_ils.toml --record`` ended ``SIGNOFF FAIL``: 26
checks pass, slack fails and electrical is open.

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
     - +5.4
     - +67.4
     - +88.3
     - +19.8
     - +10.5
     - -1.7
   * - shift
     - +1,698.0
     - +2,462.8
     - +2,896.8
     - +19.8
     - +10.5
     - -1.7

Slack failed on hold at FF and on the setup row of ``signoff/pending``,
under which nothing failed any more. The hold miss is 1.7 ps on three
endpoints::

   g_port[2].u_input/unit_reset_reg/QN -> _3566_ (BUFx2) -> _3644_ (AND2x2)
     -> g_port[2].u_input/tail_slot[2]_reg/D     -1.7 ps at FF

The capture register hangs 8 sinks below ``eco_clock_fix_09486``, a buffer
that the ECO put on leaf 75 for slow sinks, and arrives 84 ps after the
launch register. On estimated wires at legal places, the ECO's hold
repair had left no path under +2.0 ps. A swap of the AND2x2 to the slower threshold voltage would
need no new route, but no stage makes hold swaps yet.

Electrical is open on four pins at SS, the ``D`` pins of the miss-buffer
entries ``stored[74]`` of slice 2 at 336.7 ps, on a net that the partition's
output drives. Its loads stood under the ECO's 280 ps threshold before the
route, and the route of every net made the wire longer.

The other figures of the top's sign-off: port skew 31.9 ps against 47.15 ps,
clock slew 53.2 ps at TT, insertion 476.7 ps at SS, IR drop 1.41%, power
213.6 mW, 78,373 cells placed and 0 router violations.
