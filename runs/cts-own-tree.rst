Clock trees: the tool's builder against the flow's own tree
============================================================

These runs developed the clock-tree stage on the database of the first
placed run (runs/placed-first.rst, RTL of commit 11bfc0d, placement density
0.62, no keep-out). Each was run from a copy of the scripts at four threads.
The timing is at ss from placement parasitics, with the constraints read
again after the tree.

The tool's tree builder
-----------------------

``clock_tree_synthesis -sink_clustering_enable`` with clusters of 20 and a
60 um diameter, ``clkbuf_4`` to ``clkbuf_16``, put the 18 SRAM clock pins on
a macro tree of their own and every register on another::

    [INFO CTS-0098] Clock net "clk_core_regs"
    [INFO CTS-0099]  Sinks 11046
    [INFO CTS-0101]  Average sink wire length 2331.72 um
    [INFO CTS-0102]  Path depth 7 - 8

``core_clk`` registers saw the clock 4.74 to 5.62 ns after the port. The
worst clock path spent 0.73 ns on the wire from the port to the clock
multiplexer, which the placer had left far from its port, 0.79 ns in the
``mux2_2`` and nine ``clkbuf_16`` levels of about 0.4 ns each. The
``spi_rclk`` registers spread over 3.4 to 6.2 ns, because the gated FIFO and
queue branches were not balanced against the rest.

The flow's own tree
-------------------

flow/cts.tcl stands each port clock's multiplexer beside its port, builds
each tree from the leaves up by median cuts (see the specification, Clock
tree) and balances the leaves with delay cells. The runs below changed one
thing each.

.. list-table::
   :header-rows: 1

   * - Change
     - core_clk leaves before balancing (ns)
     - after balancing (ns)
     - Cause seen
   * - fanouts 32, 8, 8, 4, 2
     - 3.65 to 4.66
     - not reached (a name clash stopped the balancing)
     - six levels
   * - fanouts 64, 8, 8, 4
     - 3.38 to 4.66
     - 4.42 to 4.68
     - the upper levels drive 0.4 to 0.7 pF of wire each
   * - divider clocked from the root net
     - 5.69 to 6.97
     - 6.73 to 6.98
     - the multiplexer drove the long wire to the divider
   * - divider through its own buffer
     - 3.46 to 4.74
     - 4.50 to 4.75
     -
   * - ``repair_clock_nets -max_wire_length 500``
     - 3.69 to 13.88
     - 13.46 to 13.89
     - weak repeaters (RSZ-0065); dropped
   * - own repeaters every 600 um, fanouts 64, 8, 4, 2
     - 3.38 to 5.30
     - 5.09 to 5.30
     - binary upper levels zigzag between centroids
   * - own repeaters every 1000 um, fanouts 64, 8, 8, 4
     - 3.10 to 4.24
     - 4.03 to 4.25
     - kept

With the kept settings the other clocks' leaves ended at 2.97 to 3.23 ns
(``spi_rclk``), 3.88 (``fc_clk``) and 1.27 to 1.30 ns (``pclk``), and
``tsclk`` at 5.96 ns once its source net was repeated (7.09 before).

The insertion delay stays over the 3.5 ns target on this placement, whose
``core_clk`` registers reach the east edge, 2.7 mm from the root. The
floorplan therefore keeps all cells out of the strip's east end beyond
2000 um from the middle (see the specification, Floorplan), and the next
placed run judges the tree again.

Repair after the tree
---------------------

flow/post_cts.tcl on the same database repaired setup on 10% of the failing
endpoints in about four minutes::

    [INFO RSZ-0094] Found 2092 endpoints with setup violations.
    final |  5 | 411 | 24 | 0 | 50 | +0.1% | -0.482 | -118.4 | -20.2 | 116 | u_tx_burst.epoch\[1\]/D

