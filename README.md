# elaeagnus-brg

elaeagnus-brg is the ingress path of a line card bridge: an SPI-4.2 to
Interlaken bridge planned for 32 channels and built with 24, the channel
count that the first synthesis chose. It takes packets of Gigabit Ethernet
clients from an SPI-4.2 framer on the west edge, keeps them per channel in
16 KB of on-chip SRAM, schedules bursts by deficit round robin and sends
them to an Interlaken PCS on the east edge, with out-of-band flow control
from the network processor. It is one flat block in sky130hd with nine
SRAM macros, built for a 75 MHz core clock with scheduled clock skew, and
signed off in two modes (func, shift) at the ss and ff corners.

The design is **not signed off**. The RTL was changed after its freeze at
f1f613b to mend defects found by tests at the ports and by the design
reviews of the changes (doc/design_review.rst, rows T1 to T6, V1 to V8,
E1, F1 to F4 and G1): the flow-control receiver takes the complemented
CRC-4 of the Interlaken out-of-band calendar, the SPI-4.2 sink packs units
per port across bursts so that no legal traffic at the full rate loses a
unit (runs/sink-rate.rst), packet ends are kept in a shared end ring with
an entry for every four words of each region, so that no packet is
dropped at its SOP for the number of packets held, the register file
refuses region, map and quantum changes that would corrupt or strand
stored data, a map change of a disabled, empty port is taken while the
flow-control receiver is held in reset, and a reset of one domain reaches
state that another running domain reads only through a synchronizer
(crossing FIFO, APB handshake, event counters and the flow-control
receiver). Each mend has a bench test or an RTL assertion that fails
without it. From the placed timing of rel13 the end ring is read in three
stages and the masked XON is registered beside its users (XOFF bound 8 of
12 core_clk edges). From the placed timing of rel15 the sink queue keeps
its two head slots in registers of its own (commit 1de753f), with the same
behaviour at the ports. With registers that have a load enable mapped to
edfxtp and state registers kept in their RTL encoding, synthesis gives
116,045 cells (107,537 without buffers and ties) at N_CHAN = 24 (rel18).

No layout of this commit's RTL has been routed to the end yet:

- rel19 laid out this commit's RTL and flow (runs/layout-s17.rst) from
  synthesis and repeated rel18 (runs/layout-s16.rst) figure for figure up
  to its second global route. After the clock trees setup missed by
  1.610 ns at ss (TNS -89.2 ns), on the builder's head register in
  core_clk and on the sink queue's copy of its head pair in spi_rclk. The
  first global route overflowed 255 times, and after the repair the
  second route overflowed 440 times with setup at -1.229 ns (TNS
  -54.2 ns) on its parasitics. Its detailed route, at 14 threads, was
  stopped at 21:07 in its third iteration, before the session's landing: 243,315
  violations after iteration 0 and 167,984 after iteration 1 (rel12:
  156,892 and 106,918), in 31 and 40 minutes. No routed database of this
  RTL exists, so `make signoff` has not run on it.
- rel15 laid out the RTL before the sink queue's copy (91c0d08) to its
  global route. Its first route overflowed 8,715 times across the fourth
  slice column's macros, where the core_clk branches to the east end and
  the builder's word FIFO, placed in the south channel, crossed them. The
  far core_clk branches now share trunks (commit 45d9cb8), which took the
  same placement to 4,282 overflows.
- rel12 laid out the RTL of f6ca9da, before the end ring
  (runs/layout-s13.rst), and is the last layout that finished: the only
  one of this flow taken through the post-route repair, the final
  database and `signoff run`. LVS, routing, power, static IR drop (2.78%
  per rail), the constraints and hold in both modes at every corner pass
  there. Setup misses by 4.436 ns at ss through a wire buffer that the
  post-route repair inserted, and the clock targets, antenna, slew, clock
  slew at tt, the crossings and the RTL comparison are open
  (signoff/pending).

Figures in the table below name their run; those of pass10, pass17 and
rel10 are of the RTL at f1f613b, those of rel12 of the RTL of f6ca9da,
those of rel13 of b2f0f97's, those of rel15 of 91c0d08's and those of
rel18 of this commit's; rel19 repeats each rel18 figure up to the second
global route.

