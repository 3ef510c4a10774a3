ils_slice: scan enable and scan input nets after the swap
==========================================================

The first placement of the slice with scan flops finished with 7,673 slew
violations in its report, every one on an SE or SI pin::

    u_cone_lod/stage2_product_fraction[2]_reg/SE  320.00 18468.69 -18148.69 (VIOLATED)
    u_outputs/res_data[52]_reg/SI                 320.00 15425.38 -15105.38 (VIOLATED)

The swap had connected every SE pin to the ``scan_en`` net and every SI pin to one
tie cell, marked dont_touch. ``repair_design`` left both nets alone: the SDC holds
``scan_en`` at 0 by case analysis, so its net counts as a constant, and the tie
net was dont_touch. Each net then drove all 3,823 flops from one driver.

Two changes followed. The placement script frees ``scan_en`` while
``repair_design`` runs and sets the case analysis again for the reports, so the
enable gets a buffer tree. The swap now loops each flop's SI back from its own QN
until the chains are stitched, which needs no cell and no tree, and leaves the
flop taking D while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew violations
     - Buffers from repair_design
     - WNS (ps)
     - Worst hold (ps)
   * - Enable held constant, SI on one tie cell
     - 7,673
     - 150
     - -633.9
     - 11.8
   * - Enable free in repair, SI from QN
     - 0
     - 222
     - -638.3
     - 13.6

The RTL changed between the two runs, so the setup figures differ for that reason
too. The second run first stopped on one unconstrained endpoint,
``u_cone_lod/stage1_product_carry[0]_reg/D``, a register whose D is a constant from
a tie cell behind a pass-through buffer. A fresh session read the same database as
clean, so the report came from the session's state after ``repair_tie_fanout`` in
the middle of placement. Moving the tie repair ahead of global placement cleared it.
The register itself holds a constant and could be removed from the RTL.
