rel19: the current RTL to the detailed route
==============================================

rel18's databases were lost with the machine, so rel19 repeats it: a clean
checkout of main (the RTL of 1de753f and the flow of 45d9cb8), ``make``
from synthesis at 8 threads, with the detailed router at 14 threads
(``ROUTE_THREADS``, commit 496979a). Every figure up to the second global
route came out as rel18's (runs/layout-s16.rst), so this is rel18's
layout carried on:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel18
     - rel19
   * - cells after synthesis (without buffers and ties)
     - 116,045 (107,537)
     - 116,045 (107,537)
   * - utilization at the floorplan
     - 41.82%
     - 41.82%
   * - ``core_clk`` / ``spi_rclk`` leaves after balancing, ss
     - 4.038 to 4.407 / 4.809 to 5.420 ns
     - 4.038 to 4.407 / 4.809 to 5.420 ns
   * - hold buffers at ss / ff in func, in shift
     - 895 / 127, 1,018
     - 895 / 127, 1,018
   * - worst hold slack at ss / ff / shift, each in its own session
     - 0.033 / 0.050 / 0.042 ns
     - 0.033 / 0.050 / 0.042 ns
   * - repair at the global route: endpoints failing, buffers, resized
     - 836, 420, 182
     - 836, 420, 182
   * - second global route: overflow, wirelength
     - 440, 18,778,839 um
     - 440, 18,778,839 um

Global placement took 93 minutes here (55 in rel18), the trees and their
repairs 31 minutes, and the global route stage 95 minutes, with bench
simulations on up to 6 other cores beside them. The results do not depend
on the machine's speed at a fixed thread count.

Detailed route
--------------

The detailed route started from the second global route (440
overflows), after the antenna repair on the global routes and the
fillers, at 14 threads. Its iterations, against rel12's (the RTL before
the end ring, 583 overflows, 8 threads, runs/layout-s13.rst)::

   Iteration          0          1
   rel12        156,892    106,918
   rel19        243,315    167,984
   minutes           31         40   (rel19, iteration 0 from 19:45)

The first 18 minutes of the stage went to the antenna repair, the
fillers and pin access. The route was stopped at 21:07, 30% into
iteration 2 (``Completing 30% with 165474 violations``), because the
session had to land and its end would have stopped it anyway. It wrote no
database, so no routed database of this RTL exists, and the
antenna round, the post-route repair, the final database and ``make
signoff`` were not run. Its peak memory was 11.7 GB.

rel19 starts from about 55% more violations than rel12, with fewer
global-route overflows (440 against 583). rel12's route took 2 h 24 min at
8 threads in all, and at the pace of the first two iterations this one is
expected to take three hours or more at 14 threads on this machine. The
cause of the larger count has not been traced. The router's report of
iteration 1 lists only the first 10,000 violations of each type (10,000
shorts, 10,000 metal spacing, 314 cut spacing and a few others) of the
167,984. Of those listed, 17,794 lie on met1, 1,533 on met2 and 711 on
met3, and 13,042 lie west of x = 1500 um, in the SPI-4.2 sink and the
crossing FIFO's write side (the first short is between
``u_spi4_rx.u_queue.even_store[1139]`` and an spi_rclk leaf net). Because
the list is cut, this shows where the router reports first, not how the
whole count is spread. The global route's layer adjustments are 0.2 on every
layer, and met1 stood at 64.6% of its capacity in the second route.

Where this leaves the layout
----------------------------

The run's build folder was kept outside the checkout. Its stamps hash the
content of the flow, RTL and constraint files, so where the folder
survives, ``make signoff`` in a checkout that leaves ``flow/``, ``rtl/``
and ``constraints/`` as they are starts at the detailed route again from
``global_route.odb``. Otherwise the layout must be rebuilt from synthesis,
about 3 h 50 min on this machine from synthesis to the start of the detailed route.
