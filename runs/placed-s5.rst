Placement with the shorter writer and decoder paths
===================================================

Three changes came together for these placements, each from a run of its
own on the trees of runs/trees-n24.rst:

- The writer reads the next entry's channel state a cycle early and
  registers its fit checks and the release match, so its decision starts
  from registers (occupancy path 25 to 21 cells, write address 28 to 20).
  The decoder forms each lane's abort request a stage earlier (abort path
  24 to 13 cells). Latencies are unchanged. The bench passes with the same
  figures, and the decoder was proved equal to the old one by Yosys
  ``equiv_induct``; the writer's induction did not finish in 55 minutes, and
  only its check over five cycles from reset passed. Logic alone, with
  ideal clocks and no wires, was already under 7 ns on every
  register-to-register path before the change, so its gain shows only with
  wires. Synthesis gives 88,067 cells against 87,269.
- The clock trees cut two levels of groups from the leaves up, each group
  within 600 um, and give every upper group its own ``buf_16`` beside an
  upsized clock mux (``mux2_8``), driving one undivided wire. On the old
  placement this took the latest core_clk register from 4.48 ns to
  3.28 ns at ss with placement parasitics, skew 0.39 ns at ss and 0.20 ns at
  ff. The shift-mode insertion stays far over (7.25 ns), skew in shift
  rose from 0.92 to 1.19 ns, and the tree holds about 80 branch wires
  where the old one had a few trunks.
- The east keep-out, lifted since runs/placed-n24.rst, is removed from the
  scripts with its settings.

Flow-control strip, rejected
----------------------------

The first placement also held the flow-control receiver's 88 registers in
an inclusive region along the east edge, first a 250 um corner, then a
strip 300 um wide. The corner stopped global placement::

    [INFO GPL-0015] Region area:                 62500.000 um^2
    [INFO GPL-0017] Fixed instances area:       185307.725 um^2
    [INFO GPL-0019] Utilization:                    -2.030 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts more fixed area in a region than it holds. With the strip
it ran, but it kept every other cell out of the strip
(runs/placed-s5-strip.png), and the global route of ``make report``, ten
rounds with ideal clocks, overflowed twenty times as much as before:

.. list-table::
   :header-rows: 1

   * - Overflow after ten rounds
     - met1
     - met2
     - met3
     - met4
   * - runs/placed-n24.rst, s4d
     - 416
     - 806
     - 364
     - 99
   * - with the strip
     - 11,243
     - 12,701
     - 6,171
     - 5,169

Its placed timing at ss (ideal clocks, global-route parasitics) was
core_clk -6.96 ns (TNS -676.5 ns, 444 endpoints), spi_rclk -1.84 ns
(-132.6 ns), fc_clk -1.32 ns and tsclk -2.09 ns, against -4.51, -4.27,
-1.46 and +1.78 ns before. The strip was dropped. The new trees bring
``fc_clk`` to about 3.3 ns without it, and that clock has no insertion
target.

Outline at 46% and at 40%
-------------------------

Without the strip, the same netlist was placed twice with ``make report``
at ``NUM_THREADS`` = 5: once on the plan's 46% outline and once with the
utilization setting at 0.40, which grows the die to 5734.82 x 1452.48 um
and gives its whole height gain to the north band (243 um to 344 um). The
global route of the report is the same ten rounds with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - s4d (runs/placed-n24.rst)
     - 46%, this change
     - 40%, this change
   * - overflow met1 / met2 / met3 / met4
     - 416 / 806 / 364 / 99
     - 4,210 / 4,259 / 3,137 / 1,847
     - 47 / 53 / 95 / 3
   * - core_clk WNS, TNS, failing (ns)
     - -4.51, -1,633.5, 1,004
     - -5.22, -452.5, 391
     - -4.31, -255.8, 304
   * - spi_rclk WNS, TNS, failing (ns)
     - -4.27, -138.2, 148
     - -2.65, -38.9, 63
     - -1.77, -165.1, 236
   * - fc_clk, tsclk WNS (ns)
     - -1.46, +1.78
     - -1.03, -2.34
     - -1.41, -0.53
   * - hold at ff, worst (both corners loaded)
     - spi_tsclk -0.37
     - not read
     - spi_tsclk -0.12
   * - utilization at floorplan
     - 45.94%
     - 45.96%
     - 39.96%

