Congestion over the fourth slice column
=======================================

rel14's databases were lost with the machine, so rel15 repeats it: a clean
clone of b69c237 (the RTL of 91c0d08), ``make`` to the global route at 8
threads. Every figure up to the first global route came out as rel14's
(runs/layout-s15.rst), so the flow repeats exactly at a fixed thread count:
113,518 cells, 41.65% at the floorplan, global placement in 54 minutes
(81 in rel14, which shared the machine), 24,654 scan flops on 8 chains of
3,081 and 3,082 with 4 lockups, setup -2.142 ns and TNS -608.4 ns after
the trees and repair, and 8,715 overflows in the first global route.

Where the overflow lies
-----------------------

The route's congestion report, binned by 400 um of x::

   x (um)        1200  2400  3200  3600  4000   4400   4800
   overflow         5     4    10   292  3,648  2,220    233
   on capacity 0    2     3     5   273  3,405  1,415    186

Tiles of capacity 0 lie over the macros, so 5,290 of the 6,413 overflows
are wires laid across ``u_b0s3``, ``u_b1s3`` and the tag macro, which the
router does when the tiles around them are full. The same route on the
placed database before the trees (``detail_place``, 4 threads, without
``-resistance_aware``) overflowed 1,564 times, 1,108 of them over the same
macros, so the trees added about 7,000 and the placement the rest::

   Layer   Demand    Usage   Overflow       Layer   Demand    Usage   Overflow
           (placed, no trees)                       (after the trees)
   met1    921,208   64.70%      726        met1    939,530   65.89%    1,700
   met2    719,996   50.52%      553        met2    733,580   51.47%    1,142
   met3    434,770   42.52%      279        met3    500,542   48.95%    3,208
   met4     53,656    8.12%        6        met4    112,833   17.08%    2,665

Clock nets route on met3 and met4 only, and their demand there rose by
66,000 and 59,000 tiles. Of the 139 nets on the tiles over the macros,
the commonest were ``core_clk_clk_branch_*``. 96 of the 131 ``core_clk``
branches lie more than 1.5 mm from the multiplexer at the middle of the
north edge, 59 of them in the east end beyond the macro rows, and each had
its own wire from the root, so they ran side by side through the north
band east of the root.

The signal nets on those tiles belong mostly to the builder. Its word FIFO
(``u_tx_burst.fifo``) was placed in the south channel and beside the tag:
307 of its flops in the channel under ``u_b0s3``, 449 under and east of
the tag, 474 east of the tag at the height of the south row. Its write
data comes from ``u_tx_burst.cap_data``, whose 128 flops stand in the read
channel beside the four slice columns, and its output goes to the ports on
the east edge, so the read data crosses the south row's last macros. The
rest of the south channel east of x = 3800 um held no other unit's named
flops except a few of the writer's.

Clock trunks
------------

The far branches now share trunks (commit 45d9cb8): branches beyond 1.5 mm
are grouped within 1000 um, and each group of at least three takes one
wire from a driver beside the multiplexer to a trunk buffer, with the
group's branch drivers beside it. Run from rel15's placed database
(trunk-build, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel15
     - trunks
   * - far branches, trunks
     - 96, none
     - 90 in 15 trunks
   * - ``core_clk`` leaves after balancing, ss
     - 3.593 to 4.097 ns
     - 3.873 to 4.242 ns
   * - setup WNS / TNS after the trees and repair
     - -2.142 / -608.4 ns
     - -2.225 / -598.2 ns
   * - first global route: met1 / met2 / met3 / met4
     - 1,700 / 1,142 / 3,208 / 2,665
     - 1,777 / 1,217 / 880 / 408
   * - first global route, total overflow
     - 8,715
     - 4,282
   * - overflow on tiles over macros
     - 5,290
     - 3,461

The repair at the global route started from -4.017 ns on the first
route's parasitics and ended at -4.265 ns (TNS -749.8 to -564.6 ns, 491
buffers, 285 cells resized). The second route overflowed 4,010 times
(met1 1,467, met2 1,031, met3 944, met4 568) with 67 nets across the
macros, and setup on its parasitics was -4.947 ns, TNS -1,043.8 ns, so the
run was not taken on to detailed routing.

The far leaves take one stage more, so the latest ``core_clk`` leaf moved
0.145 ns later, and the spread fell from 0.504 to 0.369 ns. What is left
lies at the same place and is now the builder's: the south channel at
x = 4000 to 5000 um was full in the horizontal direction (121 and 41
overflows in its tiles), and the router lifted nets across the macros.

Sink queue with its head pair in registers
------------------------------------------

The sink's decision loop (queue head, held-unit flags, packing decision,
next head) misses setup on every layout of the packing stage: -1.918 ns at
``u_pack.stage_first_bytes`` and -1.562 ns at ``u_queue.even_row`` on
rel15 after the trees. A first version, on a branch that was not kept, kept the two head
slots' fields in registers, loaded from the next value of the slots at
head + 0 to 3 as the pop count selects, with a simulation check of the copy
against the slots. The bench logs matched the old RTL's line for line at
``N_CHAN`` = 24 and 40, and the mutants check passed (29 of 30, 17 of 20).
rel16 laid it out from synthesis (115,866 cells, 41.77%):

