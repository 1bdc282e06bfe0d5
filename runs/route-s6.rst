Detailed route on the 40% outline
=================================

``make route`` at ``NUM_THREADS`` = 10 ran the detailed-route stage on the
global routes of runs/route-u40.rst (content of commit 5c42558, the RTL of
runs/placed-s5.rst). The stage places decaps and fillers, routes with up to
64 iterations and repairs antennas. It now writes the router's violation
list after every iteration.

Where the violations stand
--------------------------

The first iteration left the same count as the stopped route of the
session before (146,129, of them 90,849 met1 shorts), and the second
106,509. Its list holds 20,303 markers. Binned by 200 x 100 um they lie in
the logic, not in the channels: the west block with the sink (x below
1,300 um), the north band from x = 2,000 to 3,200 um beside the core_clk
root, and the builder at the east end. The macro rows, the read channel
and the south channel are nearly empty of them. Of 600 met1 shorts drawn at
random, the cells under them are mostly small cells with many pins close
together, against their share of the netlist:

.. list-table::
   :header-rows: 1

   * - Cell
     - Share of sampled shorts
     - Share of cells
   * - ``nand2_1``
     - 16.3%
     - 9.2%
   * - ``o21ai_0``
     - 13.7%
     - 6.4%
   * - ``o22ai_1``
     - 7.0%
     - 1.4%
   * - ``o221ai_1``
     - 4.0%
     - 0.6%
   * - ``a221oi_1``
     - 3.0%
     - 0.3%

So the shorts of the first passes come from pin access among dense small
cells, not from global-route overflow, which is why the 40% outline left
them nearly as they were at 46%. The router clears them once it rips up
whole regions from the fourth iteration on:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 146,129
     - 26 min
   * - 1
     - 106,509
     - 26 min
   * - 2
     - 99,747
     - 27 min
   * - 3
     - 28,144
     - 26 min
   * - 4
     - 9,529
     - 9 min
   * - 5
     - 5,152
     - 6 min
   * - 6
     - 3,387
     - 5 min
   * - 7
     - 2,382
     - 5 min
   * - 8
     - 1,890
     - 8 min
   * - 9
     - 1,347
     - 10 min
   * - 10
     - 521
     -
   * - 11
     - 334
     -

After the seventh iteration the remaining 2,382 markers were all in the
north band near the core_clk root (x = 2,500 to 4,000 um) and in the west
block's top rows, met1 and met2 shorts and spacing.
   * - 12 to 26
     - 245 down to 4
     - about 1 min each
   * - 27
     - 0
     -

The route reached zero violations at the 27th iteration, 3 h 17 min after
the stage started. The markers that held longest were a few cells in the
north band (x = 2,696, 3,604 and 2,702 um, y = 1,300 to 1,340 um), met1 and
met2 shorts between neighbouring pins, and one met4 spacing marker between
a bank 0 read-data wire and a VPWR strap.

Antennas
--------

The routed antenna check then found far more than the repair can take in
that state::

    [INFO ANT-0002] Found 1304 net violations.
    [INFO ANT-0001] Found 1744 pin violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

The stage had placed decaps and fillers on every free site before routing,
so the legalizer had no room for the diodes, and after about half an hour
on one thread it gave up and stopped the stage::

    Total Placement Failures:       3793
    [INFO DPL-0034] Detailed placement failed on the following 3793 instances:
    [ERROR DPL-0036] Detailed placement failed.

The routed database of this run was never written, so no extracted timing
exists for it.

The stage now repairs antennas on the global routes before the fillers go
in (jumpers and diodes while the rows still have room), and each later
round on the routed wires takes the fillers out before it places diodes
and puts them back before routing again (commit 1475b3d).

On the global routes of the new RTL below, that repair found 1,605
violations, put in 886 jumpers on 726 nets and 2,934 diodes, and then
stopped on the read channel's fence::

    [INFO GRT-0012] Found 25 antenna violations.
    Total Placement Failures:        103
    [ERROR DPL-0036] Detailed placement failed.

All 103 diodes lay in the read channel (y = 500 to 700 um), 8 to 11 on
each of a few read-data nets. The channel is an exclusive region for the
read path, and the nearest rows outside it lie beyond a macro, more than
the legalizer's 100 rows away. Cells fill only 5% of the channel. Made
inclusive, the fence stopped the same 103 diodes. With the fence removed
before the repair (commit f8ef3f3; the read path is placed by then), the
repair placed every diode (3,036 in all) and left 4 violations for the
routed rounds::

    [INFO GRT-0015] Inserted 79 diodes.
    [INFO GRT-0012] Found 7 antenna violations.
    [INFO GRT-0302] Inserted 5 jumpers for 4 nets.
    [INFO GRT-0012] Found 4 antenna violations.
    Total Placement Failures:          0
    [INFO GRT-0015] Inserted 23 diodes.
    [INFO DPL-0001] Placed 431572 filler instances.

