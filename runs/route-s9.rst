Clock branches, layer adjustments and cell padding
==================================================

The detailed route of pass13 took 4 h 23 min at 8 threads for iterations
0 to 7 and still held 8,437 violations (runs/route-s8.rst), and pass15's
first global route overflowed 4,373 times around the ``core_clk`` root.
The runs below were made in work trees on commit 29d11d8, from pass15's
checkpoints, with the stage scripts run one by one in the Makefile's order
at 8 threads unless noted.

Clock branches
--------------

With leaves of 24 registers and branch groups of 8 leaves within 600 um,
``core_clk`` had 144 branches, each an undivided met3 and met4 wire from a
buffer beside the multiplexer. Larger branch groups were tried on pass15's
detailed placement (pass16a and pass16b), with the leaves unchanged:

.. list-table::
   :header-rows: 1

   * - Figure, after the trees and repair, placement parasitics
     - pass15, 8 within 600 um
     - pass16a, 16 within 1000 um
     - pass16b, 24 within 1200 um
   * - ``core_clk`` branches beside the multiplexer
     - 144
     - 70
     - 39
   * - insertion delay, func, ss (limit 3.5 ns)
     - 3.502 ns
     - 3.343 ns
     - 3.467 ns
   * - insertion delay from ``scan_clk``, shift, ss
     - 5.401 ns
     - 5.282 ns
     - 5.421 ns
   * - skew, ``core_clk``, ss
     - 0.399 ns
     - 0.366 ns
     - 0.382 ns
   * - skew across the five domains, shift, ss / ff
     - 0.529 / 0.248 ns
     - 0.589 / 0.266 ns
     - 0.558 / 0.259 ns
   * - setup WNS after repair, func, ss
     - -0.229 ns
     - -0.401 ns
     - -0.683 ns
   * - hold buffers
     - 712 (0.72%)
     - 682 (0.69%)
     - 790 (0.80%)
   * - first global route, adjustment 0.2 on every layer
     - 4,373 overflows
     - 1,231 overflows
     - not run

The larger groups give each branch buffer a longer net to its leaves,
but the multiplexer drives 6 fan-out buffers instead of 12, and 16 within
1000 um gave the earliest latest leaf. pass16a's first global route, with
the adjustments unchanged, overflows 1,231 times (met3 422, met4 715),
against 4,373 for pass15 and 1,305 for pass13. The branch level is now 16
leaves within 1000 um.

Layer adjustments
-----------------

The first pass of pass13's detailed route ended with 198,024 violations,
126,692 of them met1 shorts, and its guides put 3.87 of 9.00 m of wire on
met1::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  21425      0   5452      0   2370      0     29
    Short                0     11 126692    141  16880     14  10373      4    663

Global routing had counted met1 at 38% of its capacity with 0.2 of the
tracks given up. Taking more of met1 and met2 away moves demand onto met3,
the only other horizontal layer, and on pass16a's tree the first global
route overflowed far more:

.. list-table::
   :header-rows: 1

   * - Adjustment, met1 / met2 / met3 / met4
     - met1
     - met2
     - met3
     - met4
     - Total overflow
     - Demand (gcell edges)
   * - 0.2 / 0.2 / 0.2 / 0.2 (pass16a)
     - 46
     - 48
     - 422
     - 715
     - 1,231
     - 1,327,725
   * - 0.5 / 0.3 / 0.15 / 0.1 (pass16c)
     - 6,406
     - 8,039
     - 7,453
     - 3,275
     - 25,173
     - 1,565,256
   * - 0.6 / 0.45 / 0.2 / 0.15 (pass16a's tree)
     - 14,176
     - 15,741
     - 20,304
     - 8,022
     - 58,243
     - 1,647,352

The horizontal tracks of the north band and the west block do not carry
the design at the higher adjustments, and their first routes took 71 and
about 84 minutes against 22. The adjustments stay at 0.2.

Where the router stalls
-----------------------

The violations that pass13's route left after iteration 7 lie in three
places, counted in tiles of 500 by 250 um:

.. list-table::
   :header-rows: 1

   * - Tile (um)
     - Violations
     - Placed there
   * - x 0 to 1000, y 1000 to 1250
     - 4,339
     - top of the west block (SPI-4.2 sink and its queue)
   * - x 2000 to 2500, y 1250 to 1500
     - 1,772
     - north band west of the root
   * - x 4500 to 5000, y 1250 to 1500
     - 675
     - north band above the tag macro

Cell area over 200 by 100 um bins of pass16a's tree checkpoint reaches 62%
in the west block (x 200 to 600 um, y 600 to 700 um), 45 to 60% over most
of it, and 35 to 45% in the north band, while the placer's own figure of
utilization over the free area is 18%. Nothing keeps the cells apart, so
the west block's registers and multiplexers abut, and the router's pin
access and met1 crowd there.

Cell padding
------------

pass17 places every cell with two free sites on either side in both
global placements, from pass15's floorplan, with the branch groups of
pass16a and the adjustments at 0.2. The legalizer was given one site too,
but it crashed in its group placement (a segmentation fault in
``Opendp::placeGroups``, ``diamondSearch``, ``checkPixels``) with the
read-channel fence, also with the fence's own cells left unpadded, so only
the placer pads.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass13, unpadded
     - pass16a, unpadded
     - pass17, padded by 2
   * - global placement run time
     - not recorded
     - 69 min (pass15)
     - 54 min
   * - buffers from the placer's timing repair
     - 4,820
     - 4,793 (pass15)
     - 6,609
   * - setup WNS / TNS after the trees and repair, func, ss
     - not recorded
     - -0.401 / -0.667 ns
     - -0.442 / -2.477 ns
   * - ``core_clk`` insertion, func, ss (limit 3.5 ns)
     - not recorded
     - 3.343 ns
     - 3.745 ns
   * - insertion from ``scan_clk``, shift, ss
     - not recorded
     - 5.282 ns
     - 5.983 ns
   * - skew across the five domains, shift, ss / ff (limit 0.6 ns)
     - not recorded
     - 0.589 / 0.266 ns
     - 0.787 / 0.327 ns
   * - hold buffers
     - not recorded
     - 682 (0.69%)
     - 1,031 (0.97%)
   * - utilization after the trees
     - not recorded
     - 43.69%
     - 44.64%
   * - global route overflow, first / second route
     - 1,305 / 1,536
     - 1,231 / 1,344
     - 0 / 0
   * - global route run time, first / second route
     - not recorded
     - 22 / 14 min
     - 9 / 5.5 min
   * - setup WNS / TNS at global route, ss
     - -2.43 / -73.5 ns
     - -7.10 / -140.4 ns
     - -0.71 / -13.8 ns
   * - nets across a macro
     - 0
     - 0
     - 0
   * - first detailed-route pass, violations (met1 shorts)
     - 198,024 (126,692)
     - stopped in antenna repair
     - 156,998 (99,499)
   * - first detailed-route pass, run time at 8 threads
     - 37 min
     - none
     - 19.7 min

pass16a's worst setup path at global route runs from
``u_sched.g_engine[0].slot[0]`` through a ``buf_12`` whose net was routed
at 1.20 pF, a detour round the crowded band, and a ``nand2_1`` that it
drives took 6.78 ns. Padded, the same stage had no overflow to detour
round. The padding costs the clock trees: the builder's registers lie
further east, the latest ``core_clk`` leaf is ``u_tx_burst.fifo[1149]``,
and every leaf is balanced to it.

The detailed route of pass16a stopped in the antenna repair on the global
routes::

    [INFO GRT-0015] Inserted 3863 diodes.
    [ERROR GRT-0183] Net core_clk_clk_l1_29_net: heap underflow during 3D maze routing.

The net joins a branch buffer at (3450, 1104) um to four delay cells in
the rows just above the north macro row. The same repair on that
checkpoint stopped again with clocks allowed on met2 to met4, and passed
with met1 to met4. Holding the clock nets with ``set_dont_touch`` stopped it
with ODB-0373, because the repair adds diodes to them. The detailed-route
stage now lets its antenna repairs reroute clocks on met1 to met4. pass17
passed the same step with clocks on met3 and met4.

One site of padding (pass18, from the same floorplan) gave less of both:
the first global route overflowed 985 times (met3 507, met4 471), setup
after the trees and repair was -1.309 ns (TNS -7.57 ns), ``core_clk``
insertion 3.665 ns in func and 5.442 ns in shift, and the skew across the
five domains 0.645 ns at ss. It was stopped after its first global route.
Taking 0.5 of met1 on pass17's padded placement, with the other layers at
0.2, still overflowed 11,565 times (met1 2,249, met2 3,534, met3 3,188,
met4 2,594) in a 54-minute first route.

The placer now pads every cell by two sites, the branch level is 16
leaves within 1000 um, and the adjustments stay at 0.2. The early sign-off
run on pass17's placed database passes lock, exceptions (3 of 3),
constrained (19 of 19), sdc (26 of 26) and placement, and the floorplan
check passes.

Detailed route of pass17
------------------------

pass17's detailed route runs with the stage as it stood on 29d11d8, with
clocks on met3 and met4 in the antenna repair, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - pass13 violations
     - pass13 time
     - pass17 violations
     - pass17 time
   * - 0
     - 198,024
     - 37.2 min
     - 156,998
     - 19.7 min
   * - 1
     - 151,722
     - 42.2 min
     - 111,073
     - 20.4 min
   * - 2
     - 142,491
     - 50.8 min
     - 101,551
     - 20.5 min
   * - 3
     - 47,766
     - 57.7 min
     - 16,170
     - 21.2 min
   * - 4
     - 21,464
     - 23.8 min
     - 2,924
     - 6.0 min
   * - 5
     - 13,546
     - 14.2 min
     - 1,280
     - 4.2 min
   * - 6
     - 10,200
     - 12.5 min
     - 946
     - 2.8 min
   * - 7
     - 8,437
     - 12.5 min
     - 741
     - 1.8 min
   * - 8
     - not reached
     - none
     - 689
     - 2.0 min

After the fourth pass the 15,263 violations that the report lists lie in
the north band (y 1000 to 1450 um), most between x 2500 and 4500 um, and
the west block holds under 900 of them. The whole first route took
1 h 39 min, where pass13 had taken 4 h 23 min to reach pass 7. Its last
pass left 689 violations (met1 350 shorts and 68 spacing, met2 150 and
35, met3 43 and 21, met4 17 and 3, 2 mcon cut spacing), and the antenna
check found 585 nets and 776 pins over the ratio::

    [INFO ANT-0002] Found 585 net violations.
    [INFO ANT-0001] Found 776 pin violations.

The stage's antenna round inserted 1,080 diodes, and its second route was
stopped by hand in pin access before the stop, so no routed checkpoint of
pass17 was written.
