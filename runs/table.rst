Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ci-first
     - 11bfc0d
     - global placement
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - 45.99% of a 7.217 mm2 core; cells 0.760 mm2, macros 2.480 mm2
   * - placed-first, first floorplan
     - work tree on 11bfc0d
     - global route, stopped by GRT-0228
     - not reported
     - not reported
     - not reported
     - not reported
     - not run
     - 49% of a 7.217 mm2 core after placement
   * - placed-first
     - work tree on 11bfc0d
     - detailed placement and global route
     - -6.590 (core_clk, ss, ideal clocks)
     - -6759.2 (all groups, ss)
     - +0.05 at ff
     - 141,280 after ten rounds
     - not run
     - 3.537 mm2 with macros, 49% of a 7.217 mm2 core
   * - cts-own-tree (development, on the placed-first database)
     - work tree on 31440d0
     - clock trees and timing repair
     - -0.48 (core_clk, ss, placement parasitics, after repair of 10% of endpoints)
     - -20.2 (core_clk endpoints repaired)
     - 3,455 hold buffers in func, 54 in shift
     - not routed
     - not run
     - 49% of the core after placement
   * - placed-spread
     - d3426c1 (RTL 31440d0)
     - clock trees and timing repair; global route stopped by hand
     - -11.86 (core_clk, ss, ideal clocks); -6.68 after the trees and repair
     - -8594.1 (core_clk, ideal clocks); -5460.0 after repair (all groups)
     - 300 hold buffers in func (worst -2.15 left), 86 in shift
     - 699,210 after ten rounds (demand 91% of met1 to met4)
     - not run
     - 45.96% at floorplan of a 7.271 mm2 core; 52% after repair
   * - placed-compact
     - 546d2db (RTL 31440d0)
     - detailed placement and a ten-round global route
     - -6.94 (core_clk, ss, ideal clocks)
     - -2758.3 (core_clk)
     - +0.17 at ff except spi_tsclk outputs (-0.48)
     - 136,659 after ten rounds (demand 44%)
     - not run
     - 44.9% at floorplan of a 7.271 mm2 core; 49% after placement
   * - placed-040
     - b261607 (RTL 31440d0)
     - clock trees and repair in both modes; ten-round global route of the detailed placement
     - -5.85 (core_clk, ss, ideal clocks); -2.23 after the trees and repair of 10% of endpoints
     - -1335.2 (core_clk, ideal clocks); -27.0 over the repaired endpoints
     - 2,692 hold buffers in func (spi_tstat[1] -4.79 left, both corners loaded), 229 in shift
     - 126,767 after ten rounds (met1 demand 63.5%)
     - not run
     - 45.96% at floorplan of a 7.271 mm2 core; 50% after repair
   * - placed-gaps, wider gaps
     - 56a942f (RTL 0a62b91)
     - detailed placement and a ten-round global route
     - -7.62 (core_clk, ss, ideal clocks)
     - -2223.7 (core_clk)
     - -0.51 at ff on the spi_tsclk outputs, ideal clocks
     - 136,636 after ten rounds
     - not run
     - 45.95% at floorplan of a 7.270 mm2 core; 49% after placement
   * - placed-gaps, spread without keep-out
     - work-tree commit on 56a942f (density 0.30, no keep-out)
     - detailed placement; global route stopped by GRT-0229 in its first round
     - -3.54 (core_clk, ss, ideal clocks, placement estimate)
     - -537.2 (core_clk)
     - not read
     - not known
     - not run
     - 45.95% at floorplan; 49% after placement
   * - trees-499eb43
     - 499eb43 (RTL 0a62b91)
     - clock trees and repair in both modes
     - -1.04 (core_clk, ss, placement parasitics, after repair of 10% of endpoints)
     - -10.8 over the repaired endpoints (29 failing)
     - 362 functional hold buffers (ff alone, met), 240 in shift (met); 0.59% of cell area
     - not routed
     - not run
     - 45.95% at floorplan; 49.4% after repair
   * - trials-size, 24 channels
     - work tree on b9c0250 with N_CHAN = 24
     - detailed placement and a ten-round global route
     - -5.41 (core_clk, ss, ideal clocks)
     - -600.5 (core_clk)
     - not read
     - 67,227 after ten rounds
     - not run
     - 46% at floorplan of a 5330.9 x 1351.8 um die
   * - trials-size, 40% outline
     - work tree on b9c0250 with a starting utilization of 40%
     - detailed placement and a ten-round global route
     - -5.87 (core_clk, ss, ideal clocks)
     - -1562.7 (core_clk)
     - not read
     - 55,707 after ten rounds
     - not run
     - 39.99% at floorplan of a 8.401 mm2 core
   * - placed-n24, s4a
     - work tree on 4d48efb, N_CHAN = 24
     - detailed placement and a ten-round global route
     - -7.52 (core_clk, ss, ideal clocks)
     - -1180.8 (core_clk)
     - +0.18 at ff (core_clk)
     - 21,346 after ten rounds
     - not run
     - 45.94% at floorplan of a 5330.9 x 1351.8 um die
   * - placed-n24, s4b (area script)
     - as s4a, Yosys's own ABC script
     - detailed placement and a ten-round global route
     - -6.21 (core_clk, ss, ideal clocks)
     - -3128.0 (core_clk)
     - not read
     - 36,528 after ten rounds
     - not run
     - 45.94% at floorplan of a 5330.9 x 1351.8 um die
   * - placed-n24, s4c (keep-out lifted)
     - as s4a, east keep-out lifted
     - detailed placement and a ten-round global route
     - -4.10 (core_clk, ss, ideal clocks)
     - -939.5 (core_clk)
     - +0.18 at ff (core_clk)
     - 12,930 after ten rounds
     - not run
     - 45.94% at floorplan of a 5330.9 x 1351.8 um die
   * - placed-n24, s4d (read channel fenced)
     - as s4c, read channel fenced; commit 5d7412c
     - detailed placement and a ten-round global route
     - -4.51 (core_clk, ss, ideal clocks)
     - -1633.5 (core_clk)
     - +0.17 at ff (core_clk)
     - 1,686 after ten rounds
     - not run
     - 45.94% at floorplan of a 5330.9 x 1351.8 um die
   * - placed-n24, s4e (density 0.50)
     - as s4d, placement density 0.50
     - detailed placement and a ten-round global route
     - -3.43 (core_clk, ss, ideal clocks)
     - -799.9 (core_clk)
     - not read
     - 30,357 after ten rounds
     - not run
     - 45.94% at floorplan of a 5330.9 x 1351.8 um die
   * - trees-n24
     - 375f65c
     - clock trees and repair in both modes
     - -1.01 (spi_rclk, ss, placement parasitics)
     - -20.6 (all groups)
     - 396 functional hold buffers (ff alone, +0.053), 138 in shift (+0.040); 0.58% of cell area
     - not routed yet
     - not run
     - 49.6% after repair
   * - route-n24
     - 375f65c
     - global route with trees, thirty rounds, and setup repair; incremental route after repair not finished after an hour
     - -1.805 (core_clk, ss, global-route parasitics, 434 endpoints)
     - -243.3 (startpoint TNS reported by the repair)
     - not rechecked after the repair
     - 4,089 after thirty rounds
     - not run
     - 49.6% after the trees, +0.4% of area in the repair
   * - route-s5
     - 0c84257 (checkpoints of 375f65c up to the trees)
     - global route twice with repair between; detailed route stopped in its second pass
     - -3.30 (core_clk, ss, global-route parasitics after the second route)
     - -277.0 (ss)
     - not judged (both corners loaded)
     - 3,861 after thirty rounds; detailed route 155,169 violations after its first pass, 135,875 during the second
     - not written
     - 50% after repair
   * - placed-s5, flow-control strip
     - work tree on b6327a5 with the writer, decoder and tree changes
     - detailed placement and a ten-round global route
     - -6.96 (core_clk, ss, ideal clocks)
     - -676.5 (core_clk)
     - met at ss; spi_tsclk -0.59 at ff with both corners loaded
     - 35,284 after ten rounds
     - not run
     - 45.96% at floorplan of a 5334.6 x 1351.8 um die
   * - placed-s5, 46%
     - work tree on 1704b96 with the writer, decoder and tree changes
     - detailed placement and a ten-round global route
     - -5.22 (core_clk, ss, ideal clocks)
     - -452.5 (core_clk)
     - not read
     - 13,453 after ten rounds
     - not run
     - 45.96% at floorplan of a 5334.6 x 1351.8 um die
   * - placed-s5, 40%
     - as 46%, utilization setting 0.40
     - detailed placement and a ten-round global route
     - -4.31 (core_clk, ss, ideal clocks); spi_rclk -1.77
     - -255.8 (core_clk)
     - met at ss; spi_tsclk -0.12 at ff with both corners loaded
     - 198 after ten rounds
     - not run
     - 39.96% at floorplan of a 5734.8 x 1452.5 um die
   * - route-u40
     - content of 5bbd3a8
     - global route twice with repair between
     - -5.24 (core_clk, ss alone, global-route parasitics after the second route)
     - -123.8 (ss)
     - not judged (both corners loaded)
     - 1,555 after thirty rounds, 1,989 after the second route (met3 820, met4 1,047)
     - not run
     - 43% after repair
   * - placed-s6
     - work tree pass10 (main with the change of runs/placed-s6.rst)
     - trees and repair in both modes
     - -0.35 (core_clk, ss, placement parasitics after the trees); spi_rclk -0.12
     - -2.09 (ss)
     - +0.054 at ff (func), +0.019 (shift)
     - not routed
     - not run
     - 43% after repair
   * - route-s6
     - content of 5c42558 (RTL of runs/placed-s5.rst)
     - detailed route to zero violations; stopped by the antenna repair (DPL-0036)
     - not timed (no routed database written)
     - not timed
     - not timed
     - 1,989 (global route of runs/route-u40.rst)
     - 0 router violations after 27 iterations; 1,304 antenna nets
     - 43% after repair
   * - route-s6, new RTL
     - work tree pass10, content of f1f613b
     - global route twice with repair between
     - -11.26 (core_clk, ss alone, global-route parasitics); spi_rclk -0.37
     - -928.6 (ss)
     - not judged
     - 3,468 after thirty rounds, 3,451 after the second route (met3 1,128, met4 1,288)
     - not run
     - 43%
   * - trees-s7
     - work tree s7-cts, flow/cts.tcl of e9b07b5 on the placement of pass10
     - clock trees, before repair
     - not timed (targets only: func insertion 3.27 ns, skew 0.42 ns, SRAM lead -0.26 ns)
     - not timed
     - not judged
     - not routed
     - not run
     - 43.1%
   * - route-s7, pass10
     - 76e5f11 (62.1 um gaps, old tree)
     - detailed route, nine iterations and a three-iteration antenna round; post-route setup repair, its incremental route stopped by DRT-1231
     - -14.90 routed, ss alone (SPEF); -12.03 after the setup repair, before its incremental route
     - -1,799.0 routed; -936.2 after the setup repair
     - -0.988 at ss (ff not yet timed)
     - 3,451 (global route)
     - 7,854 router violations after iteration 8, 51,872 after the antenna round; 53 antenna nets
     - 43% after repair
   * - route-s7, pass12
     - 3a1741c (124.2 um gaps, read groups)
     - global route twice with repair between
     - -2.85 (ss alone, global-route parasitics)
     - -81.9
     - not judged
     - 1,623 first route, 1,836 after the second
     - not run
     - 43.34%
   * - route-s8, pass13
     - db03432 (124.2 um gaps, read groups, renamed port flops)
     - global route twice with repair between; detailed route to iteration 7, then stopped
     - -2.43 (ss alone, global-route parasitics)
     - -73.5
     - -0.85 at ss (spi_rdat inputs), -0.45 at ff (tsclk)
     - 1,305 first route, 1,536 after the second; no net across a macro
     - 8,437 router violations after iteration 7
     - 43% after repair
   * - route-s8, pass14
     - 656a4a0 (slew limit 0.5 ns on every pin)
     - clock trees and repair in both modes; stopped at global route
     - -3.66 after the trees and repair (ss, placement parasitics)
     - -65.5 (repaired endpoints)
     - 571 hold buffers, 0.42% of cell area
     - not routed
     - not run
     - 48.4% after the trees
   * - route-s8, pass15
     - 28d8940 (the whole flow of runs/route-s8.rst)
     - clock trees, repair in both modes, first global route; the repair at global route was running at the stop
     - -0.229 after the trees and repair (ss, placement parasitics)
     - -0.436
     - 0.049 at ss, 0.052 at ff; 712 hold buffers, 0.72% of cell area
     - 4,373 first route (met3 1,319, met4 2,962)
     - not run
     - 43.8% after the trees
   * - route-s9, pass16a, branches of 16 leaves
     - work tree on 29d11d8, from pass15's placement
     - global route with repair; detailed route stopped in antenna repair (GRT-0183)
     - -0.401 after the trees and repair; -7.10 at global route
     - -0.667; -140.4 at global route
     - 0.047 at ss, 0.052 at ff; 682 hold buffers, 0.69%
     - 1,231 first route, 1,344 after repair; 58,243 first route with adjustments 0.6 / 0.45 / 0.2 / 0.15
     - not run
     - 43.7% after the trees
   * - route-s9, pass16b, branches of 24 leaves
     - work tree on 29d11d8, from pass15's placement
     - clock trees and repair; global route stopped by hand
     - -0.683 after the trees and repair
     - -1.294
     - 0.058 at ss, 0.055 at ff
     - 54,737 first route with adjustments 0.6 / 0.45 / 0.2 / 0.15
     - not run
     - 44% after the trees
   * - route-s9, pass16c
     - pass16a's trees
     - first global route with adjustments 0.5 / 0.3 / 0.15 / 0.1, stopped by hand
     - not reported
     - not reported
     - not reported
     - 25,173 first route
     - not run
     - 44% after the trees
   * - route-s9, pass17, padded placement
     - work tree on 29d11d8 with this session's placement and tree settings, from pass15's floorplan
     - detailed route: first route done; its antenna round's second route stopped by hand
     - -0.442 after the trees and repair; -0.712 at global route
     - -2.477; -13.84 at global route
     - 0.057 at ss, 0.047 at ff; 1,031 hold buffers, 0.97%
     - 0 first route, 0 after repair
     - 156,998 after the first pass, 689 after the ninth (1 h 39 min); 585 antenna nets
     - 44.6% after the trees
   * - route-s10, cts10, undivided branch wires
     - work tree on 0ff5d44, from pass17's detailed placement
     - clock trees and repair in both modes
     - -0.332 after the trees and repair
     - -1.845
     - 0.060 at ss, 0.053 at ff; 1,051 hold buffers, 0.99%
     - not run
     - not run
     - 44.63% after the trees
   * - route-s10, cts10b, far branches four to a fan-out buffer
     - cts10 with a changed top of the tree
     - clock trees only
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - route-s10, rel10, ``make signoff`` from a clean clone
     - e9067a8
     - detailed route, stopped by hand after iteration 7
     - -0.332 after the trees and repair; -1.494 at global route
     - -1.845; -24.04 at global route
     - 0.060 at ss, 0.053 at ff; 1,051 hold buffers, 0.99%
     - 0 first route, 0 after repair
     - 166,028 after the first iteration, 965 after the eighth
     - 44.63% after the trees
   * - route-s10, pass17 routed again
     - pass17's work tree with the detailed-route stage of 94a070c
     - detailed route with its antenna round
     - not reported
     - not reported
     - pass17's
     - pass17's (0 and 0)
     - 125 after iteration 20 of the first route; 597 antenna nets; antenna round's route 5,291 after its fourth iteration
     - 44.6% after the trees

   * - route-s11, gr11, global route with layers by resistance
     - b6c10df (rel10's clock-tree checkpoint)
     - global route
     - -0.254 after the second route; -0.765 after the first
     - -5.47
     - not repaired at this stage
     - 0 and 0
     - not run
     - 45% (flow's design area)
   * - route-s11, rel10, ``make signoff`` from a clean clone
     - b6c10df to c86a799 (restarted at global route and at the antenna round)
     - antenna round, done in its third attempt (133 violations, 56 antenna nets)
     - 0 routed at ss and ff (flow timer); -0.254 at global route
     - 0 routed; -5.47 at global route
     - -0.108 at ss, -0.206 at ff routed (flow timer), before repair
     - 0 and 0
     - 136 after iteration 20; 593 antenna nets
     - 45% (flow's design area)
   * - route-s11, ant11, antenna round on pass17's routed database
     - c86a799's reroute.tcl
     - antenna round, routed
     - not reported
     - not reported
     - not reported
     - pass17's
     - 99 antenna nets, 176 diodes; 153 after iteration 20, 33 antenna nets left
     - pass17's
   * - route-s11, pass17 setup repair after routing
     - f7d8f80's eco.tcl, guide-based stripping
     - setup repair's route, stopped by a replaced script
     - -1.536 before the repair (flow timer)
     - -144.5 before the repair
     - 0.026 at ss before the repair
     - pass17's
     - 63,251 after iteration 0, 458 after iteration 20, 2 h 22 min at 4 threads
     - pass17's
   * - scan-in-pin, cts12, ``make cts`` at 4 threads
     - 3718f96 (the inputs of the stages up to the trees)
     - clock trees and repair in both modes
     - -0.332 (ss, placement parasitics)
     - -1.845
     - 682 functional hold buffers at ss and 73 at ff (0.060 and 0.053), 297 in shift (0.050); ``scan_in`` heads from the pin 0.888 at ss, 3.892 at ff
     - not routed
     - not run
     - 45% (flow's design area)
   * - fz, ``make route`` at 8 threads on a new machine
     - c492efe (RTL of f1f613b, flow of session 11)
     - detailed route, stopped by hand in iteration 8 when the RTL changed
     - -0.254 (ss, after the global route, as rel10)
     - not recorded
     - not recorded
     - none
     - 882 after iteration 7
     - as rel10
   * - layout-s13, rel12, ``make route`` and ``make eco`` at 8 threads from a clean clone (RTL before the end ring)
     - f6ca9da to global placement, 90ebeca after it (the same stage inputs), eco.tcl of 55c5fd3 for the post-route repair
     - post-route repair
     - -1.436 after the trees and repair; -1.313 at global route; -1.756 routed, extracted at ss, -1.001 after the setup repair; -4.429 after that step's route
     - -129.3; -104.8 at global route; -162.6 after the setup step's route
     - 0.043 at ss, 0.051 at ff in func, 0.041 in shift, each in its own session; 1,466 hold buffers, 1.07%; 0.078 at ss routed
     - 614 first route, 583 after repair
     - 156,892 after iteration 0, 0 after iteration 14; 0 after the antenna round (32 antenna nets left)
     - 43% after global placement, 46% at global route and routed
   * - layout-s14, rel13, ``make ci`` and ``make route`` at 8 threads from a clean clone (end ring read in one cycle)
     - b2f0f97 to the floorplan, 551c7f9 after it (the same stage inputs)
     - first global route, stopped there by hand when the RTL changed
     - -5.389 after the trees and repair (ring read)
     - -4,436.8 after the trees and repair
     - 0.060 at ss, 0.050 at ff in func, 0.050 in shift, each in its own session; 607, 61 and 272 hold buffers
     - 743 first route
     - not routed
     - 41.71% at the floorplan, 46% after global placement
   * - layout-s15, rel14, ``make views`` at 8 threads from a clean clone
     - b69c237 (RTL of 91c0d08)
     - first global route; repair at the global route under way when the session stopped, databases lost with the machine
     - -2.142 after the trees and repair; -3.821 on the first route's parasitics
     - -608.4 after the trees and repair
     - not recorded
     - 8,715 first route
     - not routed
     - 41.65% at the floorplan
   * - layout-s16, rel15, ``make`` to the global route at 8 threads from a clean clone
     - b69c237 (RTL of 91c0d08)
     - repair at the global route, stopped there by hand for the trunk run
     - -2.142 after the trees and repair (as rel14); -3.821 on the first route's parasitics
     - -608.4 after the trees and repair
     - 0.019 at ss, 0.050 at ff in func, 0.031 in shift, each in its own session; 900, 106 and 1,804 hold buffers
     - 8,715 first route (5,290 over macros); 1,564 on the placed database before the trees
     - not routed
     - 41.65% at the floorplan, 48% after the trees
   * - layout-s16, trunks, from rel15's placed database at 8 threads
     - 45d9cb8 (RTL of 91c0d08)
     - second global route
     - -2.225 after the trees and repair; -4.017 on the first route's parasitics, -4.265 after its repair, -4.947 on the second route's
     - -598.2 after the trees and repair; -564.6 after the repair at the global route, -1,043.8 on the second route's parasitics
     - as rel15 within a few buffers
     - 4,282 first route (3,461 over macros), 4,010 second route
     - not routed
     - as rel15
   * - layout-s16, rel16, sink queue copy from every slot's next value, from synthesis at 8 threads
     - a branch on e1cd439, not kept
     - first global route, stopped by hand
     - -3.218 after the trees and repair (``u_queue.pair`` -3.05)
     - -1,873.0 after the trees and repair
     - not recorded
     - not recorded
     - not routed
     - 41.77% at the floorplan
   * - layout-s16, rel17, builder region on the trunks, from rel15's synthesis at 8 threads
     - a branch on 45d9cb8, not kept
     - first global route, stopped by hand (the ``core_clk`` multiplexer had joined the builder's region)
     - -3.159 after the trees and repair
     - -2,112.4 after the trees and repair
     - not recorded
     - not recorded
     - not routed
     - 41.65% at the floorplan
   * - layout-s16, rel18, sink queue copy on the clock trunks, ``make`` from synthesis at 8 threads
     - 1de753f
     - second global route (global_route.odb)
     - -1.610 after the trees and repair; -2.648 on the first route's parasitics, -1.088 after its repair, -1.229 on the second route's
     - -89.2 after the trees and repair; -54.2 on the second route's parasitics
     - 0.033 at ss, 0.050 at ff in func, 0.042 in shift, each in its own session; 895, 127 and 1,018 hold buffers
     - 255 first route (met4 162), 440 second route (met4 247)
     - not routed
     - 41.82% at the floorplan, 48% after the trees
   * - layout-s17, rel19, rel18 repeated from synthesis at 8 threads, detailed route at 14
     - 1de753f (RTL), 496979a (flow)
     - detailed route, stopped in iteration 2 before the landing
     - -1.610 after the trees and repair; -1.229 on the second global route's parasitics (as rel18)
     - -89.2 after the trees and repair; -54.2 on the second route's parasitics
     - 0.033 at ss, 0.050 at ff in func, 0.042 in shift; 895, 127 and 1,018 hold buffers
     - 440 second global route (as rel18)
     - 243,315 after iteration 0, 167,984 after iteration 1 (router)
     - 41.82% at the floorplan
