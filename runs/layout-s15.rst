Clock estimate, read groups and post-route repair
=================================================

rel12's sign-off run (runs/layout-s13.rst) left three misses whose cause
lay in the flow rather than the RTL: the clock skew of the routed trees,
the clock slew at the SRAM capture registers, and the slew and capacitance
that the post-route repair itself created. Each was traced on rel12's
databases before rel14, a clean clone of the current RTL, reached the
stage concerned. rel14 is recorded at the end.

Clock wire estimate
-------------------

The trees are balanced on placement parasitics, with clock wires estimated
at the met3 and met4 average. On rel12's final database each clock net was
timed twice at ss, once on that estimate and once on the max RC
extraction, and the wire delay (load arrival less driver output) compared:

.. list-table::
   :header-rows: 1

   * - Net half-perimeter
     - Nets
     - Estimate (mean)
     - Extraction (mean)
     - Median ratio
   * - 300 to 600 um
     - 238
     - 0.006 ns
     - 0.012 ns
     - 1.73
   * - 600 to 1000 um
     - 265
     - 0.014 ns
     - 0.034 ns
     - 1.90
   * - 1000 to 2000 um
     - 106
     - 0.028 ns
     - 0.064 ns
     - 1.93
   * - 2000 to 3000 um
     - 28
     - 0.115 ns
     - 0.228 ns
     - 1.96
   * - 3000 to 6000 um
     - 18
     - 0.212 ns
     - 0.368 ns
     - 1.62

The branch to the east end of ``core_clk`` (3.7 mm) took 0.588 ns of wire
against 0.237 ns estimated, and its leaves set the latest arrival (3.754 ns).
Other branches of the same length differed by 0.06 to 0.35 ns from their
estimate, so the error is not a constant offset, and the leaves balanced on
the estimate spread to 0.808 ns in ``core_clk`` and 1.047 ns in
``spi_rclk``. The latest ``spi_rclk`` sinks are the crossing FIFO's entries
behind their clock gates (5.88 ns against 4.84 to 5.25 ns for most).
Both figures match the target script's.

The clock-tree, post-tree repair and hold stages now estimate clock wires
at 1.6 times the resistance and 1.19 times the capacitance (commit
f12d073). The clock-tree stage on rel12's placed database then balanced
``core_clk`` to 3.512 to 3.865 ns (0.353 ns) and ``spi_rclk`` to 5.088 to
5.488 ns (0.400 ns) on the new estimate, sinks with a scheduled offset
aside. Whether the routed trees follow it is for rel14's routed database to
show.

With wires twice as slow, a repeater on the long branches might have
paid. The same stage with branch wires split beyond 2500 um instead of
5000 um put the latest ``core_clk`` leaf at 3.987 ns against 3.865 ns, so
the branches stay undivided.

Read groups
-----------

One leaf buffer drove each read group, and some of its capture registers
stood up to 1.2 mm away (``buf_rd_data[31]`` at x = 3080 um for a leaf at
1855 um). Those registers set the clock slew miss at tt (518.9 ps) and took
the edge after their SRAMs. Each read group's registers are now cut into
leaves of at most 24 within 200 um. The leaf nearest the SRAMs keeps their
``clk1`` buffer, and the others are fed from the net that feeds it and left
out of balancing (commit c341615). On rel12's placed database, on the old
estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - One leaf a group
     - Compact leaves
   * - worst clock slew at a capture register, ss
     - 0.601 ns
     - 0.215 ns
   * - smallest lead of a capture register over its SRAM
     - 0.248 ns
     - 0.210 ns
   * - latest ``core_clk`` leaf
     - 3.526 ns
     - 3.552 ns

A first version balanced the far leaves as leaves of their own, a
``clk1`` buffer's delay early. Leaves within one delay step of the latest
are not delayed, so one far leaf took the edge 0.070 ns after its SRAM, and
that version was dropped.

Post-route repair
-----------------

