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

Global route of pass13
----------------------

pass13 ran from its stitch stage to the global-route checkpoint with
``make NUM_THREADS=8 build/flow/global_route.odb`` (the stitched database
came out identical to the one before db95ad8, so the stages up to the
clock trees kept their checkpoints).

.. list-table::
   :header-rows: 1

   * - Figure
     - pass12 (3a1741c)
     - pass13 (db03432)
   * - overflow, first route
     - 1,623
     - 1,305 (met1 2, met2 20, met3 473, met4 810)
   * - overflow after repair and the second route
     - 1,836
     - 1,536 (met1 3, met2 17, met3 483, met4 1,033)
   * - nets routed across a macro
     - 5 (4 over b1s2, 1 over b1s1)
     - 0
   * - setup WNS and TNS, ss alone, global-route parasitics
     - -2.85 ns, -81.9 ns
     - -2.43 ns, -73.5 ns
   * - wire length
     - 11,977,806 um
     - 11,292,050 um

The worst setup path runs from ``u_regs.xon[5]`` to
``u_sched.applied_bytes[8]`` and spends 2.03 ns in one buffer that drives
0.77 pF of wire, so the eligibility logic of the scheduler is spread over
several millimetres. The first route's congested tiles lie in the north
band (vertical at x 1,000 to 2,000 um, y 1,000 to 1,200 um; horizontal at
x 2,500 to 4,000 um, y 1,000 to 1,400 um), and the largest overflow of any
tile edge is 7 tracks.

Clock trees with smaller leaves
-------------------------------

The clock-tree stage of commit c9928b6 (leaves of 24 within 200 um, branch
wires repeated beyond 2 mm) was run on pass13's placed database in a
scratch folder, followed by the shift-mode repair without the functional
repair, and measured with scripts/targets.py and a slew script, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass12 tree (64 within 600 um)
     - c9928b6
     - muxes of spi_rclk and fc_clk at their registers (656a4a0)
   * - register clock pins over 150 ps at tt
     - 14,195 of 16,223 (pass13)
     - 135, all SRAM capture registers, worst 331 ps
     - 135
   * - clock-tree pins over 0.5 ns at ss, func
     - not measured
     - 191, worst 0.651 ns
     - 154, worst 0.666 ns
   * - core_clk insertion, func, ss, latest and mean
     - 3.398 ns latest (pass12)
     - 3.575, 3.380 ns
     - 3.564, 3.367 ns
   * - core_clk insertion from scan_clk, shift, ss
     - 5.67 ns (pass12)
     - 5.902 ns
     - 5.348 ns
   * - skew across the five domains in shift, ss and ff
     - 0.78 and 0.24 ns (pass12)
     - 0.690 and 0.276 ns
     - 0.584 and 0.265 ns
   * - shift arrival before matching: tsclk, pclk, fc_clk, spi_rclk, core_clk
     - not measured
     - 3.05, 2.90, 5.85, 5.80, 4.33 ns
     - 2.92, 2.75, 3.61, 5.32, 4.13 ns

In shift the spi_rclk domain now sets the match at 5.49 ns: 2.14 ns of
scan-clock wire to its mux and 3.36 ns of its own tree, of which the three
buffer levels below the clock gates of the crossing FIFO's entries take
1.61 ns. Without the matching delays core_clk's registers see the shift
clock about 4.1 ns after ``scan_clk``, since the port and the scan clock's
root buffer add about 0.6 ns ahead of the mux, so no placement of the
muxes brings shift insertion to 3.5 ns.

With the smaller leaves core_clk has 146 branches, so its 12-to-a-buffer
fan-out took two stages. Sixteen to a buffer (commit 7c2cdab) kept one
stage but loaded the mux with ten buffers (0.68 ns against 0.39 ns), and
the latest leaf before balancing came 0.13 ns later (3.705 against
3.575 ns). Commit 277d1f7 returns to 12. In every run the latest register
sits behind a balancing delay cell: a leaf of a few registers gets a
``clkdlybuf4s50_1`` whose delay in front of a lightly loaded leaf buffer,
together with the slower edge it gives that buffer, exceeds the 1.02 ns
that the balancing assumes, so balancing overshoots the latest leaf by up
to 0.1 ns.

