Placement with the last long paths taken out of the RTL
=======================================================

Four changes to the RTL came together for this placement, each aimed at a
path of runs/placed-s5.rst after the trees and repair:

- The writer no longer registers its fit checks. The decision compares the
  registered occupancy with the registered region size of the entry, and
  the last address of the region is summed beside the pointer bypass from
  registers (``u_buf_write.entry_fit_second``, -2.09 ns, and
  ``entry_fit_first``, -0.79 ns).
- The scheduler keeps its own copy of the region sizes a cycle behind the
  register file, beside the pick multiplexer (``u_sched.applied_size``,
  -0.76 ns). A size may change only while its channel is disabled
  (doc/interface.rst, Registers), and a channel is not eligible in the
  cycle after its enable rises, so the copy is exact for every legal
  sequence.
- The sink queue registers the slot after its head, and reads the flags of
  both slots before the pair bit chooses one (spi_rclk, -0.40 ns).
- The status generator selects the fetched port by a one-hot ring beside
  the slot counter, and gathers the settings in groups of four ports
  (``u_tx_status.fetch_high``, tsclk -1.22 ns).

Synthesis gives 87,624 cells (81,881 without buffers and ties) against
88,067. The bench passes with the same figures (ingress 15.79, egress
15.52 B/cycle, XOFF 6 cycles), coverage passes, and ``signoff run --only
mutants`` caught 27 of 30 and 16 of 20 (runs/mutants.rst). Each changed
module was put in a miter with its old version, from reset, under SBY with
abc pdr. The sink queue and the status generator were proved equal, and
their miters with a fault put into the new copy failed. The writer's and the scheduler's
proofs (the scheduler's with sizes held while a pick is in flight) had not
finished after seven minutes and were stopped, so those two modules rest
on the bench alone. The run is
work tree pass10, the content of main with this change, through ``make cts
report`` at ``NUM_THREADS=4``.

Timing after the trees and repair
---------------------------------

At ss with placement parasitics, propagated clocks, 5% derates and the
setup uncertainty, one corner loaded (``report_checks -group_path_count
1`` on ``post_cts.odb``)::

    u_buf_write.chan_ptr_stored[6]/D (sky130_fd_sc_hd__sdfrtp_1)   15.19   15.54   -0.35 (VIOLATED)
    u_spi4_rx.u_queue.g_slot[0].g_lane[6].u_gate.u_gate/GATE (sky130_fd_sc_hd__sdlclkp_1)   13.56   13.68   -0.12 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Clock (period)
     - runs/placed-s5.rst
     - This run
     - 5% of the period
   * - core_clk (13.33 ns)
     - -2.09 (``entry_fit_second``)
     - -0.35 (``chan_ptr_stored[6]`` from ``spi_rst_seen_core``)
     - -0.67
   * - spi_rclk (12.86 ns)
     - -0.40
     - -0.12 (a sink queue clock gate's enable)
     - -0.64
   * - tsclk (26.67 ns)
     - -1.22 (``fetch_high[5]``)
     - +10.45
     - -1.33
   * - fc_clk (20 ns)
     - +0.99
     - +1.05
     - -1.00
   * - pclk (20 ns)
     - +3.45
     - +4.57
     - -1.00
   * - TNS
     - -6.9 over 13 endpoints
     - -2.09
     -

Every clock is within 5% of its period. The worst core_clk path now starts
at the sink reset's crossing flop and runs through 24 cells, nine of them
buffers from placement, to the write pointer's restore; its buffers drive
0.16 to 0.25 pF each. Hold at ff after the hold stage is +0.054 ns, and
shift mode has no setup or hold violation after its repair (+0.019 ns hold).
Before the trees, with ideal clocks, ``make report`` gives core_clk -2.94,
spi_rclk -2.47 and fc_clk -1.43 ns at ss, since repair runs only after the
trees. Utilization after repair is 43%.

Not done in this run: global and detailed routing, and the targets script
on the new trees.