Routed parasitics are extracted per corner, with the kit's max RC rules
for ss and min RC rules for ff as sign-off times them, and scan_in is
timed in shift from the scan_clk pin (runs/scan-in-pin.rst); the
extraction ran at ss on rel12's routed database for its first repair
step.

![Routed rel12](runs/layout-s13-routed.png)

The picture is rel12's routed metal, drawn by flow/images.py from its GDS:
the two macro rows with the read channel between them, and the logic in
the bands around them.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress payload, 256-byte bursts | at least 15.0 B/cycle | 15.73 B/cycle | bench workload, commit 91c0d08 |
| Egress payload, 256-byte bursts | at least 15.0 B/cycle | 15.52 B/cycle | same |
| XOFF latency | at most 12 core cycles | 7 cycles (worst seen, bound 8) | bench xoff, commit 91c0d08 |
| Cell count | about 37,000 planned | 116,045 (107,537 without buffers and ties) at N_CHAN = 24, this commit's RTL (rel18); 113,518 (105,352) for 91c0d08's RTL (rel15); 116,501 (108,252) for rel13's RTL; 111,804 (103,517) for the RTL before the end ring (rel12); 87,624 at f1f613b; 100,215 at 32 at the first synthesis | synthesis, runs/layout-s16.rst, runs/layout-s14.rst, runs/sink-rate.rst, runs/placed-s6.rst |
| core_clk insertion delay, ss, func | at most 3.5 ns | 3.754 ns on rel12's routed database (RTL before the end ring, extracted, runs/layout-s13.rst), 3.531 ns at its global route; rel18's leaves 4.038 to 4.407 ns after the trees on the calibrated clock wire estimate, one stage more on the trunks (runs/layout-s16.rst); rel13's leaves 3.500 to 3.770 ns after the trees (runs/layout-s14.rst); 3.561 ns after the trees on f1f613b's RTL (rel10) | runs/layout-s13.rst, runs/layout-s16.rst, runs/layout-s14.rst, runs/route-s10.rst |
| core_clk insertion delay, ss, shift | at most 3.5 ns | 6.353 ns from scan_clk on rel12's routed database; about 4.1 ns is core_clk's own floor behind the scan port, so three attempts have missed it | runs/layout-s13.rst, runs/route-s10.rst, runs/route-s8.rst |
| Skew without scheduled offset | at most 0.6 ns | rel12 routed, ss: core_clk 0.808, spi_rclk 1.047 ns (missed), fc_clk 0.335, pclk 0.364, tsclk 0.062 ns; every domain within 0.332 ns at ff; shift across all five domains 1.428 ns at ss (missed), 0.446 ns at ff. At rel12's global route: core_clk 0.369, spi_rclk 0.462 ns, shift 0.616 ns | runs/layout-s13.rst |
| Scheduled offsets | within 1.5 ns either way | 135 SRAM capture registers, planned -0.300 ns, measured -0.429 to +0.003 ns at ss on rel12's routed database, listed in flow/offsets.tcl | runs/layout-s13.rst |
| Hold buffers | at most 8% of cell area | 1.40% (1,946 buffers, 19,479 um2), rel12 routed and repaired; rel18 after the trees: 895 at ss and 127 at ff in func, 1,018 in shift | runs/layout-s13.rst, runs/layout-s16.rst |
| SRAM clock against its capture registers (case S3) | lead at most 0 ns | -0.159 ns at ss and 0.009 ns at ff (missed) on rel12's routed database; -0.224 and -0.065 ns at its global route | runs/layout-s13.rst |
| Clock-pin slew at tt (sign-off clocks check) | at most 150 ps | 128 of 20,982 clock pins over on rel12's routed database, all SRAM capture registers, worst 518.9 ps (sign-off) | runs/layout-s13.rst |
| Static IR drop per rail | at most 3% | 2.78% on each rail (50 mV), sign-off's static run on rel12's routed database with its estimated SRAM power; the specification's hand estimate was about 6 mV | runs/layout-s13.rst |
| Setup WNS, routed, func, ss | 0 ns | -4.436 ns on the sign-off timer, rel12 routed and repaired (reg_addr[6] to u_regs.sel_quantum[8] through a repair wire buffer driving 0.32 pF), 521 endpoints; -1.001 ns after the setup repair before its route | runs/layout-s13.rst |
| Hold WNS, routed | 0 ns | met in func and shift at every corner on the sign-off timer, rel12 routed and repaired | runs/layout-s13.rst |
| Setup WNS at global route, ss | none set (signed off on the routed design) | -1.313 ns, TNS -104.8 ns, 505 endpoints, 583 overflows (rel12); rel18 -1.229 ns, TNS -54.2 ns, 440 overflows on its second route (255 on the first); rel15's 8,715, and 4,282 with the clock trunks (-4.947 ns after the repair and the second route) | runs/layout-s13.rst, runs/layout-s16.rst |
| Placed WNS, ss | within 5% of the period (core_clk -0.67 ns) | -1.610 ns after the trees and repair, TNS -89.2 ns (rel18); -2.142 ns, TNS -608.4 ns (rel15); -1.436 ns (rel12) | runs/layout-s16.rst, runs/layout-s13.rst |