A trial to bring the read groups' clock pins under 150 ps at tt hung each
group's capture registers from leaf buffers of their own below the group's
leaf, and its ``clk1`` pins from a ``clkbuf_1`` and a buffer, so that the
registers still took the edge first. Balancing times a read group's leaf at
its SRAM pins, and with the two extra stages the latest read group reached
3.871 ns before balancing, against 3.705 ns, so every other leaf would have
been delayed by that much more. The trial was not kept. The 135 capture
registers stay over the limit until the read groups take their taps from a
shallower level of the tree.

Hold at ss before routing
-------------------------

Functional hold was repaired at ff alone, in a session of its own. At ss
the global-route checkpoint of pass13 still missed hold (ss alone,
global-route parasitics)::

    spi_rclk  -0.851   spi_rdat[61] to u_spi4_rx.u_decode.in_data[61]
    tsclk     -0.799
    fc_clk    -0.069

The input registers of the SPI-4.2 sink see spi_rclk 3.15 ns after the pin
at ss (mux, fan-out buffer, branch, branch buffer, two balancing delay cells
and the leaf), while their data may change 1.0 ns after it. The ff round had
put one ``dlygate4sd3_1`` (1.0 ns at ss) on each input, half of what ss needs.
The hold stage now repairs ss and then ff, each corner in a session of its
own (commit 333442f). The post-route repair still repairs hold at ff
alone.

Where core_clk's insertion goes
-------------------------------

With the tree of commit 277d1f7 on pass13's placement, the latest
``core_clk`` leaves before balancing sit at the two ends of the strip::

    leaf                 registers  x, y (um)    mean arrival at ss (ns)
    core_clk_clk_l0_7    2          368, 658     3.564
    core_clk_clk_l0_5    2          176, 557     3.559
    core_clk_clk_l0_554  19         5697, 603    3.544
    core_clk_clk_l0_553  18         5656, 603    3.524

Each hangs from a branch of more than 2 mm with a repeater, below the mux
and two fan-out stages. The root stands at x 2,868 um on the north edge,
so these registers lie 2.8 to 3.5 mm of route from it. The plan keeps every
``core_clk`` register within about 2.0 mm (design review, case R8), which
the placement does not hold: the placer puts the Interlaken output
registers beside their east-edge ports and a few registers of the crossing
FIFO's core side beside the SPI-4.2 sink. Of the 146 branches, 67 are
longer than 2 mm. Keeping the ``core_clk`` registers between x 870 and
4,870 um, or giving the longest branches a tap one fan-out stage higher,
are the candidates for the next pass; neither has been run.

A slew limit of 0.5 ns on every pin (pass14)
--------------------------------------------

pass14 is a work tree on commit 656a4a0, run from synthesis with
``make NUM_THREADS=7 build/flow/global_route.odb``: the design-level limit
of 0.5 ns, the repaired scan controls, leaves of 24 registers, branch wires
repeated beyond 2 mm, the spi_rclk and fc_clk muxes at their registers,
and 16 branches to a fan-out buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass13 (limit 1.5 ns in repair)
     - pass14 (limit 0.5 ns)
   * - buffers added by repair in global placement and in the repair stage
     - 4,820 and 1,074
     - 23,929 and 6,447
   * - design area after the repair stage
     - 3,493,355 um2, 43%
     - 3,871,122 um2, 47%
   * - setup WNS after the trees, before and after repair (ss, placement parasitics)
     - -3.664 and -0.068 ns
     - -4.735 and -3.662 ns
   * - design area after the trees and repair
     - 3,521,437 um2, 43%
     - 3,955,042 um2, 48%