.. list-table::
   :header-rows: 1

   * - After the trees and repair, ss
     - rel15
     - rel16
   * - setup WNS / TNS
     - -2.142 / -608.4 ns
     - -3.218 / -1,873.0 ns
   * - worst ``spi_rclk`` endpoint
     - ``u_pack.stage_first_bytes[4]`` -1.92 ns
     - ``u_queue.pair[19]`` -3.05 ns
   * - worst ``core_clk`` endpoint
     - ``fifo_entry[85]`` -2.14 ns
     - ``ilk_tx_data[12]_reg`` -3.22 ns

The loop left the 26-way multiplexers, but the copy's input now ran from
the decoder's lanes through the aligner's slot allocation and then through
the 26-way read of the slots' next value, 14 ns from ``lane_ustart[5]``.
That version was not taken, and rel16 was stopped in its first global
route. The version taken (commits c3ca24a and 1de753f) applies the cycle's
writes to the four slots from the head on alone, each by its distance from
the tail, so the copy's input no longer waits for every slot's next value.
Its bench logs also match the old RTL's at ``N_CHAN`` = 24 and 40, the
copy check stops nine of the eleven bench runs when the pop-2 choice takes
the wrong slot, and bench, coverage and mutants pass (29 of 30, 17 of 20,
the same four survivors as before the change, none in the sink).

Paths after the trees
---------------------

On rel15, each worst path loses about half a nanosecond to the clock as
well: ``fifo_entry[85]`` is launched at 3.954 ns and captured at 3.507 ns,
``u_tx_burst.fifo[682]`` at 3.949 and 3.426 ns, and the ``spi_rclk`` path
at 5.804 and 5.274 ns. ``fifo_entry`` is loaded from the crossing FIFO's
storage through the read pointer's Gray-to-binary decode; ``u_tx_burst.fifo``
takes ``cap_data`` through the byte mask and the 128-bit CRC-24 step.

rel18
-----

rel18 is a clean clone of the sink queue copy on the clock trunks (the RTL
and flow of 1de753f), ``make`` to the global route at 8 threads from
synthesis: 116,045 cells (107,537 without buffers and ties), 41.82% at the
floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk run (RTL of 91c0d08)
     - rel18
   * - ``core_clk`` leaves after balancing, ss
     - 3.873 to 4.242 ns
     - 4.038 to 4.407 ns
   * - ``spi_rclk`` leaves after balancing, ss
     - 5.396 to 6.024 ns
     - 4.809 to 5.420 ns
   * - setup WNS / TNS after the trees and repair
     - -2.225 / -598.2 ns
     - -1.610 / -89.2 ns
   * - worst ``spi_rclk`` endpoint
     - ``u_pack.stage_first_bytes[4]`` -1.92 ns
     - ``u_pack.unit_eop[0]`` (the copy) -1.26 ns
   * - worst ``core_clk`` endpoint
     - ``fifo_entry[85]`` -2.14 ns
     - ``u_tx_burst.head[72]`` -1.61 ns
   * - first global route: met1 / met2 / met3 / met4
     - 1,777 / 1,217 / 880 / 408
     - 20 / 12 / 61 / 162
   * - first global route, total overflow
     - 4,282
     - 255

rel18's placement differs from rel15's. It put the builder's word FIFO
at the height of the north row, 1,020 of its flops at x = 4800 to 5600 um,
228 further east and 152 beside ``u_b1s3``, and none in the south channel,
so the read data no longer crosses the south row. The fall from 4,282 to
255 overflows is therefore the placement's as much as the RTL's, and the
placer is free to put the FIFO in the south channel again.

Two ways to hold the builder out of the south channel were tried on
rel15's synthesis. Soft blockages under ``u_b0s3`` and the tag stopped
global placement (``GPL-0305``, RePlAce diverged) after the read-path
region's target density was set to -0.15 (``GPL-0302``), in both runs that
had them. A region for the builder (its registers and the logic back to
the previous registers, 4,940 cells, in an inclusive region over the
east end) took the ``core_clk`` multiplexer into the group through the
registers' clock pins, so the multiplexer was placed 2.1 mm from its port
and the latest ``core_clk`` leaf came at 7.917 ns (rel17). Neither change
is in the flow. A region whose walk leaves clock and reset pins out has
not been run.

The repair at the global route ran to the end before this record was
closed. It started from -2.648 ns on the first route's parasitics (836
endpoints), inserted 420 buffers and resized 182 cells, and its setup
repair ended at -1.088 ns (149 endpoints, worst ``u_sched.applied_size[4]``).
The second route::

   met1           1425598        920454           64.57%             2 /  0 / 41
   met2           1425282        656994           46.10%             0 /  1 / 27
   met3           1022618        515445           50.40%             3 /  1 / 125
   met4            660710         91150           13.80%             0 /  5 / 247
   Total          4534208       2184043           48.17%             5 /  7 / 440
   flow: 2 nets routed across the macros
   tns max -54.163
   wns max -1.229
   worst slack min -4.004

The hold figure is read with both corners loaded in one session, where the
divided clock takes the slow latency at the fast corner (rel12 read
-4.04 ns on ``spi_tstat`` there, runs/layout-s13.rst); its path was not
traced on rel18. rel18 stops at ``global_route.odb``: the detailed route
was not started, since the session ended first.

``make report`` on rel18's placed database (before the trees, ideal
clocks, 4 threads) drew the placement and its congestion, from a global
route of 10 rounds without ``-resistance_aware``::

   report: global route overflow on met1: 126
   report: global route overflow on met2: 46
   report: global route overflow on met3: 156
   report: global route overflow on met4: 7

.. image:: layout-s16-placed.png

.. image:: layout-s16-congestion.png