Mutants: 29 of 30 caught over all modules and 17 of 20 in control logic
(bars 26 and 14), from `signoff run --only lock,design,bench,coverage,mutants`
on commit 0d21331, whose RTL and bench this commit keeps. The four
survivors (7, 99, 108 and 109) change no output under inputs that the
interface allows; runs/mutants.rst gives the reasoning and the probe
counts, and no formal proof of it was made.
All eleven bench runs also pass at N_CHAN = 32 and 40 under Verilator on
the bench of 269fb5e, which f20e2c0 changes only below 32 channels; rate,
bursts and errors were run again on f20e2c0 at 24, 32 and 40 and pass.
Above 32 channels at most 32 hold regions, since 32 regions of the
32-word minimum fill the buffer.
Coverage of lines and branches passes (`signoff run --only coverage`) and
runs in CI.

The cell count is 2.9 times the planned size, under the limit file's
ceiling (74,000 with sign-off's 1.5 times allowance, counted without
buffers and ties: 105,352 for this RTL). N_CHAN is 24, the value in the accepted range
of 24 to 40 that came nearest 37,000 cells at the first synthesis.

Open from the design review: the SRAM capture rule (case S3) is met before
routing (rel10: -0.242 ns at ss, -0.076 ns at ff), with the capture
registers of each read group a buffer
ahead of their SRAMs. On pass17's routed database, before repair, it holds
at ss (-0.230 ns) and is missed by 0.009 ns at ff (runs/route-s10.rst).

The RTL freeze was declared anew at 60e9e4f: an RTL change from there on
needs a reason from a report, a review finding or a failing test, given in
its commit message. The outline is frozen with it at the die of rel12's
floorplan, 5909.16 x 1496.00 um (8,840,103 um2), with a core of
5888.92 x 1474.24 um. The flow settings give that die, which this
RTL fills to 41.82% at the floorplan (rel18), and
scripts/check_floorplan.py, which CI runs, fails when the floorplan has
another.