The detailed route of this netlist started at 16:32 at ``NUM_THREADS`` =
14 and converges more slowly than the old netlist's, as its global route
overflowed more:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Old RTL (10 threads)
     - New RTL (14 threads)
   * - 0
     - 146,129
     - 207,873
   * - 1
     - 106,509
     - 160,259
   * - 2
     - 99,747
     - 150,858
   * - 3
     - 28,144
     - 53,919
   * - 4
     - 9,529
     - 24,673
   * - 5
     - 5,152
     - 15,248
   * - 6
     - 3,387
     - 11,952
   * - 7
     - 2,382
     - 10,415
   * - 8
     - 1,890
     - 7,854

At about 15 minutes an iteration it could not finish before the session
ended, so it was stopped after the eighth iteration and wrote no
checkpoint.

Global route of the new RTL
---------------------------

``make build/flow/global_route.odb`` at ``NUM_THREADS`` = 4 on the
placement of runs/placed-s6.rst (work tree pass10, content of commit
f1f613b) overflows more than the old netlist did, on met2 in particular::

    met1           1374507        553351           40.26%             2 /  1 / 239
    met2           1312506        410715           31.29%             0 /  2 / 796
    met3            940760        312989           33.27%             4 /  0 / 1128
    met4            609033         72098           11.84%             1 /  7 / 1288

.. list-table::
   :header-rows: 1

   * - Overflow
     - First route
     - After repair and the second route
   * - runs/route-u40.rst
     - 1,555
     - 1,989
   * - this netlist
     - 3,468
     - 3,451

Timing on the second route, ss alone, global-route parasitics, is far off
the placed figure: WNS -11.26 ns and TNS -928.6 ns in core_clk,
spi_rclk -0.37 ns, every other clock met. The worst path
(``u_sched.ready_q[6]`` to ``u_rd_seq.next_burst[6]``) shows where::

     4    1.027    0.569    0.571   10.253 ^ place10988/X (sky130_fd_sc_hd__buf_16)
     1    0.011    0.629    3.331   13.584 v _074978_/Y (sky130_fd_sc_hd__o22ai_4)
     1    1.421    0.252    0.696   14.280 v place9814/X (sky130_fd_sc_hd__buf_12)
     1    0.028    1.981    7.723   22.003 ^ _074998_/Y (sky130_fd_sc_hd__nor4_4)

Two placement buffers drive 1.03 and 1.42 pF, wires of several millimetres
that the second route laid after the repair had sized for the first. The
launching register's clock also arrives at 5.01 ns against 3.52 ns at the
capturing one, 1.5 ns of skew that the trees did not have on placement
parasitics (0.35 ns). Both point at detours round the clock-layer overflow
on met3 and met4 near the core_clk root. Not yet done: the congestion map
of this route, and a route with clocks allowed on met2, which in a scratch
run on the old trees cut the overflowing tiles from 182 to 77.

Clocks on met2, scratch
-----------------------

The first global route of the same trees with clocks allowed on met2 to
met4 (a scratch script on ``post_cts_shift.odb``, one thread, no repair)
moves the overflow between layers but hardly lowers it::

    met1           1374560        557634           40.57%             2 /  1 / 276
    met2           1312506        436954           33.29%             1 /  2 / 1169
    met3            940760        303532           32.26%             4 /  0 / 1043
    met4            609033         56476            9.27%             0 /  2 / 727

That is 3,215 against 3,468 with clocks on met3 and met4. Binned by 250 x
100 um, its 2,554 congested tiles lie almost all at x = 2,250 to 3,750 um
and y = 600 to 1,100 um: the gaps between the north row's macros on either
side of the core_clk root, and the band just above that row. The macros
block met1 to met4, so every net between the north band and the read
channel or the south side, and every clock branch down to them, must pass
through those 60 um gaps; some tiles there report a capacity of zero
(``core_clk_clk_branch_34_net``, capacity 0, usage 1). The clock layers
alone are not the cause. Wider gaps in the middle of the north row are the
change to try next; no run of it has been made.
