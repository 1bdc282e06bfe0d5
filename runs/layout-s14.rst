Layout of the RTL with the end ring
===================================

rel13 is a clean clone of the project at b2f0f97, the RTL with the shared
packet-end ring and the map change taken while the flow-control receiver
is in reset, brought forward to 551c7f9 before any stage that the later
commits change had run (the flow-control constraint comment before the
floorplan, the post-route repair and incremental route scripts before
global placement ended). It runs ``make ci NUM_THREADS=8`` and then
``make route NUM_THREADS=8``.

Synthesis and floorplan
-----------------------

Registers with a load enable now map to ``edfxtp`` and take ``sedfxtp`` in
the scan step (commit ba88322). The end ring alone had taken the netlist
over the sign-off size limit:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers and ties
   * - RTL before the end ring (rel12)
     - 111,804
     - 103,517
   * - end ring, enable flops as flop and gates (ring branch, scratch)
     - 133,829
     - 123,682 (``signoff run --only size``: at most 111,000)
   * - end ring, enable flops as ``edfxtp`` (rel13)
     - 116,501
     - 108,252

The ring is 3,840 flops of its own; in the scratch synthesis it took
21,616 cells with its write enables and its 256-way read multiplexer.
``edfxtp`` is one cell where a flop and its feedback gates took about
three, at about the same area (30.0 um2 against 20.0 + 11.3 um2 for a
flop and a 2:1 multiplexer at ss). The scan step replaced 24,311 flops,
7,531 of them ``edfxtp`` by ``sedfxtp``, and left no plain flop.

The outline is now set in the flow settings at the frozen die, 5909.16 x
1496.00 um with a core of 5888.92 x 1474.24 um, and no longer sized from
the utilization (commit cf01ca4). The netlist fills it to 41.71% at the
floorplan (``floorplan: 82540 taps, utilization 41.71%``), against 39.96%
for rel12's. Macro places and channels are as rel12's (south channel
102.4 um, read channel 121.7 um, north band 387.2 um).

Placement and clock trees
-------------------------

``make ci`` passed on rel13 (constraints and floorplan checks with their
failing cases, ``signoff run --early`` on the placed database, and
``signoff run --only lock,design,bench,coverage,mutants``). Global
placement took 83 min at 8 threads and left the flow's design area at 46%.
Scan stitching put 24,311 flops on 8 chains of 3,038 and 3,039 with 4
lockup latches; core_clk now clocks 12,919 flops (9,586 in rel12), most of
the growth being the end ring's 3,840.

The core_clk tree's leaves came out at 3.500 to 3.770 ns (``cts: core_clk
round 4, leaves 3.500 to 3.770 ns``), against 3.157 to 3.526 ns in rel12,
and spi_rclk's at 3.822 to 4.373 ns. Hold repair took 607 buffers at ss
and 61 at ff in func, and 272 in shift, each ending at 0.05 ns or more.

Setup after the trees and their repair, func, ss, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Paths
     - rel12
     - rel13
   * - WNS / TNS
     - -1.436 / -129.3 ns
     - -5.389 / -4,436.8 ns (2,602 endpoints before repair)
   * - ring read: ``u_sched.applied_base`` to the head register
     - (no ring)
     - -5.39 ns, 360 of the 400 worst core_clk endpoints
   * - XON mask: ``map_toggle`` to ``u_sched.applied_*``, ``u_rd_seq.next_burst``
     - about -1.3 ns
     - -4.56 ns
   * - sink queue head to the packing stage, spi_rclk
     - -1.44 ns (to ``even_row``)
     - -4.66 ns (to ``u_pack.stage_first_bytes``)

The ring read is one combinational path in the cycle that applies a pick:
the sum of the region's ring base and the head index (about 3.7 ns), a
buffer tree that takes the index to the select inputs of 3,840 flops
(about 5.4 ns) and the 256-way multiplexer over flops spread across the
die (about 7 ns). ``report_checks`` shows the two older paths with the
same cells as in rel12 but with wires of 0.15 to 0.33 pF between them,
about 3 ns longer in all, as the ring's flops and multiplexer now share
the north band with the scheduler, the register file and the read
sequencer.

The first global route left 743 overflows (725 on met4, against 614 on
rel12's first route):

.. code-block:: text

   met3           1022618        483143           47.25%             2 /  1 / 17
   met4            660710         70486           10.67%             0 /  4 / 725
   Total          4536259       2056277           45.33%             2 /  6 / 743

rel13 was stopped there, before the repair between the two global routes,
because the RTL changed under it for the paths above. Its databases are of
the RTL of 551c7f9 and are not carried forward.

Changes that followed
---------------------

* The ring is read in three stages: the new head's index is registered in
  the cycle that applies a pick with EOP, a restore or a reset, the ring
  gives 16 candidates from the low index bits in the next cycle and one of
  them in the cycle after, with the writer's end compared at each stage.
  The channel stays out of the scheduler until the load, so two picks of
  one channel are at least 6 cycles apart when the first carries EOP
  (commit c0e66ab). Synthesis then gave 113,200 cells, 104,997 without
  buffers and ties, in a scratch build of the branch.
* The masked XON is registered beside the scheduler and the builder, which
  takes the map-change mask off the pick path and adds one edge to the
  XOFF bound, now 8 of 12 (commit fb8ae93; bench ``xoff`` worst seen 7).
* The sink queue's path into the packing stage is not changed yet. It
  needs a pipeline stage in the queue's read side, and the sink's rate
  argument would have to be made again for it.

None of these has been placed. The next layout must start from synthesis.
