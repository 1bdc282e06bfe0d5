First placed run
================

The run was made from the work tree on commit 11bfc0d with flow changes that
are not committed yet: macros stand half a 6.9 um routing tile past the tile
grid (gaps of 62.1 um), global placement builds buffer trees by location on
wide non-clock nets between a wire-length pass and a timing pass, and the
report stage limits global routing to ten rip-up rounds. Those scripts land
only after a clean-checkout CI run, so ``make`` on the committed files does
not yet reproduce the figures below. The pictures are runs/placed.png and
runs/placed-congestion.png.

The complete RTL (``N_CHAN`` = 32) was taken from synthesis to a detailed
placement and a global route with ``make report``, at ``NUM_THREADS`` = 8.
Tools: Yosys 0.69 with read_slang, OpenROAD 26Q2, KLayout 0.30.8, the sky130A
PDK. Clocks are ideal at this stage, and the SRAMs are timed from their
typical-only Liberty, so every slack on an SRAM path is an estimate.

Synthesis
---------

Synthesis used the delay-mapping ABC script with ``-noabc``. The other
script was not tried, so the choice is not yet backed by a placed
comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 97,692
   * - cells without buffers and ties
     - 91,354
   * - flops
     - 17,020
   * - standard-cell area
     - 759,906 um2
   * - macro area (nine SRAMs)
     - 2,479,581 um2

The netlist holds 2.6 times the planned 37,000 cells. The logic count stays
under the sign-off ceiling (1.5 times the setting of 74,000), but the
floorplan and the congestion below follow from it. Most flops sit in the
SPI-4.2 sink (3,968), the crossing FIFO (2,195, its eight entries of two
units), the builder (2,037) and the scheduler (1,676), with 5,317 more
that carry the ports between units.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 5391.20 x 1365.44 um (3.95:1)
   * - core
     - 5370.96 x 1343.68 um
   * - utilization at floorplan (cells, taps, macros)
     - 45.99%
   * - taps
     - 63,503
   * - south channel, read channel, north band
     - 103.1 um, 121.7 um, 256.0 um
   * - macro gaps
     - 62.1 um
   * - slice columns from the middle of the north edge
     - +2.3 um
   * - utilization after scan replacement, after placement
     - 48%, 49%

Scan replacement swapped all 17,020 flops (10,703 sdfxtp, 6,122 sdfrtp,
193 sdfstp, 2 sdfrtn). The CI gate passed on the global placement:
``check_setup`` clean in both modes, every constraint matched, macros legal,
every supply pin connected, and the floorplan check passed. The early
sign-off run on the placed database gave SIGNOFF PARTIAL with lock,
constrained, exceptions, sdc and placement (taps) passing. Each gate of
the flow was also seen to fail once on a bad input: an SDC naming
``core_clock`` stopped with STA-0366, an SRAM moved onto its neighbour
stopped ``check_macros``, and a disconnected ``vccd1`` stopped
``check_supplies``. The floorplan check fails on
``tests/cases/south_pin_settings.tcl`` as intended.

Placement stall on wide nets
----------------------------

On an earlier netlist, timing-driven global placement did not finish. The
resizer was still in its first repair round after 20 minutes, rebuilding
the Steiner tree of the scan enable net (16,552 SCE pins) after every
buffer that it inserted::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    106233

The global placement stage now places once for wire length, gives every
non-clock net of more than 100 loads a tree of buffers at the centres of
its loads, and then places again for timing. In this run that built trees
on ``scan_en`` (1,024 and 32 buffers), ``rst_core_n`` (256 and 8),
``rst_spi_n`` (32) and ``rst_fc_n`` (4). Nets are weighed by timing once,
at an overflow of 0.20. That round repaired 5,279 slew and 920 capacitance
violations with 4,171 buffers. The stage took 69 minutes, most of it in
the resizer's rebuffering pass during that round (92,080 drivers). The
port buffers were ``sky130_fd_sc_hd__clkdlybuf4s15_1``, the resizer's own
choice. The stage now names ``sky130_fd_sc_hd__buf_4``, which has not been
run yet.

Global route stop at an SRAM edge
---------------------------------

The first run of the real netlist placed the macros on the site grid with
60 um gaps. Its global route stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (250, 26) usage=65535 limit=3000

