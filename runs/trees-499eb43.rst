Trees and repair at commit 499eb43
==================================

This run took commit 499eb43 (RTL 0a62b91, 100,215 cells, N_CHAN = 32)
through ``make cts`` at ``NUM_THREADS`` = 8: the floorplan with 62 um gaps
and the east keep-out, global placement at density 0.40, stitching,
repair, detailed placement (HPWL 7.78 m), the own clock trees, setup repair
in func with both corners, functional hold repair with the fast corner
alone, and repair in shift. ``python3 scripts/targets.py`` then read
post_cts_shift.odb, one corner per session, with placement parasitics. No
global route was run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/placed-040.rst (RTL 31440d0)
     - This run (RTL 0a62b91)
   * - core_clk WNS after setup repair, ss
     - -2.23 ns, u_regs.sel_quantum[8]
     - -1.04 ns, u_sched.applied_bytes[8]
   * - failing core_clk endpoints left
     - 45
     - 29
   * - functional hold buffers, worst hold left
     - 2,692, -4.79 ns (both corners loaded)
     - 362, +0.051 ns (ff alone)
   * - shift hold buffers, worst hold left
     - 229, met
     - 240, +0.036 ns

The register-file select is gone from the worst paths; the scheduler's
deficit update leads now.

Targets from scripts/targets.py::

    insertion_func_core_clk_max_ss           4.582 ns      3.5  FAIL
    skew_func_core_clk_ss                    0.233 ns      0.6  PASS
    skew_func_spi_rclk_ss                    0.767 ns      0.6  FAIL
    skew_func_fc_clk_ss                      0.173 ns      0.6  PASS
    skew_func_pclk_ss                        0.104 ns      0.6  PASS
    skew_func_tsclk_ss                       0.016 ns      0.6  PASS
    skew_func_spi_rclk_ff                    0.329 ns      0.6  PASS
    insertion_shift_core_clk_max_ss          7.941 ns      3.5  FAIL
    skew_shift_scan_clk_ss                   1.169 ns      0.6  FAIL
    skew_shift_scan_clk_ff                   0.406 ns      0.6  PASS
    hold_buffer_share                        0.590 %       8.0  PASS
    utilization                             49.380 %      56.0  PASS

The core_clk leaves spread from 3.50 to 4.55 ns before balancing, against
3.18 to 4.25 ns on the compact placement: the spread cells lengthen the
tree's branches. spi_rclk misses skew at ss by 0.17 ns, behind its clock
gates. In shift the five muxes took scan_clk at 4.54 (pclk) to 7.88 ns
(spi_rclk) before matching, and the matched tree spreads 1.17 ns at ss.
signoff/pending holds the four misses.
