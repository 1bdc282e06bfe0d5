Clock branch wires and the routed pass
======================================

pass17 (runs/route-s9.rst) missed the ``core_clk`` insertion target by
0.245 ns before routing, with its latest leaf at the east end of the
strip. The runs below were made in work trees on commit 0ff5d44 from
pass17's detailed placement, with the stage scripts run one by one in the
Makefile's order at 4 threads.

Where the latest leaf lay
-------------------------

The clock arrival at each level-1 buffer of ``core_clk`` was read from
pass17's database at ss with placement parasitics. The latest branch was
the only one that the 4 mm limit had divided::

   branch  63  dist 3990 um  l1 5579,108   arrival at l1 2.717 ns  (one repeater)
   branch  64  dist 3850 um  l1 5553,244   arrival at l1 2.343 ns
   branch   2  dist 3619 um  l1   17,671   arrival at l1 2.326 ns
   branch  67  dist 3642 um  l1 5549,424   arrival at l1 2.296 ns

The flow measures a branch from the multiplexer's centre, before the
branch buffer is legalized, and that put branch 63 just over the 4000 um
limit. Between the placed buffers it is 3990 um. The repeater cost that branch
0.37 ns against a longer undivided one, and every other leaf was delayed
to match it.

Fix
---

A branch wire from the root is never divided (``clock_top_wire_max`` 5000
um, longer than any wire from the north edge's middle). cts10 is pass17's
detailed placement with this setting:

.. list-table::
   :header-rows: 1

   * - Figure, after the trees and repair, placement parasitics
     - pass17
     - cts10
   * - ``core_clk`` insertion, func, ss, latest / mean (limit 3.5 ns)
     - 3.745 / 3.504 ns
     - 3.561 / 3.338 ns
   * - insertion from ``scan_clk``, shift, ss
     - 5.983 ns
     - 5.915 ns
   * - skew, ``core_clk``, func, ss
     - 0.370 ns
     - 0.367 ns
   * - skew across the five domains, shift, ss / ff (limit 0.6 ns)
     - 0.787 / 0.327 ns
     - 0.787 / 0.339 ns
   * - SRAM capture lead, ss / ff
     - -0.242 / -0.076 ns
     - -0.242 / -0.076 ns
   * - setup WNS / TNS after repair, func, ss
     - -0.442 / -2.48 ns
     - -0.332 / -1.85 ns
   * - hold buffers
     - 1,031 (0.97%)
     - 1,051 (0.99%)

The latest leaf is now below the undivided 3990 um branch (3.559 ns at
its level-0 buffer), followed by the 3851 um branch (3.525 ns) and the
3642 um one (3.475 ns). The insertion target is still missed by 0.061 ns
before routing.

A rejected variant
------------------

cts10b gave the sixteen longest branches fan-out buffers of four loads
and the others buffers of up to twelve. The far branches came 0.07 ns
earlier, but the multiplexer drove ten fan-out buffers instead of seven
(0.691 ns against 0.612 ns to its output) and the near fan-out buffers
each drove more, so the near branches came 0.12 ns later. Leaves below
clock gates hang on those branches, and one of them became the latest:
3.694 ns before balancing and 3.675 ns after, against 3.561 ns for cts10.
The change was not kept.

Shift skew
----------

The shift skew (0.787 ns at ss in cts10) ran from
``u_fc_rx.fall_sync/CLK_N`` at 5.207 ns to ``prdata[30]_reg/CLK`` at
5.994 ns, both in small domains. The shift clock reaches the ``fc_clk``
multiplexer through three delay cells, whose falling edge is faster than
their rising one (0.698 against 0.879 ns for one ``clkdlybuf4s50_1``), so
``fc_clk``'s falling-edge registers see the shift clock about 0.45 ns
before its rising-edge ones. The matching stage timed each domain at the
mean rising arrival of its clock pins, which takes no account of that.

Three variants of the matching in shift were run on cts10's checkpoint
after hold repair, each measured with the targets script at ss:

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew, shift, ss
     - Earliest / latest register
   * - cts10: mean rising arrival, the kit's delay cells
     - 0.787 ns
     - ``u_fc_rx.fall_sync`` 5.207 / ``prdata[30]_reg`` 5.994 ns
   * - mid-range on active edges, chains of ``clkbuf_1`` (0.20 ns a step)
     - 0.918 ns
     - ``u_cdc_fifo`` 5.450 / ``prdata[30]_reg`` 6.368 ns
   * - the same at 0.15 ns a step
     - 1.459 ns
     - ``u_cdc_fifo`` 5.450 / ``prdata[30]_reg`` 6.909 ns
   * - mid-range on active edges, the kit's delay cells, legalized
       before the second pass
     - 0.753 ns
     - ``u_fc_rx.fall_sync`` 5.207 / ``u_cdc_fifo`` 5.960 ns

The ``clkbuf_1`` chains are symmetric, but the stage times them before
legalization, with every cell of a chain on one spot. Legalization spread
the 20 cells of the ``pclk`` chain, and each took 0.14 to 0.27 ns instead
of the 0.15 planned, so ``pclk`` came 1.2 ns late. The last variant is kept
(e9067a8). The falling-edge ``fc_clk`` registers still set the earliest
arrival, and ``fc_clk``'s own range in shift sets the floor of the skew,
so the target stays missed.

The routed pass
---------------

pass17 (the padded placement with the old tree) was routed again with
this session's detailed-route stage: the antenna repairs may move clock
nets onto met1 to met4 (31c2e91) and the router runs twenty iterations
(94a070c). The run was made in pass17's work tree at 7 threads, beside
rel10 and the runs above, so its times are long.

Before the route, antenna repair on the global routes found 2,589
violations, inserted 2,072 jumpers on 1,580 nets and 4,510 diodes, then 84
more, and ended with none. It also passed in runs/route-s9.rst with
the old clock layers on this placement, so this run does not show that
the change is needed here. The router's violations after each
iteration::

   iteration  0 166,817    7 756     14 217
              1 118,270    8 642     15 217
              2 108,726    9 626     16 217
              3  17,555   10 484     17 726
              4   3,266   11 336     18 307
              5   1,458   12 218     19 166
              6     918   13 217     20 125

It took 3 h 9 min (pass17 in runs/route-s9.rst: 689 after iteration 8 in
1 h 39 min at 8 threads on an idle machine). The count stalled at 217 for
four iterations, rose when the router's schedule raised its costs at the
seventeenth, and fell to 125 by the twentieth, so more iterations would
still help. The antenna check on the routed wires then found 597 nets
(770 pins) over the ratio. The antenna round rerouted those nets and
inserted 1,081 diodes, moving 125 cells, and its second route started
from 51,109 violations. It went the same way as the first::

   iteration  0 51,109    7 833     14 271
              1 21,238    8 684     15 270
              2 19,336    9 653     16 270
              3  5,291   10 458     17 577
              4  1,923   11 438     18 258
              5    999   12 271     19 215
              6    873   13 271     20 208

and took 1 h 16 min. The stage ended with 208 violations and 99 nets (134
pins) over the antenna ratio:

.. code-block:: text

   Viol/Layer        met1   met2   met3   met4
   Metal Spacing       19     39      4      2
   Short               73     62      7      2

The antenna round rips up every net that it repairs, so its route costs
nearly as much as the first, and it still leaves 99 nets. A wider margin
on the repair before routing, where diodes cost no reroute, was not tried.

Sign-off on the routed pass17
-----------------------------

pass17's routed checkpoint, before any post-route repair, was copied to a
scratch tree as its final database and given to ``signoff run --only
lock,routing,antenna,parasitics,slack,clocks,electrical`` (``-j 8``), to
the targets script with an extracted SPEF, and to the GDS stage for the
picture. The routing check had not reported at this landing and was
stopped. The sign-off lines:

.. code-block:: text

   OPEN  antenna      99 nets break an antenna rule: net19866 on met2 at _070787_/B2 (ratio 2615.85, at most 400.00), ...
   FAIL  parasitics   3 of 4 items passed; nothing fails under the pending row elaeagnus_brg:parasitics: remove the row
   OPEN  electrical   slew/func/ss: 2993 pins over; worst fc_clk_clk_l1_0/A 4.032 ns (at most 1.5)
                      capacitance/func/ss: 221 pins over; worst _133592_/Y 408.5 fF (at most 227.1)
   OPEN  slack        setup/func/ss: -2.1722 ns, u_buf_write.walk_active/Q to u_buf_write.chan_ptr_stored[9]/D; 514 of 32979 endpoints miss, by 299.3 ns in all
                      hold/func/ss: -0.14185 ns, u_xon_sync.stage1[19]/Q to u_regs.xon[19]/D; 1 endpoint
                      hold/func/ff: -0.1189 ns, the same path; 1 endpoint
                      hold/shift/ss: -0.35702 ns, u_fc_rx.xon[20]/Q to u_xon_sync.stage1[20]/D; 13 endpoints
                      hold/shift/ff: -0.15558 ns, the same path; 61 endpoints
   OPEN  clocks       port_skew/func/ss/core_clk: 0.52028 ns (at most 0.5), u_tx_burst.head[91]/CLK at 4.075, mean 3.555; 6 of 628 port registers over
                      port_skew/func/ss/fc_clk: 0.65964 ns (at most 0.6), u_fc_rx.fall_sync/CLK_N at 3.821, mean 4.48; 2 of 4 port registers over
                      slew/func/tt: 421.57 ps (at most 150), buf_rd_data[31]/CLK; 135 of 16205 pins over

The first routed pass (pass10, runs/signoff-s7.rst) had -19.31 ns of
setup and -1.28 ns of hold at ss. The port nets now carry parasitics.

The targets script on the same database with extracted wires:

.. code-block:: text

   insertion_func_core_clk_max_ss    4.220 ns   3.5  FAIL
   skew_func_core_clk_ss             1.004 ns   0.6  FAIL
   skew_func_fc_clk_ss               1.723 ns   0.6  FAIL
   skew_func_core_clk_ff             0.569 ns   0.6  PASS
   skew_func_fc_clk_ff               0.940 ns   0.6  FAIL
   sram_capture_lead_ss             -0.230 ns   0.0  PASS
   sram_capture_lead_ff              0.009 ns   0.0  FAIL
   insertion_shift_core_clk_max_ss   6.515 ns   3.5  FAIL
   skew_shift_scan_clk_ss            1.792 ns   0.6  FAIL
   hold_buffer_share                 0.950 %    8.0  PASS

The worst slew is at the level-1 buffer of an ``fc_clk`` branch. Its
input net, ``fc_clk_clk_branch_0_net``, runs 1,506 um on met1 and 137 um
on met2 beside 1,916 um on met3 and met4, although the global route keeps
clock nets on met3 and met4. The detailed-route stage lets its antenna
repairs reroute clocks on met1 to met4 (31c2e91), and this net is not
among the 597 that the repair after routing fixed, so it was taken down
to met1 by the repair before routing, which inserted 2,072 jumpers on
1,580 nets. The clock figures above rest on such wires and are not a
measure of the tree. The stage now holds clocks to met3 and met4 in both
repairs again (the GRT-0183 stop of pass16a may come back with it); it
was not run before this landing.

Setup repair after routing
--------------------------

The eco stage's setup step (f3a530d's eco.tcl) then ran on pass17's
routed checkpoint with its own extraction, at nice 10 beside the runs
above. On the extracted wires at ss the flow's timer gave WNS -1.536 ns
and TNS -144.5 ns; design repair resized 183 cells and added 112 buffers,
and setup repair resized 213 more and cloned 5, to WNS -0.529 ns
(``u_sched.g_engine[1].step_diff[10]``). 475 cells were added, resized or
moved and 1,262 nets stripped for the incremental route. The router then
stopped on a pin without access point::

   flow: route stopped at u_cdc_fifo.u_rd_ptr_sync.stage1\[2\] without access point, 6 of its nets stripped, attempt 1

