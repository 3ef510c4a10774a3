ils_slice: threshold voltage mix at synthesis
=============================================

The first synthesis of the complete slice RTL mapped to LVT, RVT and SLVT cells of
the slow corner in one ABC run with a 943 ps delay target. The scan stage counts
the threshold voltages and stops above 25% SLVT, and it stopped::

    Scan netlist: 23979 cells, 3492.7 um2, LVT 4940, RVT 9573, SLVT 9466 (39.5%)
    Error: scan_swap.tcl, 99 SLVT is 39.5% of cells, over the 25% allowed

ABC sees the three flavours at the same area, so it picks SLVT on every node near
its delay target and RVT or SLVT at random elsewhere. The cone-width datapath keeps
most nodes near the target (see ``ils_slice-place.rst``).

Synthesis now maps to LVT alone. SLVT is left to timing repair after placement,
where it can be spent on the paths that need it and counted against the 25% limit.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
     - SLVT
     - Scan stage
   * - LVT, RVT and SLVT
     - 23,979
     - 3,492.7
     - 39.5%
     - stopped
   * - LVT only
     - 23,660
     - 3,441.1
     - 0%
     - passed

The RTL changed between the two runs by a few lines, so the cell counts are not
an exact comparison. Placement timing with LVT alone is in ``ils_slice-place.rst``;
the timing of the mixed mapping was not measured.
