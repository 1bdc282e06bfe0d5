Clean-checkout CI run, first landing
=====================================

``make ci`` ran on a fresh copy of the tree at commit 11bfc0d's flow files,
with an empty build folder and ``NUM_THREADS=6``, and passed in 81 minutes
52 seconds. Global placement took most of it. The mutants check was run
separately on the same RTL and bench (514 s at ``-j 6``) and passed.

Lines from the run::

  flow: check_setup in func clean
  flow: 9 macros placed legally
  flow: every supply pin is connected
  flow: check_setup in shift clean
  PASS utilization: 45.99% of the core (target 46.0% +/- 2.0)
  PASS outline: 5391.2 x 1365.4 um, aspect 3.95
  PASS macro orientation: bank 0 and tag R0, bank 1 MX
  PASS south channel: 103.1 um
  PASS read channel: 121.7 um
  PASS scan flops: 17020 scan flops, 0 plain flops
  FAIL settings pins south: ports on the south edge: scan_out[*]   (the bad input, expected)
  PASS  constrained  19 of 19 items passed, 170 s                   (early)
  PASS  sdc          26 of 26 items passed, 170 s                   (early)
  PASS  placement    2 of 2 items passed, 383 s                     (early)
  PASS  bench        16 of 16 items passed, 36 s

Size
----

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Without buffers and ties
   * - first synthesis, N_CHAN 32, delay-mapped
     - 105,146
     - 97,288
   * - this run, N_CHAN 32
     - 97,692
     - 91,354
   * - N_CHAN 24, same script
     - 85,502
     - 80,120
   * - N_CHAN 32, ABC's default mapping
     - 71,882
     - 65,844

The planned size is about 37,000 cells. The sink alone is about 18,000,
the writer and scheduler about 10,000 each, and the register file about
7,000, because per-channel state and the 128-bit datapath stages dominate.
N_CHAN stays at 32: at 24 the count is still 85,502, and the bench does not
pass at that size yet (its limits, bursts and apb runs fail there).

What was not checked
--------------------

Placed timing (WNS, TNS, hold) was not reported in this run; the flow's
report stage and the layout pictures have not been run from a clean
checkout. Global-route overflow was not measured here.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Number
     - Draw
     - Change
   * - 3
     - all
     - rtl/brg_drr_sched.sv:224: u_sched.dirty_next[29] stuck at 0 in 'dirty_next[e*GROUP+j] & ~reset_wait_q[e*GROUP+
   * - 5
     - all
     - rtl/brg_cdc_fifo.sv:69: u_cdc_fifo.wr_running stuck at 1 in 'wr_running && !wr_peer_rst', in the logic of u_cd
   * - 23
     - all
     - rtl/spi4_rx_decode.sv:701: 'eops == 2'b00' stuck at 0 in '(eops == 2'b00) && (words != 3'd0)', in the logic of
   * - 26
     - all
     - rtl/spi4_rx_decode.sv:482: the value after 'if (same_port[i][j]) begin' inverted in 'if (same_port[i][j]) begi
   * - 90
     - control
     - rtl/spi4_rx_align.sv:315: u_spi4_rx.u_align.slot_is_abort[15] stuck at 0 as the condition of 'if (slot_is_abor
   * - 94
     - control
     - rtl/ilk_tx_burst.sv:633: 'pop && head_chan == CH_W'(c)' stuck at 1 as the condition of 'if (head_end) begin', 
   * - 96
     - control
     - rtl/ilk_tx_burst.sv:554: u_tx_burst.hold_off stuck at 0 as the condition of 'end else if (hold_off) begin', in
   * - 100
     - control
     - rtl/ilk_tx_burst.sv:503: '~head.last' stuck at 0, in the logic of u_tx_burst.out_bcw_rest
   * - 103
     - control
     - rtl/brg_cdc_fifo.sv:69: u_cdc_fifo.wr_peer_rst stuck at 0 in '!wr_peer_rst', in the logic of u_cdc_fifo.wr_rea
   * - 108
     - control
     - rtl/brg_regs.sv:405: u_regs.apply stuck at 1 in 'apply && apply_chan[c]', in the logic of u_regs.cfg_base
