Runs
====

Each row is one run of the flow that decided something. Timing is at the
slow corner with estimated parasitics and ideal clocks, before clock trees,
so every figure is an estimate. No run has reached routing, so there is no
DRC count yet.

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``ils_slice``, 4c5861b
     - placement
     - -777.8
     - -90,948
     - +14.2
     - 0.099
     - not run
     - 103.2 x 134.5 um, 26,592 cells
     - ``ils_slice-place.rst`` (first placement)
   * - ``lajes_ils``, 4c5861b
     - placement
     - -630.9
     - -553,648
     - +11.5
     - 0.100
     - not run
     - 266.5 x 279.7 um, 44,757 own cells
     - ``lajes_ils-place.rst`` (first placement)
   * - ``ils_slice``, c3a6502 (depth 12)
     - placement
     - -76.3
     - -399.3
     - +14.2
     - not read
     - not run
     - 32,478 cells
     - ``ils_slice-place.rst`` (fill slot select)
   * - ``ils_slice``, 6543265 (depth 12)
     - placement
     - +11.4
     - 0
     - +14.1
     - not read
     - not run
     - 108.9 x 141.5 um, 33,357 cells
     - ``ils_slice-place.rst``
   * - ``ils_slice``, 6543265 with depth 4
     - placement
     - +14.6
     - 0
     - +11.1
     - not read
     - not run
     - 103.2 x 134.5 um, 27,378 cells
     - ``ils_slice-place.rst``
   * - ``ils_slice``, 053e51a (CI flow run)
     - placement
     - +9.9
     - 0
     - +11.6
     - not read
     - not run
     - 104.5 x 136.1 um, 28,978 cells
     - ``ils_slice-place.rst``
   * - ``lajes_ils``, 6543265 with depth 4
     - placement
     - -787.7
     - -546,066
     - +12.9
     - not read
     - not run
     - 266.5 x 279.7 um, 44,903 own cells
     - ``lajes_ils-place.rst`` (rerun)
   * - ``lajes_ils``, af8cce2
     - placement
     - -425.0
     - -165,682
     - +11.5
     - 0.0995
     - not run
     - 269.1 x 284.0 um, 47,992 own cells
     - ``lajes_ils-place.rst`` (miss stage and return path in two stages)
   * - ``ils_slice``, 9a9ccbe
     - placement
     - -2.4
     - -2.4
     - +13.8
     - not read
     - not run
     - 28,674 cells
     - ``lajes_ils-rate.rst``
   * - ``lajes_ils``, 9a9ccbe
     - power grid (failed, ``PDN-0179``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 268.3 x 281.9 um, 54,304 own cells
     - ``lajes_ils-rate.rst``

   * - ``lajes_ils``, a7296ba
     - placement
     - -375.2
     - -225,590
     - +24.5
     - not read
     - not run
     - 268.3 x 281.9 um, 66,824 cells in the scan netlist
     - ``lajes_ils-place.rst`` (registered offers at the crossbar)

``lajes_ils-rate.rst`` records the changes that raised the workload rate.
The other records in this folder explain single flow faults: the threshold
voltage mix at synthesis (``ils_slice-vt-mix.rst``) and the scan nets after
the swap (``ils_slice-scan-nets.rst``).