and then inserted 3,455 hold buffers in func mode, leaving a hold miss of
-4.11 ns on ``spi_tstat[0]`` against the forwarded ``spi_tsclk``. In shift
mode the five domains' registers took ``scan_clk`` at 3.42 (tsclk), 3.77
(pclk), 5.58 (core_clk), 5.98 (fc_clk) and 6.72 ns (spi_rclk) before
matching, because the scan clock reached the west and east multiplexers
over unrepeated wire; the stage now repeats it. After matching, hold repair
in shift needed 54 buffers.

Not checked here: routing, extracted parasitics, the ff corner's insertion
delay, and the clock-pin slew at typical.

The divider and the clock gates
-------------------------------

On the spread placement (runs/placed-spread.rst) the targets script found
``core_clk`` skew of 3.49 ns and ``spi_rclk`` skew of 2.02 ns at ss. The
first came from the divider register, clocked from the root; the second
from the registers below clock gates, later than every ungated leaf. The
divider is now an ordinary register of the tree, and a gate whose registers
are more than 0.25 ns late moves up a level, in up to three rounds (8 FIFO
entry gates moved in each round). On that run's detailed placement,
``python3 scripts/targets.py`` on the clock-tree database gave:

.. list-table::
   :header-rows: 1

   * - Figure at ss (ff)
     - Before
     - After
   * - core_clk skew
     - 3.487 (1.436) ns
     - 0.281 (0.187) ns
   * - spi_rclk skew
     - 2.023 (0.857) ns
     - 0.751 (0.365) ns
   * - core_clk insertion delay
     - 5.536 ns
     - 5.437 ns
   * - tsclk registers
     - 5.26 ns
     - 8.49 to 8.52 ns

``spi_rclk`` still misses 0.6 ns at ss, and the insertion delay is still
1.9 ns over its target.

Fanouts of 64, 4, 4, 4, 4 in place of 64, 8, 8, 4 on the same placement gave
leaves of 3.89 to 5.45 ns before balancing, against 3.87 to 5.38 ns: the
lighter loads pay for the extra level and no more. Even the nearest leaves
see the clock 3.9 ns after the port, because every branch first runs to
the centre of its group, so the next step is a trunk laid out from the
root along the strip rather than more levels of the same tree.

Repeaters and the balancing window
----------------------------------

On the compact placement (runs/placed-compact.rst) the latest core_clk
register, ``u_rd_seq.read_burst[37]``, sees the clock at 4.29 ns at ss. Its
path from the port, with placement parasitics::

    core_clk (in)                        0.022
    u_core_clk_mux.u_mux/X    mux2_2     0.294
    core_clk_clk_l3_0/X       clkbuf_16  0.559   0.358 pF, 4 loads
    ..._repeat292_1/X         clkbuf_16  0.546
    ..._repeat292_2/X         clkbuf_16  0.441
    core_clk_clk_l2_3/X       clkbuf_16  0.664   0.370 pF, 8 loads
    core_clk_clk_l1_26/X      clkbuf_16  0.580
    clock_delay_455/X         clkbuf_1   0.298   balancing
    core_clk_clk_l0_225/X     clkbuf_16  0.434   43 registers

Two changes to the tree script were tried on that placement (work tree on
c04f6c9, tree stage only) and neither was kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Latest core_clk register at ss
     - Result
   * - none (1000 um between repeaters, balance to the latest leaf)
     - 4.289 ns
     -
   * - repeaters only past 3000 um
     - 4.382 ns
     - the top buffer drove 0.82 pF with a 1.22 ns slew, and the level
       below it took 1.11 ns
   * - balance only leaves more than 0.3 ns early, to the window's middle
     - 4.248 ns (leaves 3.87 to 4.25 ns)
     - 299 delay chains in place of 253, and the skew among leaves rose
       from 0.28 to 0.38 ns

The wire delay itself is small (a millimetre of met3 adds about 15 ps);
each stage costs its cell's own 0.4 to 0.6 ns at ss, and the latest path
has eight of them after the port. Meeting 3.5 ns needs about six, that is
a tree with fewer levels between the root and the leaves, which these runs
did not build.
