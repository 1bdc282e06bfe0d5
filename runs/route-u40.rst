Global route on the 40% outline
===============================

``make route`` at ``NUM_THREADS`` = 8 on the content of commit 5bbd3a8
(the trees of runs/placed-s5.rst) ran the global-route stage: thirty
rounds, repair on the global-route parasitics, and a second full route.

The router's own lines, first route and second::

    met1           1376162        519462           37.75%             1 /  1 / 58
    met2           1311252        370171           28.23%             0 /  1 / 30
    met3            940760        285514           30.35%             3 /  0 / 551
    met4            608406         58823            9.67%             1 /  8 / 916
    Total          4236580       1233970           29.13%             5 / 10 / 1555
    [INFO GRT-0303] Global routing runtime = 00:15:06
    ...
    met3            940760        288529           30.67%             5 /  0 / 820
    met4            608406         59618            9.80%             0 /  7 / 1047
    Total          4236538       1229993           29.03%             7 / 10 / 1989
    [INFO GRT-0303] Global routing runtime = 00:09:59

Against runs/route-s5.rst the signal layers are nearly clear (met1 and met2
from 3,058 overflows to 122), and what remains is on met3 and met4, the
only layers that clock nets may use. The new trees start about 80 branch
wires beside each clock multiplexer, and their bundle at the middle of the
north edge is the likely cause; this was not yet confirmed on the map.

Timing on the second route, ss alone, global-route parasitics::

    wns max -5.242
    tns max -123.789
    u_regs.apply/D          -5.24   from u_regs.sel_map[7] through place17604 (buf_4, 1.273 pF, slew 4.77 ns)
    u_apb_if.ack_err/D      -4.90
    u_apb_if.ack_rdata[23]/D -2.88
    u_sched.g_engine[1].step_diff[6]/D -2.65
    u_buf_write.entry_fit_second/D -2.31
    spi_rclk  -0.48 (a queue clock gate's enable)
    tsclk     -0.24 (u_tx_status.fetch_high[5])
    fc_clk +1.02, pclk +3.49

The worst paths end in nets that the second route made long after the
repair had sized their drivers: a ``buf_4`` drives 1.27 pF. The post-route
repair stage starts with ``repair_design`` on the extracted wires for
these. The stage's own summary (-5.24 ns setup, -4.86 ns hold) came from a
session with both corners loaded, whose hold figure is not a result.

The detailed router started after this stage. Its first pass::

    [INFO DRT-0199]   Number of violations = 146129.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  17657      0   4192      0   2026      0     13
    Short                0      6  90849    117  11218      9   6201      5    657
    [INFO DRT-0267] cpu time = 03:16:29, elapsed time = 00:25:30, memory = 8347.54 (MB)

That is nearly the count of the 46% outline (155,169, with 94,331 met1
shorts) although the global route's met1 overflow fell from 597 to 89, so
the met1 shorts are not explained by global-route congestion. The run was
ended before its second pass finished, and no DRC report was written. The
next step is a route of one pass that writes its report, to read where the
shorts lie.

A scratch global route of the same trees with clocks allowed on met2 to
met4 listed 77 overflowing tiles in its congestion report, against 182
with clocks on met3 and met4 alone.
