Wider macro gaps, and a spread without the keep-out
===================================================

Two placements tested the diagnosis of runs/placed-040.rst, that nets
crossing the macro rows overflowed the 62 um gaps. Both start from RTL
0a62b91 (100,215 cells) and stop after ``make report`` on the detailed
placement; their flow runs went no further.

* Wider gaps (commit 56a942f): 151.8 um between macros, keep-out from
  2300 um east of the middle, density 0.40.
* Spread (a work-tree commit on 56a942f, not on main): the same gaps, no
  east keep-out, density 0.30.

.. list-table::
   :header-rows: 1

   * - Figure
     - 62 um gaps (placed-040)
     - Wider gaps
     - Spread
   * - HPWL after detailed placement
     - 7.6 m
     - 7.7 m
     - 8.6 m
   * - overflow after ten rounds
     - 126,767
     - 136,636 (met1 71,231, met2 26,609, met3 30,893, met4 7,903)
     - not known: the router stopped in its first round
   * - share of listed overflow over the macros
     - 70%
     - 70%
     - not known
   * - core_clk WNS / TNS at ss, ideal clocks
     - -5.85 / -1335.2 ns (routed estimate)
     - -7.62 / -2223.7 ns (routed estimate)
     - -3.54 / -537.2 ns (placement estimate)

The wider gaps changed nothing: the overflow over the macros now lies
mostly within 100 um of the north row's top edge, under the north band,
so the nets are not crossing the rows but spilling out of the band itself.
A count of the nets that span a vertical cut through the wider-gap
placement shows why. At every cut between 2000 and 3400 um from the west
edge, 714 to 730 nets have all their pins in the north band and 73 to 82
more have some there, against about 700 horizontal tracks in the 261 um
band (met1 and met3, after the adjustments and the rails). The read
channel carries 373 to 483 nets with all their pins in it, against about
350 tracks in its 121 um. The gaps stay at the plan's 60 um (commit after
56a942f), and the cure must lower that horizontal demand or give the bands
more height.

The spread placement's router stopped with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (124, 193) usage=65535 limit=2200

in its first round of rip-up, at a tile near the north edge 855 um from
the west edge. The usage is the largest 16-bit value, so a counter wrapped
inside the router; that was not pursued further. Its timing comes from
placement estimates and is not comparable with the other two columns.

The congestion map of the wider-gap placement is
runs/placed-gaps-congestion.png.
