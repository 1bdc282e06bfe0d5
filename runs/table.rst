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