The repair read the extraction and nothing else, so every net that it made
or changed had no wire for the resizer. A trial of its first step on rel12's
``antenna_route`` database, with ``repair_design`` alone and the slew and
capacitance checked after it on the extraction and the new estimates:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins over a limit after the repair
     - Longest new net
   * - extraction only (rel12's flow)
     - not counted on the same basis
     - ``clkbuf_1`` over 2,545 um, 0.000 pF of wire seen
   * - placement estimate, then the extraction
     - 1,113 of 2,681
     - ``buf_16`` over 2,629 um
   * - as above, scan controls freed
     - 260 of 2,681
     - ``buf_16``, 129 buffers and 194 cells resized

The estimate must come after ``remove_fillers`` and ``global_route
-start_incremental``: the estimator stops on a database changed after its
estimate (``[ERROR EST-0104] inconsistent parasitics state``). A trial that
limited every new wire to 500 um inserted 4,532 buffers and was not taken
further. Most of what is left after the first step lies on pins of the
scan enable branches and the crossing FIFO, which the hold step at ss
repairs again on its own extraction.

The scan enable and scan mode trees are held by case analysis in ``func``,
and the resizer skips held nets. Only the placement repair freed them, and
on rel12's routed database 110 of the 1,500 worst slew pins at sign-off
were ``SCE`` pins of one scan enable branch, at 3.9 ns: a ``buf_4`` driving
20 pins over a 993 um half-perimeter, 0.23 pF of wire estimated and
0.59 pF extracted. The repairs after the trees, at the global route and
after routing now free them too (commit b5080bc).

Nets into the SRAMs' ``din`` pins came out much longer than their
estimate (``u_buf_write.bank_data[55]``: 0.083 pF estimated, 0.427 pF
extracted over a 403 um half-perimeter). They are repaired after routing,
and the cause of the detour has not been traced.

Crossings
---------

rel12's sign-off found 143 crossings without an entry and five entries that
matched none. Synthesis names each flop after one of the wires that it
drives (``rename -wire``), and for the crossing registers that was often a
top-level wire or a simulation check's copy: the Gray event counts are
``crossing_gray``, the FIFO pointers ``u_cdc_fifo.g_ptr_check[*].ptr_before``
with the write pointer's top bit merged into ``u_cdc_fifo.unused_wr_wrap``,
the map toggles ``map_toggle`` and ``map_seen_fc``, and the reset views
``core_rst_seen_spi`` and ``u_apb_if.core_down``. The FIFO words' entry had
failed only because its qualifying synchronizer matched nothing. The
entries now use the netlist names. A new entry of the scheme ``other``
takes the scan outputs in ``func``, which carry whichever flop ends each
chain and have a ``core_clk`` budget; on rel14 three chains end in
``spi_rclk`` flops.

``signoff run --only crossings`` on rel14's placed and stitched database
(``detail_place``) passed every item, 2,740 crossings with none unlisted
and no entry unmatched, in 138 s. On rel12's routed database the same
entries left only ``u_fc_rst_sync.stage2`` unmatched, since that RTL has no
reset view of the receiver. The scan-output entry matches nothing on a
database whose chains are not yet stitched. No crossing was found that
lacks a synchronizer or a listed qualifier.

rel14
-----

rel14 is a clean clone of b69c237's RTL (unchanged since 91c0d08), run
with ``make views`` at 8 threads and brought up to each flow change above
before the stage that it touches. Synthesis gave 113,518 cells (105,352
without buffers and ties), the floorplan 41.65% in the frozen outline, and
global placement took 81 minutes. Scan stitching put 24,654 flops on 8
chains with 4 lockup latches.

The clock-tree stage fed 7 far read-group parts beside their SRAM leaves
and gave ``core_clk`` 131 branches beside its multiplexer. On the new clock
wire estimate the leaves came to 3.593 to 4.097 ns in ``core_clk``, 5.396
to 6.024 ns in ``spi_rclk`` and 3.940 to 4.230 ns in ``fc_clk``, so the
insertion target is missed before routing.

.. list-table::
   :header-rows: 1

   * - func, ss, flow timer
     - rel13 (ring read in one cycle)
     - rel14
   * - setup WNS / TNS after the trees and repair
     - -5.389 / -4,436.8 ns
     - -2.142 / -608.4 ns
   * - worst ``core_clk`` endpoints after the trees
     - ring read
     - ``fifo_entry`` and ``u_tx_burst.fifo``, about -2.1 ns
   * - worst ``spi_rclk`` endpoints after the trees
     - queue read into the packing stage, -4.66 ns
     - ``u_pack.stage_first_bytes`` -1.918 ns, ``u_queue.even_row`` -1.562 ns
   * - first global route, overflows
     - 743
     - 8,715
   * - first global route, wire length
     - 17.69 m
     - 19.91 m
   * - half-perimeter wire length at detailed placement
     - 11.09 m
     - 11.77 m

The overflow of the first route lay mostly between x = 3800 and 4600 um,
over the macros of the fourth slice column (``u_b0s3`` and ``u_b1s3``) and
the gap east of them: 5,290 of the 6,413 congested tiles in the report had
a capacity of zero, which is routing over the macros, and the nets there
included many ``core_clk`` branch wires and signal nets such as
``end_tail`` and ``u_tx_burst.cap_data``. The repair at the global route
inserted 460 buffers and resized 288 cells, and its setup repair started
from -3.821 ns on the global-route parasitics (1,634 endpoints). The run
was ended there by the session's stop, before the second global route,
and its databases were lost with the machine, so the cause of the
overflow was not traced on it.