The 46% placement of this netlist routes worse than s4d did: the north
band is just as full, and small changes in the netlist move thousands of
overflows. At 40% the band runs cool (runs/placed-s5-u40-congestion.png
against runs/placed-s5-u46-congestion.png) and every clock's failing
total falls except spi_rclk's, whose worst path improves while more
endpoints fail by small amounts. The flow now uses the 40% outline. The
floorplan check holds the utilization setting to at most the plan's 46%
start, and fails on a setting of 0.50 (``FAIL settings utilization:
target 50.0%, at most the plan's 46% start``).

The WNS figures here come with ideal clocks and the report's global-route
estimates. The figures after the trees follow below.

Trees on the 40% outline
------------------------

``make route`` at ``NUM_THREADS`` = 8 built the trees and ran the repairs
on the 40% placement, and ``python3 scripts/targets.py --database
build/flow/post_cts_shift.odb --threads 3`` read them, one corner a
session, with placement parasitics::

    insertion_func_core_clk_max_ss           3.425 ns      3.5  PASS
    skew_func_core_clk_ss                    0.349 ns      0.6  PASS
    skew_func_spi_rclk_ss                    0.365 ns      0.6  PASS
    skew_func_fc_clk_ss                      0.335 ns      0.6  PASS
    skew_func_pclk_ss                        0.209 ns      0.6  PASS
    skew_func_tsclk_ss                       0.036 ns      0.6  PASS
    sram_capture_lead_ss                     0.433 ns      0.0  FAIL  buf_rd_data[29] after u_buffer.u_b0s0.u_macro/clk1
    sram_capture_lead_ff                     0.188 ns      0.0  FAIL
    insertion_shift_core_clk_max_ss          7.266 ns      3.5  FAIL
    skew_shift_scan_clk_ss                   1.172 ns      0.6  FAIL
    skew_shift_scan_clk_ff                   0.400 ns      0.6  PASS
    hold_buffer_share                        0.500 %       8.0  PASS
    utilization                             43.040 %      56.0  PASS

The functional core_clk tree now meets its insertion delay with 0.08 ns to
spare before routing, against 4.48 ns on the old trees. The shift-mode
insertion and skew and the SRAM capture lead (case S3) stay in
signoff/pending; the shift misses come from the scan clock's 3.4 mm run to
the west-edge spi_rclk mux, to which every other branch is matched.

Setup after the trees and repair, ss, placement parasitics, per clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - runs/trees-n24.rst
     - This run
   * - core_clk
     - -0.99 (occupancy)
     - -2.09 (u_buf_write.entry_fit_second), then -0.79 entry_fit_first,
       -0.76 u_sched.applied_size
   * - spi_rclk
     - -1.01 (abort_set)
     - -0.40 (u_spi4_rx.u_queue.stage_first_bytes)
   * - tsclk
     - met
     - -1.22 (u_tx_status.fetch_high[5])
   * - fc_clk, pclk
     - met
     - +0.99, +3.45
   * - TNS, failing endpoints
     - -20.6 ns, 40
     - -6.9 ns, 13

Hold was repaired at ff alone (400 resized, worst +0.053 ns) and in shift
(57 buffers, +0.037 ns); hold buffers are 0.50% of the cell area. The
decoder's abort path is gone from the list and spi_rclk is within 5% of
its period. The writer's new registered fit checks are the worst path: the
head entry register ``fifo_entry`` at the FIFO's read side drives them
through 30 cells and long wires, so the fit checks must take their inputs
a stage later. That and the status generator's ``fetch_high`` path keep
the placed timing outside 5% of the period.