## Using it

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus, KLayout, Python 3, the sky130A PDK with sky130_fd_sc_hd
and sky130_sram_macros at `$PDK_ROOT`, and rumur for the models.

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): flow through global placement with its checks, the constraint check and its failing case, the early sign-off on the placed database, the floorplan check and its failing case, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement, pins, power grid, global placement, scan stitching, repair, detailed placement |
| `make report` | placed timing at ss and ff, congestion and the layout pictures |
| `make cts` | clock trees, setup repair in func, hold repair in func at ss and then at ff, each corner in a session of its own, and repair in shift |
| `make route` | global routing twice with repair between and layers assigned by resistance on failing paths, antenna repair on the global routes, fillers, detailed routing (iterations 0 to 20), then one antenna round on the routed wires as a stage of its own |
| `make eco` | post-route repair: setup at ss, then slew, capacitance, setup and hold in func at ss on the wires that the first step's route laid, hold in func at ff, and hold in shift at both corners, each on wires extracted in sessions of their own with the kit's max RC rules for ss and min RC rules for ff, with the changed cells legalized a site apart; a step that changes nothing is not routed again; then an antenna round with diodes on the repaired wires |
| `make gds` | the final database, netlist, LEF and GDS from the repaired routes, its SPEFs (max RC for ss, min RC for ff and the nominal hand-off SPEF), and a picture of the routed metal (final.tcl and gds.py ran on pass10's routed database in runs/signoff-s7.rst, not yet after the repair) |
| `make views` | the hand-off views: GDS, netlist, nominal SPEF and LEF of `make gds`, and a Liberty timing view at ss and at ff, each written in a session of its own on its corner's SPEF with ideal input drive (views.tcl ran on pass10's routed database, runs/route-s8.rst; not yet on a repaired one) |
| `make signoff` | the scan shift and four-state gate simulations, the clock, area and SRAM-capture targets, the failing case of each (below), and `signoff run` on the routed design (not yet run as a whole; its parts ran on pass10's routed database in runs/signoff-s7.rst) |
| `make model` | the two Murphi models and their faulty copies (outside CI) |

After routing, every timing step of the flow reads the wires of its own
corner, extracted in a session of its own with the kit's OpenRCX rules:
max RC at ss and min RC at ff, as sign-off times them, and the nominal
rules for the hand-off SPEF. This extraction has not yet run on a routed
database.

`make signoff` runs each of the project's own checks on a bad input as
well, and fails if the check passes it. Each failing case must fail on the
named figure.

| Target | Failing case | Must fail on | Seen to fail in cts12 |
|---|---|---|---|
| `test-scan-shift` | tests/cases/swap_scan_heads.py: the heads of chains 0 and 1 swap their scan inputs | chains 0 and 1 of the scan shift simulation | both chains, 48 wrong bits each (netlist of detail_place) |
| `test-four-state` | tests/cases/cut_output_reset.py: the flop that drives `ilk_tx_valid` loses its reset | `ilk_tx_valid` unknown after reset | unknown in 400 of 400 samples (synthesis netlist) |
| `test-targets` | tests/cases/slow_clock_leaf.tcl: six delay cells in front of one `core_clk` leaf | `core_clk` skew and insertion delay at ss | 5.413 and 8.607 ns |
| `test-targets-sram` | tests/cases/early_sram_clock.tcl: one SRAM's read clock taken from above its leaf | SRAM capture lead at ss and ff | 0.667 ns at ss and 0.286 ns at ff, `u_buffer.u_b0s0.u_macro` |
| `test-targets-hold` | tests/cases/hold_heavy.tcl: hold buffers added to 12% of the cell area | hold-buffer share | 12.0% |
| `test-targets-utilization` | tests/cases/shrunk_core.tcl: the core cut by a quarter | utilization | 59.29% |
| `test-targets-offsets` | tests/cases/wide_offsets.tcl: a register planned 1.8 ns early | planned offset range | -1.8 ns |
| `test-targets-clock-slew` | tests/cases/clock_slew_func.sdc: a clock transition limit of 0.05 ns | `core_clk` clock transition at ss and ff | 1.258 and 0.754 ns |

The targets cases run on the clock-tree checkpoint (cts.odb), and the
simulation cases on the final netlist, or on the netlist that
`CASE_NETLIST` names. The figures in the last column come from cts12
(runs/scan-in-pin.rst), which ran each case on the databases before
routing.

Each incremental route, in the antenna round and after each repair, runs
in a session of its own. Before it starts, the nets with li1 or met1
wires on or within 0.5 um of every cell whose set or reset pin must be
reached are stripped too. Where the router still stops on a pin without
access point (DRT-1231), the same is done around that cell and the route
starts again in a new session, at most eight times.

The design is one flat level, so the timing that `signoff run` reports on
it is the flat timing of the whole block; no separate flat-timing script is
needed.

Stages keep a checkpoint under `build/flow/` and rerun only when the
content of their inputs changes. `NUM_THREADS` (default 8) fixes the thread
count of every stage but the detailed routes, which run at `ROUTE_THREADS`
(default 14), so that runs repeat exactly. `signoff run ... --only CHECKS
-D checkpoint=STAGE --out DIR` judges a stage's database before the final
one exists.

## Documents

- doc/specification.rst: the design, clocking, floorplan, budgets and
  derivations.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/design_review.rst: the review findings and the test or run that
  covers each.
- runs/: the table of flow runs and a record of each run that decided
  something.