and the stage's retry stripped that cell's nets and routed again, the
first time the retry has run. That route had not ended at this landing,
and the hold steps and the final stage have not run on any database of
this flow.

The release run
---------------

rel10 is ``make signoff`` at 8 threads in a clean clone of main, started
on 0ff5d44 and brought to e9067a8 while its resize stage ran, before any
stage that e9067a8 changes had started. Its checkpoints from synthesis to
the trees repeat pass17's placement and cts10's figures exactly: setup
WNS -0.332 ns and TNS -1.845 ns after the trees, hold 0.060 ns at ss and
0.053 ns at ff. The targets script on its shift checkpoint gives:

.. code-block:: text

   insertion_func_core_clk_max_ss    3.561 ns   3.5  FAIL
   skew_func_core_clk_ss             0.367 ns   0.6  PASS
   skew_func_spi_rclk_ss             0.510 ns   0.6  PASS
   skew_func_fc_clk_ss               0.557 ns   0.6  PASS
   sram_capture_lead_ss             -0.242 ns   0.0  PASS
   sram_capture_lead_ff             -0.076 ns   0.0  PASS
   insertion_shift_core_clk_max_ss   5.915 ns   3.5  FAIL
   skew_shift_scan_clk_ss            0.753 ns   0.6  FAIL
   skew_shift_scan_clk_ff            0.339 ns   0.6  PASS
   hold_buffer_share                 0.990 %    8.0  PASS
   utilization                      44.630 %   56.0  PASS

Its global route has no overflow in either route and no net across a
macro. The repair between the routes brought setup from -2.005 to
-0.578 ns on the first route's wires (``u_sched.g_engine[1].step_diff[9]``
worst both times), and the second route left -1.494 ns and a TNS of
-24.04 ns (pass17: -0.681 and -0.712 ns). Its detailed route reached 965
violations after iteration 7, close to pass17's figures, and was stopped
by hand there: it could not end before this landing, and its cores went
to pass17's antenna round. The stamps of rel10's stages up to the global
route are kept, so the next ``make signoff`` in that clone starts from the
detailed route.
