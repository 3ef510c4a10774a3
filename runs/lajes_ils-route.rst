lajes_ils: routing
==================

The top's first global routes (2b16297, adjustments of 0.25 and of 0.10 on
every layer) were still in their overflow iterations after two hours and
were stopped with the session. Their placement and tree are the ones of run
record "lajes_ils: clock tree on the registered requests".

Overflow south of the parked-request macros
-------------------------------------------

The same tree database was routed again with three overflow iterations and
congestion allowed, to read where the overflow stands. The placer had
reported that the top's cells need 74% of the free area (``GPL-0302``, target
density raised from 0.55 to 0.74), so the spine was placed as one uniform
block of cells:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.7400.
   M3              697982        464055           66.49%   0 /  7 / 6671
   M5              520951        329606           63.27%   1 /  7 / 7256
   Total          4545737       1994192           43.87%  17 / 23 / 25095

Of the 25,095 gcells of overflow, about 14,000 lie in a band 24 um high
(y = 80 to 104 um) across the spine, at the lower ends of the two
parked-request macros. The macros block M1 to M4 and take 33 um of the
spine's 70 um there, and their read outputs leave from the lowest 18 um of
their pin edges. The port offer slots, the crossbar and the miss buffers that
feed the south partitions are packed around them, and vertical demand in the
band exceeds M3, M5 and M7 together.

Fixes
-----

- The spine is 84 um wide. The top's cells then need 60% of the free area at
  placement, and the die is 292.5 x 281.9 um.
- Placement at the top asks for the routability-driven mode. Its log shows
  no routability pass on the 84 um spine, so the gain comes from the width.
- Each clock gate is moved to the centre of its registers before the tree is
  built, and gates whose registers arrive early are delayed by buffer chains
  to the top's median. Register arrivals at SS then span 434.1 to 462.6 ps
  from the 10th to the 90th percentile (median 445.6 ps), against 454.7 to
  519.5 ps before, and WNS after the tree went from -12.0 to -5.7 ps.
- Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  with buffer pruning off so that the repair sees them. With buffers alone
  it stopped at -102.0 ps after 12,941 buffers. On that database, a repair
  with the delay cells inserted 4,380 ``HB4xp67`` and met hold with its 10 ps
  margin.

The same three-iteration route on the 84 um spine:

.. code-block:: text

   M3              823837        474561           57.60%   1 /  3 / 382
   M5              612819        329952           53.84%   0 /  2 / 321
   M6              945461        195895           20.72%   4 /  0 / 988
   Total          5122876       1836884           35.86%  11 /  8 / 2055

The rest lies beside the parked macros (vertical) and along the partition
pin fields at both edges of the spine (horizontal).

Global and detailed routing
---------------------------

The tree stage at c44d6b7 (5 threads) used the delay cells for hold. Global
routing with an adjustment of 0.15 on every layer and 15 overflow iterations
left 111 gcells of overflow (89 on M6, 25 on M4). The repair that followed it
ran an incremental route that was still in its maze routing after more than
half an hour, on this and on the database with buffers for hold, so both
runs were stopped. The repair now waits for the extracted wires (e177d3b),
and the stage took 1,718 s at 4 threads.

.. code-block:: text

   Total          5716657       1847945           32.33%   5 /  1 / 111
   Timing at global_route: WNS -96.0 ps, TNS -272.9 ps, worst hold -76.4 ps

Detailed routing at 8 threads converged in twelve passes and 4,575 s, with a
peak of 17.1 GB:

.. code-block:: text

   violations after each pass: 47354 11250 9050 646 163 61 41 41 6 3 3 0
   Detailed route: 0 violations left
   Timing at route: WNS -48.3 ps, TNS -636.2 ps, worst hold -101.3 ps

The worst setup path runs from ``req1_data[90]`` to an entry register of
port 1, whose input buffer the placement left far from its pin. The worst
hold paths are shift links from the crossbar's lane words of slice 1 into
the offer slots of port 1 for slice 3, whose gated branch arrives about
170 ps after the crossbar registers.
