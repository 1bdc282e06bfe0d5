First route to the end
======================

``make route`` at ``NUM_THREADS`` = 8 continued from the trees of
runs/trees-n24.rst (same placement, commit 375f65c's checkpoints up to
``post_cts_shift``, whose inputs are unchanged). The global-route stage now
repairs on the global-route parasitics and then routes every net again from
the start, in place of the incremental route that ran for over an hour in
runs/route-n24.rst.

Global route
------------

The router's own lines, first pass and after the repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1097152        537361           48.98%             2 /  1 / 673
    met2           1050894        402307           38.28%             1 /  2 / 2521
    met3            758452        261661           34.50%             2 /  1 / 475
    met4            486786         57683           11.85%             1 /  2 / 420
    Total          3393284       1259012           37.10%             6 /  6 / 4089
    [INFO GRT-0303] Global routing runtime = 00:29:58
    ...
    met1           1097142        528624           48.18%             4 /  1 / 597
    met2           1050894        389851           37.10%             1 /  2 / 2461
    met3            758452        269496           35.53%             2 /  1 / 467
    met4            486786         61270           12.59%             1 /  1 / 336
    Total          3393274       1249241           36.82%             8 /  5 / 3861
    [INFO GRT-0303] Global routing runtime = 00:21:53

The second route took 22 minutes, so the stage (two routes and the repair
between them) finished in 1 h 45 min. The repair itself is unchanged from
runs/route-n24.rst: 529 buffers for slew and capacitance, then setup from
-4.02 ns to -1.81 ns as estimated before the second route.

Timing on the second route's wires, ss alone::

    wns max -3.299
    u_regs.sel_quantum[5]/D (sky130_fd_sc_hd__sdfxtp_1)   15.75   19.04   -3.30 (VIOLATED)
    u_spi4_rx.abort_set[8]/D (sky130_fd_sc_hd__sdfrtp_1)   14.65   15.37   -0.72 (VIOLATED)
         5    0.218    0.407    2.785   11.012 ^ place14796/X (sky130_fd_sc_hd__buf_12)
         1    1.053    0.221    0.900   16.587 v place12214/X (sky130_fd_sc_hd__buf_16)
                       4.648    2.457   19.045 v u_regs.sel_quantum[5]/D (sky130_fd_sc_hd__sdfxtp_1)

The repair's estimate held no routes for the nets that it had changed
(EST-0026), and the second route detoured some of them round the congested
north band: the last net of the worst path carries 1.05 pF and reaches the
register with a 4.6 ns slew. The other clocks meet setup (fc_clk +2.57,
pclk +4.72, tsclk +2.47 ns). TNS is -277 ns at ss. The hold figure that the
stage prints (-5.55 ns) comes from a session with both corners loaded, in
which the divided clock's latency mixes them, and is not a result.

Overflow is still 3,861, most of it over the north macro row as in
runs/route-n24.rst. The router was started anyway, because this pass is
meant to reach the end and show every class of violation.

SRAM clock against its capture registers
----------------------------------------

``python3 scripts/targets.py`` with the new check (design review, case S3)
on a copy of ``post_cts_shift``, placement parasitics::

    sram_capture_lead_ss    0.318 ns   0.0  FAIL  buf_rd_tag[7] after u_buffer.u_tag.u_macro/clk1, 0.132 ns credited to core_clk_clk_l3_0/X
    sram_capture_lead_ff    0.114 ns   0.0  FAIL  buf_rd_tag[7] after u_buffer.u_tag.u_macro/clk1

Every macro fails at ss (0.05 to 0.20 ns for the data SRAMs). The tree is
balanced, but the clock paths of most pairs part at a branch buffer or
higher, and the derates on the parts they do not share put the register's
edge after the SRAM's. A scratch copy with one delay cell before every
``clk1`` gave -1.02 ns at ss and -0.43 ns at ff, so the check can pass once
the read groups are built. The failing case (``make test-targets-sram``, an
SRAM clock moved above its leaf) fails with 1.147 ns at ss and names the
macro.

Detailed route, stopped
-----------------------

The detailed router started from that global route with fillers and decaps
placed. Its first pass ended with 155,169 violations, six in ten of them
met1 shorts::

    [INFO DRT-0199]   Number of violations = 155169.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    201      0      4      0      7      0      5      0
    Metal Spacing        0      0  18205      0   4581      0   1987      0    285
    Recheck             94      0   7620      0   4264      0   1906      0    466
    Short                2     16  94331    102  13598     65   6925     39    424
    [INFO DRT-0267] cpu time = 05:17:07, elapsed time = 00:41:49, memory = 7740.76 (MB)

The second pass had reached 135,875 after 32 minutes. At that rate the run
would not end within a working day, so it was stopped after 1 h 14 min, and
the post-route repair, the final database, the GDS and ``make signoff`` did
not run. No DRC report was written, because the router writes it only at
the end.

The congestion map of the global route (runs/route-s5-congestion.png,
usage of met1 to met4 per tile from green to red, read from the routing
grid stored in the checkpoint) shows where the wires are. Per region:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean use of the tiles
     - Overflow met1 / met2 / met3 / met4
   * - north band
     - 80.4%
     - 115 / 54 / 288 / 12
   * - over the north row
     - 98.0% (little capacity over a macro)
     - 438 / 2,360 / 79 / 305
   * - read channel
     - 58.7%
     - 0 / 39 / 0 / 6
   * - south channel
     - 46.8%
     - 0
   * - west of the rows
     - 54.3%
     - 0 / 0 / 11 / 1
   * - east of the rows
     - 57.8%
     - 43 / 8 / 85 / 7

The north band is full along its whole length: 6,531 of its 15,228 tiles run
above 85%, and the nets that find no room there cross the north row on
met1 and met2, where the macros leave no tracks. With the band's tiles at
80% on average the router's first passes could not clear the shorts. The
band must carry less or be larger. The next trial keeps the arrangement but
gives the band more height with a larger outline (utilization 0.40 in place
of 0.46), and its first global route is compared with this one at
placement.
