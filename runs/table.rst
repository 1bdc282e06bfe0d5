Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ci-first
     - 11bfc0d
     - global placement
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - 45.99% of a 7.217 mm2 core; cells 0.760 mm2, macros 2.480 mm2
   * - placed-first, first floorplan
     - work tree on 11bfc0d
     - global route, stopped by GRT-0228
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - 49% of a 7.217 mm2 core after placement
   * - placed-first
     - work tree on 11bfc0d
     - detailed placement and global route
     - -6.590 (core_clk, ss, ideal clocks)
     - -6759.2 (all groups, ss)
     - +0.05 at ff
     - 141,280 after ten rounds
     - not run
     - 3.537 mm2 with macros, 49% of a 7.217 mm2 core
