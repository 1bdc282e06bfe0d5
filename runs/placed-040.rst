Placement at density 0.40
=========================

This run took commit b261607 (RTL 31440d0, 101,070 cells) through the
clock trees and the repair in both modes at ``NUM_THREADS`` = 8, with
``make report`` on its detailed placement. It differs from the compact run
(runs/placed-compact.rst) in the target density of global placement, 0.40
for 0.55, and in the functional constraints, which now drop the checks at
every SCD pin. The pictures are runs/placed-040.png and
runs/placed-040-congestion.png.

The cells now fill the whole north band, the west block, most of the read
channel and part of the south channel. Global placement took 35 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact run (0.55)
     - This run (0.40)
   * - HPWL after detailed placement
     - 6.5 m
     - 7.6 m
   * - demand over resources on met1 after ten rounds
     - 54.1%
     - 63.5%
   * - overflow after ten rounds
     - 136,659
     - 126,767 (met1 60,539, met2 26,587, met3 29,572, met4 10,069)
   * - core_clk WNS / TNS at ss, ideal clocks
     - -6.94 / -2758.3 ns
     - -5.85 / -1335.2 ns
   * - spi_rclk WNS / TNS
     - -4.31 / -263.7 ns
     - -1.65 / -34.1 ns
   * - hold at ff, ideal clocks
     - -0.48 ns (spi_tsclk group)
     - -0.53 ns (spi_tsclk group, 2 endpoints)

Spreading lowered the peak density but lengthened the wires, so the
overflow fell by 7% only. The router's congestion report shows why: of the
overflow that it lists (its first 20,000 tiles), 70% lies in tiles of zero
capacity over the macros (22,290 against 9,620 elsewhere), and the same
share held on the compact run. The macros block met1 to met4, and a net
that crosses a macro row and finds no room in a 62 um gap is routed across
the macro. Each such crossing costs about 60 tiles of overflow. A count of
the detailed placement's nets by the zones of their pins found about 700
nets between the north band and the read channel or south channel, against
roughly 120 vertical tracks in each gap. The fix that followed, in commit
0a62b91, widens the gaps to 151.8 um.

After the trees, repair in func found 1,037 failing endpoints, worked on a
tenth of them and left 45, worst ``u_regs.sel_quantum[8]/D`` at -2.23 ns:
the register file's channel select, a chain of 32 priority stages in
synthesis, which commit be60a65 replaced by a direct index. Hold repair in
func inserted 2,692 buffers and left ``spi_tstat[1]`` at -4.79 ns, read
with both corners loaded. In shift, hold repair inserted 229 buffers and met
the margin.

Hold read at one corner
-----------------------

Read with the fast corner alone, as sign-off reads it, the trees of this
run (before any hold repair) miss hold on 172 endpoints: 133 SPI-4.2 data
captures (worst -0.16 ns), 34 core_clk to tsclk fetches (worst -0.93 ns)
and the two status outputs (-0.24 ns). With both corners loaded the flow
saw up to -4.79 ns on the last two groups, because the divided clock then
takes the slow corner's latency up to its divider at the fast corner too.
Commit 56a942f moves functional hold repair into a session of its own
with the fast corner alone (flow/hold.tcl). Run again from this run's
trees (work tree on 56a942f), setup repair gave the same figures, and:

.. list-table::
   :header-rows: 1

   * - Functional hold repair
     - Buffers
     - Worst hold slack left
   * - both corners loaded
     - 2,692
     - -4.79 ns (spi_tstat[1])
   * - fast corner alone
     - 354
     - +0.052 ns

Thirty rounds, and the stock layer adjustments
----------------------------------------------

The flow's own global route of this run, thirty rounds at the adjustments
of flow/routing.tcl (0.45, 0.35, 0.15 and 0.15 on met1 to met4), ended
worse than the report's ten rounds: 147,938 overflows with 15.6 m of wire.
The run was stopped there. The same database routed with 0.2 on every
layer, the platform's stock value, in a session of its own (global route
only, thirty rounds) gave::

    met1   1138247   658782   57.88%   7 / 1 / 27037
    met2   1100900   565963   51.41%   1 / 8 / 28768
    met3    792954   308068   38.85%   9 / 1 / 12998
    met4    510560    94088   18.43%   2 / 4 /  4880
    Total  3542661  1626901   45.92%  19 / 14 / 73683

Half the overflow remains, and 77% of the listed part still lies over the
macros, so the adjustments were not the cause and stay as they are.
