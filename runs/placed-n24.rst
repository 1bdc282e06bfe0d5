Twenty-four channels and a fenced read channel
==============================================

Five work trees took the design at ``N_CHAN`` = 24 through ``make report``
(detailed placement and a ten-round global route with ideal clocks), each at
``NUM_THREADS`` = 5. All five share three changes against main at 4d48efb:
24 channels, each macro row's top edge 0.8 um above the 6.9 um tile grid in
place of 1.5 um, and a global-route reduction of 0.2 on every layer in place
of 0.45, 0.35, 0.15 and 0.15. The fifth became commit 5d7412c.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on top of the three
     - Cells at synthesis
     - Overflow after ten rounds
     - core_clk WNS / TNS at ss (ns)
     - spi_rclk WNS / TNS (ns)
   * - s4a
     - none
     - 87,269
     - 21,346
     - -7.52 / -1180.8
     - -1.17 / -5.7
   * - s4b
     - Yosys's own ABC script in place of the delay script
     - 67,215
     - 36,528
     - -6.21 / -3128.0
     - -1.19 / -69.1
   * - s4c
     - east keep-out lifted
     - 87,269
     - 12,930
     - -4.10 / -939.5
     - -2.12 / -30.2
   * - s4d
     - east keep-out lifted, read channel fenced
     - 87,269
     - 1,686
     - -4.51 / -1633.5
     - -4.27 / -138.2
   * - s4e
     - as s4d, placement density 0.50 in place of 0.40
     - 87,269
     - 30,357
     - -3.43 / -799.9
     - -3.00 / -157.1

The timing figures are with ideal clocks and the parasitics of a congested
global route. They rank the runs and say little of the routed design. On
s4c the trees and repair took core_clk to -0.225 ns with placement
parasitics (``post_cts``), and hold was met in both modes.

Cause
-----

In s4a 14,148 of the 21,278 listed overflows lay in tiles over the macros,
mostly vertical over the north row (6,371) and the south row (3,336). A
count of the nets that cross the middle of the north row within the macro
columns gave 743, with 502 of them driven by unnamed logic. Tracing each
back and forward to named registers showed that the units were split
across the row: the builder (76 nets), the scheduler's engines (more than
100), the writer (48) and the write data of bank 1 (130). Global placement
treats the north band and the read channel as one pool 416 um apart, while
every wire between them has to pass one of three 62 um gaps or a row end.
The 2000 um east keep-out also pushed the builder into the north band.

Fix
---

The read channel is an exclusive region (``odb::dbRegion``) whose group
holds the cells found forward from the SRAM outputs up to the first
registers: the bank multiplexers and the capture registers, 526 cells. No
other unit can straddle the north row there. Scan replacement now keeps a
flop's group. After repair, legalization adds the cells that were left
inside the fence to its group, because the channel opens only through the
gaps and its far ends, and it allows 450 um of vertical movement, so that a
repair buffer over the north row reaches the north band
(``flow/legalize.tcl``). Without these two, ``detailed_placement`` stopped
with DPL-0036 on 145 and then 37 cells.

The east keep-out is lifted. It held the builder within 2.0 mm of the
clock root for the insertion delay, which the trees have missed anyway
(runs/trees-499eb43.rst, 4.58 ns), and it took 0.8 mm2 of the core from
placement.

A denser placement (s4e) packed the north band and overflowed again. The
area script made fewer cells with more overflow and twice the negative
slack, so synthesis keeps the delay script.

What was not checked
--------------------

The overflow counts come from the report stage, without clock trees. On s4c
the global-route stage after the trees and 30 rounds listed 27,137, twice
its ten-round figure, and was stopped. Pictures: runs/placed-n24-fence.png
(s4d placement), runs/placed-n24-fence-congestion.png and
runs/placed-n24-open-congestion.png (s4c).
