Trees and repair at 24 channels
===============================

Commit 375f65c (placement of commit 5d7412c, runs/placed-n24.rst) went
through ``make route`` at ``NUM_THREADS`` = 12: the own clock trees, setup
repair in func with both corners, functional hold repair at ff alone, and
repair in shift. ``python3 scripts/targets.py --database
build/flow/post_cts_shift.odb --threads 3`` then read the trees, one corner
per session, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/trees-499eb43.rst (32 channels)
     - This run (24 channels)
   * - WNS after setup repair, ss
     - -1.04 ns, u_sched.applied_bytes[8]
     - -1.01 ns, u_spi4_rx.abort_set[15] (spi_rclk)
   * - failing endpoints left, TNS
     - 29
     - 40, -20.6 ns
   * - functional hold buffers, worst hold left
     - 362, +0.051 ns (ff alone)
     - 396, +0.053 ns (ff alone)
   * - shift hold buffers, worst hold left
     - 240, +0.036 ns
     - 138, +0.040 ns
   * - hold buffers as a share of cell area
     - 0.59%
     - 0.58% (534 buffers, 5,345 um2 of 944,513 um2)
   * - utilization after repair
     - 49.4%
     - 49.6%

Targets from scripts/targets.py::

    insertion_func_core_clk_max_ss           4.482 ns      3.5  FAIL
    skew_func_core_clk_ss                    0.237 ns      0.6  PASS
    skew_func_spi_rclk_ss                    0.287 ns      0.6  PASS
    skew_func_fc_clk_ss                      0.108 ns      0.6  PASS
    skew_func_pclk_ss                        0.137 ns      0.6  PASS
    skew_func_tsclk_ss                       0.068 ns      0.6  PASS
    skew_func_spi_rclk_ff                    0.132 ns      0.6  PASS
    insertion_shift_core_clk_max_ss          7.766 ns      3.5  FAIL
    skew_shift_scan_clk_ss                   0.916 ns      0.6  FAIL
    skew_shift_scan_clk_ff                   0.532 ns      0.6  PASS
    hold_buffer_share                        0.580 %       8.0  PASS

The core_clk tree's leaves arrive 4.25 to 4.48 ns after the port, slightly
earlier than at 32 channels (4.58 ns) although the east keep-out is gone.
The spi_rclk skew now passes (0.29 ns against 0.77 ns). Insertion delay in
both modes and the shift skew across the five domains remain misses, listed
in signoff/pending. No scheduled offset was applied. Clock slew was not
measured here, because the constraints set no slew limit on clock paths.