The worst path of pass14 after repair runs from ``u_regs.xon[9]`` to
``u_rd_seq.next_burst[10]`` through three chains of 6 to 11 repeaters of
0.22 to 0.28 ns each, which the tighter limit puts about every 250 um.
The limit returns to 1.5 ns, the cell library's own, set on the design
(commit d8174de). The flow still repairs the SRAM address and mask
pins to the views' default of 0.5 ns: on pass13's tree the worst of them
was 0.47 ns at ss. The branch wires are again repeated only beyond 4 mm,
since the 1.15 ns of slew on a 4 mm branch is within the library's limit.
The scan-control repair, the scan-port budgets and the SCD bounds stay.

The early sign-off run (``signoff run --early``) on pass14's placed
database, with the constraints of commit 578dbcf, passed lock, exceptions
(3 of 3), constrained (19 of 19), sdc (26 of 26) and placement: the two
constraint checks that failed on pass10 pass now.

Targets of pass14 on its shift-repaired checkpoint (``scripts/targets.py
--database build/flow/post_cts_shift.odb``, placement parasitics), the
first full-flow run of the muxes at their registers and of the shift
clock's separate wires::

    insertion_func_core_clk_max_ss     3.686 ns   3.5  FAIL
    skew_func_core_clk_ss              0.413 ns   0.6  PASS
    skew_func_spi_rclk_ss              0.364 ns   0.6  PASS
    insertion_shift_core_clk_max_ss    5.696 ns   3.5  FAIL
    skew_shift_scan_clk_ss             0.529 ns   0.6  PASS
    skew_shift_scan_clk_ff             0.223 ns   0.6  PASS
    sram_capture_lead_ss              -0.261 ns   0.0  PASS
    sram_capture_lead_ff              -0.080 ns   0.0  PASS
    hold_buffer_share                  0.420 %    8.0  PASS
    utilization                       48.420 %   56.0  PASS

Shift skew across the five domains is met at both corners for the first
time. Both insertion figures stay missed: pass14 carries the repeated
branch wires and 16 branches to a fan-out buffer, which the scratch runs
above put at 0.13 to 0.17 ns each.

Timing views
------------

flow/views.tcl ran for the first time, on pass10's routed database and its
SPEF, one corner a session: both Liberty views were written, 551 timing
arcs on 383 pins at ss, in about five minutes each. The run warned that
the SPEF names no parasitics for the port nets whose flops bore the port
names, the fault that synthesis has since mended. The views now drive the
inputs ideally (commit d9d709f), since the timing model would otherwise
count the constraints' ``buf_4`` driving cell into every input arc, and the
top adds its own driver.

Placement that sets the critical paths
--------------------------------------

The worst paths of pass13 and pass14 start at the second stage of the XON
synchronizer (named ``u_regs.xon`` in the netlist) and cross the strip
more than once on their way through the scheduler's eligibility logic to
``u_sched`` or ``u_rd_seq``. The synchronizer's flops stand beside the
flow-control receiver at the north-east (x about 5,300 um). The crossing
into them is bounded at 12.86 ns, so the whole synchronizer could stand
elsewhere and take the long wire on the crossing side. A scratch trial on
pass13's placed database (ss, ideal clocks, placement parasitics) moved
its 48 flops to the centre of the scheduler's 1,608 registers
(x 4,182 um, y 1,236 um), legalized and repaired the design: WNS went
from -3.123 to -3.981 ns and TNS from -80.8 to -115.3 ns, since the XON
bits also feed the burst builder and the register file. The trial was not
kept. The ``core_clk`` register range above has not been tried.

Pass15: the whole flow of this record
-------------------------------------

