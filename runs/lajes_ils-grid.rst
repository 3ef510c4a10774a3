lajes_ils: power grid
=====================

The top's first full sign-off run (6487bc5) failed IR drop and two rules of
the DRC deck, all in the power grid. The grid then had M5 straps in the spine
and channels, M8 and M9 pairs of 1.6 um every 10.8 um, and via stacks from M8
down to the M5 straps and to the partitions' M5 supply pins wherever an M8
strap crossed them.

.. code-block:: text

   fail drop/VDD: 2.1064 % (at most 2), 14.7 mV at u_slice3 (240.804, 214.11)
   fail drop/VSS: 2.3847 % (at most 2), 16.7 mV at u_slice3 (240.996, 214.11)
   V6.S.1-2-3   74,363 markers
   M6.W.2        1,121 markers

Drop at the partitions
----------------------

Each partition draws 36.84 mW, which enters through its 34 M5 pins of each
rail. ``scripts/targets/partition_drop.tcl`` solves the top's grid with the
partitions and SRAMs drawn and the M9 pins as sources, and on the grid of
6487bc5 it read the same worst drops as sign-off (2.10% and 2.38%, north
partitions). Variants of the grid, each built from the floorplan of 6487bc5
and solved by the same script, gave these worst drops:

=====================================================  ========  ========
Grid                                                   VDD       VSS
=====================================================  ========  ========
as signed off (M8 pairs every 10.8 um)                 2.10%     2.38%
same, with stacks of one column at 80 nm cut pitch     2.18%     2.16%
M6 and M7 straps every 10.8 um added, partitions on M6 3.49%     2.65%
same, M6 straps every 5.4 um                           2.28%     2.03%
M8 pairs every 5.4 um, stacks at 80 nm cut pitch       1.04%     1.04%
same, stacks of at most 7 rows                         1.46%     1.46%
=====================================================  ========  ========

The cuts in the stacks barely matter. The partitions' current is set by how
far it runs along their M5 pins between two stacks, so the M8 pairs now stand
every 5.4 um, which halves that run. Joining the partitions on M6 straps in
place of M8 made the drop worse, because the M6 straps are narrow.

Rules in the stacks
-------------------

pdngen built each stack as arrays of two columns and up to 24 rows with 34 nm
between cuts, so neighbouring V6 cuts stood closer than the deck's 45 nm
(V6.S.1-2-3). The M6 landing of a stack was as tall as the M8 strap, 1.57 um,
against the deck's 640 nm maximum vertical width of M6 (M6.W.2). Of the M6 markers, about 920 lie in the spine (x = 100 to 190 um),
although the partitions carry the same stacks. Why sign-off reported so few
over the partitions was not examined.

Each stack from M5 to M8 now has one column at 80 nm pitch (48 nm between
cuts) and at most eight rows, which gives an M6 landing of 614 nm. Eight
rows also keep the landing's edges off M6's banned multiples of 64 nm, which
seven rows (512 nm) would hit.

Result
------

On the grid of 7ddd908, before placement, the script reads a worst drop of
1.44% (VSS, north partitions) and 1.43% on VDD. Sign-off's IR and DRC
figures on the routed top are in run record "lajes_ils: routing".