Routing tiles are 6.9 um square. Tile 250 starts at 1725.00 um and
``u_b0s1`` at 1724.74 um, so the west-edge write pins (0.5 um inside the
macro) fell in a tile that the macro covers completely. The floorplan now
stands every macro's west edge half a tile (3.45 um) past the tile grid and
steps the macros by a whole number of tiles (745.2 um, a 62.1 um gap). A
slice is exactly 99 tiles wide, so its east-edge read pins also fall in a
tile that reaches outside the macro. The row tops stay 1.5 um above the
tile grid. The global route then completed.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro x positions
     - Global route
   * - first
     - site grid, 60 um gaps
     - stopped, GRT-0228
   * - second
     - half a tile past the grid, 62.1 um gaps
     - completed with overflow

Timing and congestion
---------------------

Timing uses global-route parasitics, the slow corner for setup and both
corners for hold, with the 5% derates, 10% on the SRAMs and the setup
uncertainty of 3% of each period.

.. list-table:: Placed timing, ideal clocks
   :header-rows: 1

   * - Group
     - Setup WNS at ss (ns)
     - Setup TNS at ss (ns)
     - Failing endpoints
     - Hold WNS at ff (ns)
   * - core_clk
     - -6.590
     - -3371.79
     - 2216
     - 0.180
   * - spi_rclk
     - -4.700
     - -3327.93
     - 2305
     - 0.170
   * - tsclk
     - 1.180
     - 0
     - 0
     - 0.200
   * - spi_tsclk
     - 7.150
     - 0
     - 0
     - 0.050
   * - fc_clk
     - -1.970
     - -7.66
     - 4
     - 0.190
   * - pclk
     - 4.860
     - 0
     - 0
     - 0.180
   * - crossings (set_max_delay)
     - -2.510
     - -51.84
     - 31
     - not timed
   * - reset recovery and removal
     - 4.400
     - 0
     - 0
     - 0.170

The worst paths are logic depth rather than distance:

* core_clk: ``u_sched.applied_pick_hot[23]`` to
  ``u_sched.g_engine[5].member_sched[27]``, 26 cells, arriving at 19.08 ns.
  This is the deficit round robin's one-cycle loop.
* spi_rclk: ``u_spi4_rx.u_queue.first_slot[0]`` to
  ``u_cdc_fifo.g_entry[4].held[69]``, 22 cells, arriving at 16.89 ns.
* crossings: ``u_cdc_fifo.g_entry[4].held[266]`` to
  ``u_buf_write.entry_size_less[9]``, 29 cells. The FIFO word runs through
  the writer's logic before its first core_clk register, so the 12.86 ns
  bound covers that logic too.
* fc_clk: ``fc_sync`` launched on the falling edge (9.0 ns input delay) to
  ``u_fc_rx.rise_sync``. With ideal clocks only 1 ns of the half period is
  left for the port buffers. The capture clock's insertion delay adds to it
  once the tree is built.

The global route used met1 to met4 with adjustments of 0.45, 0.35, 0.15
and 0.15, and stopped after ten rounds of rip-up and reroute::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            746794        361030           48.34%             8 /  1 / 61870
    met2            841800        355275           42.20%             2 /  7 / 38919
    met3            795438        338873           42.60%             8 /  1 / 28946
    met4            518855        127674           24.61%             1 /  5 / 11545
    Total          2902887       1182852           40.75%            19 / 14 / 141280

A placement for wire length alone, from the same floorplan, left 236,239
of overflow after the same ten rounds. The congestion map
(``build/flow/reports/congestion.png``) shades each routing tile by its use
of met1 to met4 together, green for empty to red for full. Tiles over the
macros read as full, since the macros block those layers. The north band
over the macro rows, the read channel and both edge clusters are red, and
the south channel and the ends of the north band are green.

The layout picture (``build/flow/reports/layout.png``) shows the cause. At a target density of 0.62 the placer
packs the cells into the north band over the macro rows, the read channel
and two clusters at the west and east edges, and leaves the south channel
and the ends of the north band almost empty. Standard cells fill only 22%
of the free area, so a target near 0.35 would spread them over the whole
core. That run has not been made.

What failed or went unchecked
-----------------------------

* Setup fails in core_clk, spi_rclk, fc_clk and the crossing bounds. The
  core_clk and spi_rclk misses need shallower logic in the scheduler and
  the SPI-4.2 queue, and the crossing miss needs a register on the FIFO's
  read side ahead of the writer's logic.
* The global route overflows by 141,280 over all four layers. No lower
  density, routability-driven placement or other layer adjustment was
  tried.
* The other ABC script was not run, so the synthesis choice is open.
* Clocks are ideal. No clock tree, hold repair, scan stitching or detailed
  route was run, and the shift mode was checked for constraints only, not
  timed.