pass15 is a work tree on commit 28d8940, whose flow, constraints and
scripts are those of main at the end of this record. It ran from synthesis
with ``make NUM_THREADS=7 build/flow/global_route.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass13 (db03432)
     - pass15 (28d8940)
   * - buffers added in global placement and in the repair stage
     - 4,820 and 1,074
     - 4,793 and 1,086
   * - core_clk branches, fan-out stages
     - not recorded
     - 144, one stage
   * - setup WNS after the trees, before and after repair (ss, placement parasitics)
     - -3.664 and -0.068 ns
     - -2.276 and -0.229 ns
   * - worst hold after the hold rounds
     - 0.061 ns (ff alone)
     - 0.049 ns at ss, 0.052 ns at ff
   * - design area after the trees and repair
     - 3,526,902 um2, 43%
     - 3,581,587 um2, 44%

Targets on its shift-repaired checkpoint (``scripts/targets.py --database
build/flow/post_cts_shift.odb``, placement parasitics)::

    insertion_func_core_clk_max_ss     3.502 ns   3.5  FAIL
    skew_func_core_clk_ss              0.399 ns   0.6  PASS
    skew_func_spi_rclk_ss              0.364 ns   0.6  PASS
    skew_func_fc_clk_ss                0.290 ns   0.6  PASS
    insertion_shift_core_clk_max_ss    5.401 ns   3.5  FAIL
    skew_shift_scan_clk_ss             0.529 ns   0.6  PASS
    skew_shift_scan_clk_ff             0.248 ns   0.6  PASS
    sram_capture_lead_ss              -0.261 ns   0.0  PASS
    sram_capture_lead_ff              -0.079 ns   0.0  PASS
    hold_buffer_share                  0.720 %    8.0  PASS
    utilization                       43.790 %   56.0  PASS

The 135 scheduled offsets lie between -0.348 and -0.186 ns at ss. At tt,
135 of 16,223 register clock pins are over 150 ps, all capture registers
of the read groups (worst 330 ps at ``buf_rd_data[31]/CLK``); the rest lie
under 150 ps. core_clk insertion misses its target by 2 ps before routing.

The first global route of pass15 overflows far more than pass13's::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1374281        552793           40.22%             2 /  1 / 51
    met2           1312667        419384           31.95%             0 /  1 / 41
    met3            940904        312034           33.16%             5 /  0 / 1319
    met4            609228         93786           15.39%             1 /  8 / 2962
    Total          4237080       1377997           32.52%             8 / 10 / 4373

against 1,305 in pass13. The congested tiles lie around the ``core_clk``
root (horizontal, x 2,000 to 4,000 um, y 1,000 to 1,400 um) and in the
gap below it down to the read channel (vertical, x 2,500 to 3,000 um,
y 600 to 800 um). With leaves of 24 registers ``core_clk`` has 144
branches, and each branch is an undivided wire on met3 and met4 from a
buffer beside the mux, so 144 long clock wires leave one spot. The next
pass should cut the branch count back to that of the 64-register leaves
(larger groups at the branch level) while keeping the small leaves; it has
not been run.

Detailed route of pass13
------------------------

pass13 went on from its global-route checkpoint with ``make
NUM_THREADS=8 gds``. The stage repaired antennas on the global routes
(825 jumpers on 695 nets and 3,504 diodes, then 105 jumpers and 77 diodes,
then 5 and 16), filled the rows and started the router. Violations after
each iteration, against pass10's (62.1 um gaps, old tree, 11 threads):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - pass10
     - 207,873
     - 160,259
     - 150,858
     - 53,919
     - 24,673
     - 15,248
     - 11,952
     - 10,415
   * - pass13
     - 198,024
     - 151,722
     - 142,491
     - 47,766
     - 21,464
     - 13,546
     - 10,200
     - 8,437

Iteration 0 took 37 minutes at 8 threads. After iteration 1 the markers
lay mostly in the SPI-4.2 sink at the west end (x 0 to 1,000 um,
y 400 to 1,200 um) and in the north band around the ``core_clk`` root.
Iteration 8 and the antenna round were still running when the run was
stopped, so no routed database of pass13 was written.
