Slew limits, clock leaves and routes across the macros
======================================================

Three findings of the first routed sign-off run (runs/signoff-s7.rst) were
traced on pass13, a work tree on commit db03432 (124.2 um macro gaps, read
groups, the synthesis and stitching fixes of runs/signoff-s7.rst), at its
clock-tree checkpoint with placement parasitics, and on the routed pass10
database.

Slew at data pins
-----------------

The constraints limited the slew of core_clk and scan_clk data to 0.5 ns
with ``set_max_transition -data_path`` on the clocks. Sign-off applies that
limit at every pin of those paths and found 68,850 pins over it. Timing
repair reads no limit that is set on a clock, so the flow repaired to the
Liberty default of 1.5 ns. On pass13's tree at ss, 86,404 data pins lay
between 0.5 and 1.11 ns (median 0.81 ns).

Two nets were far worse::

    Pin                                    Limit    Slew   Slack
    u_fc_clk_mux.u_mux/S                    0.50    7.09   -6.59 (VIOLATED)
    scan_mode_buffer350/X                   0.50    6.99   -6.49 (VIOLATED)
    scan_en_buffered351_tree2_21055/A       0.50    5.83   -5.33 (VIOLATED)
    buf_wr_data[70]/SCE                     0.50    4.72   -4.22 (VIOLATED)

Both scan controls are held by case analysis in each mode, and the
resizer skips held nets, so their buffer trees were never repaired.

Fix (commit c9928b6): the limit of 0.5 ns is set on the design, and the
design-repair stage lifts the case analysis on ``scan_en`` and
``scan_mode`` while it runs. ``repair_design`` on pass13's clock-tree
checkpoint with the design limit and the controls free:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slew violations found
     - 12,980 nets
     - 199 pins left, all on clock nets, which the resizer does not touch
   * - cells resized, buffers added
     -
     - 12,199, 9,239
   * - design area
     - 3,520,681 um2, 43%
     - 3,725,465 um2, 46% (+5.8%)
   * - run time
     -
     - 97 s

The 199 pins left are branch wires of the ``core_clk`` tree (1.15 ns on a
4 mm branch) and the divided clock's first wire, which the divider's small
output buffer drove at 2.15 ns. The clock-tree stage now repeats branch
wires beyond 2 mm and drives the divided clock from a buffer beside the
divider.

Clock-pin slew at tt
--------------------

Sign-off holds every register clock pin to 150 ps at tt. On pass13's tree
with placement parasitics, 14,195 of 16,223 clock pins were over, the worst
332 ps at ``buf_rd_data[31]/CLK``. The slew at the pins equals the slew at
the leaf buffer's output within a few ps, so the leaf's load sets it, not
the wire's resistance:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers
     - Half-perimeter (um)
     - Slew at tt (ps)
   * - compact leaves
     - 35 to 36
     - 117 to 142
     - 131 to 148
   * - compact leaves
     - 37
     - 126 to 147
     - 151 to 157
   * - gated leaves of the crossing FIFO (cut by fanout alone)
     - 33 to 34
     - 512 to 712
     - 251 to 311
   * - a read group
     - 33
     - 1,108
     - 332

Of 583 leaves, 469 were over. The ungated leaves now hold at most 24
registers within 200 um, the gated leaves are cut the same way, and the
branch level stays at 8 within 600 um (commit c9928b6). The read groups
keep one leaf for their SRAM pair and 32 capture registers, so their slew
is not yet addressed.

Routes across the north-row macros
----------------------------------

The 4,333 faults that LVS reported at the 2 KB SRAMs of pass10 are signal
wires inside the macros, 108 to 185 um in from the edges of
``u_buffer.u_b1s2.u_macro``, not at the edges. The LEF obstructions cover
every met1 and met2 shape of the macro's GDS, and the GDS and DEF agree on
origin and orientation. The global route had taken 42 nets over the
north-row macros (28 over b1s2, 9 over b1s1, 5 over b1s3), through tiles of
zero capacity that ``-allow_congestion`` kept, and the detailed router left
them as shorts. After iteration 8 its report listed 266 met1, 296 met2, 123
met3 and 22 met4 shorts against b1s2, and the met1 count had not fallen
since iteration 3. A typical net joins a repeater in the north band
(y 1,148 um) to one in the read channel (y 617 um), straight across the
slice.

The global-route stage now lists such nets (commit b98d922). On the
global-route checkpoints of earlier passes it counts 42 nets in pass10
(62.1 um gaps), 5 in pass12 (124.2 um gaps) and 2 in pass9.
