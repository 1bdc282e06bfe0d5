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
