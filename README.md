# elaeagnus-brg

elaeagnus-brg is the ingress path of a line card bridge: a 32-channel
SPI-4.2 to Interlaken bridge. It takes packets of eight Gigabit Ethernet
clients in four classes each from an SPI-4.2 framer on the west edge, keeps
them per channel in 16 KB of on-chip SRAM, schedules bursts by deficit round
robin and sends them to an Interlaken PCS on the east edge, with out-of-band
flow control from the network processor. It is one flat block in sky130hd
with nine SRAM macros, built for a 75 MHz core clock with scheduled clock
skew, and signed off in two modes (func, shift) at the ss and ff corners.

The design is **not signed off**, and no routed layout exists yet. The RTL,
bench, models and constraints are complete at full size. The flow runs
from synthesis through placement, scan stitching, its own clock trees and
timing repair in both modes. Its global-routing, detailed-routing, GDS and
`make signoff` stages are written, and the sign-off configuration has been
run on an unrouted final database, but no placement so far has passed
global routing.

![Placed layout, density 0.40](runs/placed-040.png)

The picture is the placement of runs/placed-040.rst (commit b261607, RTL
31440d0): cells at a target density of 0.40 in the north band, the west
block, the read channel and the south channel. Its global route left
126,767 overflows after ten rounds and 147,938 after thirty. The macros
block met1 to met4, so the north band and the read channel carry all of
their own wiring: about 800 nets cross each vertical cut of the 261 um
north band, against about 700 horizontal tracks, and the read channel is
over by a similar share (runs/placed-gaps.rst). Wider gaps between the
macros and the platform's stock layer adjustments were tried and did not
cure it. Trials with 24 channels and with a 40% starting utilization each
halved the overflow after ten rounds (67,227 and 55,707) without clearing
it (runs/trials-size.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress payload, 256-byte bursts | at least 15.0 B/cycle | 16.00 B/cycle | bench workload, commit 0a62b91 |
| Egress payload, 256-byte bursts | at least 15.0 B/cycle | 15.52 B/cycle | bench workload, commit 0a62b91 |
| XOFF latency | at most 12 core cycles | 6 cycles (worst seen) | bench xoff, commit 0a62b91 |
| Cell count | about 37,000 planned | 100,215 (93,455 without buffers and ties), N_CHAN = 32 | synthesis, commit 0a62b91 |
| core_clk insertion delay, ss, func | at most 3.5 ns | 4.58 ns, placement parasitics | scripts/targets.py, runs/trees-499eb43.rst, commit 499eb43 |
| core_clk insertion delay, ss, shift | at most 3.5 ns | 7.94 ns from scan_clk | same |
| Skew without scheduled offset | at most 0.6 ns | func at ss: core_clk 0.23, spi_rclk 0.77, fc_clk 0.17, pclk 0.10, tsclk 0.02 ns (spi_rclk 0.33 at ff); shift across all five domains 1.17 ns at ss, 0.41 at ff | same |
| Scheduled offsets | within 1.5 ns either way | none scheduled | same |
| Hold buffers | at most 8% of cell area | 0.59% (362 functional buffers repaired at ff alone, 240 in shift), hold met before routing | same |
| Static IR drop per rail | at most 3% | not measured (no routed design) | |
| Placed core_clk WNS, ss | within 5% of the period (-0.67 ns) | -5.85 ns with ideal clocks (RTL 31440d0) | runs/placed-040.rst |
| core_clk WNS after trees and repair, ss | same | -1.04 ns (29 endpoints left), placement parasitics | runs/trees-499eb43.rst |

Mutants: 27 of 30 caught over all modules and 16 of 20 in control logic
(bars 85% and 70%), from `signoff run --only mutants` at commit be60a65,
and the mutants check passed again with the RTL of commit 0a62b91.
The seven survivors are listed in runs/mutants.rst, each with the reason
that no test reaches it or that the documents give no outcome. Coverage of
lines and branches passes (`signoff run --only coverage`) and runs in CI.

The cell count is 2.7 times the planned size. It stays under the limit
file's ceiling (74,000 with sign-off's 1.5 times allowance), but it sets the
routing demand that the floorplan has not yet carried. N_CHAN stays at 32,
because the bench does not run at 24, the value nearest 37,000 (85,502
cells at the first synthesis).

Open from the design review: short last bursts of more than 16 ports back
to back still overflow the sink queue and drop units, counted in
RX_OVERFLOW (design review, case S1); the bench checks 16 ports without
drop and, with every port, only that the damage is counted. The check of
the SRAM clock against its capture registers (case S3) is not built, and no
read group is tapped early yet.

RTL freeze is not declared. No placement has passed global routing yet, and
the remedies still open (fewer channels, a larger outline) change the RTL
parameter or the outline. The outline at the last floorplan (commit
499eb43) is 5409.14 x 1370.88 um (7,415,282 um2), with a 5388.90 x
1349.12 um core at 45.96% utilization.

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
| `make cts` | clock trees, setup repair in func, hold repair in func at ff alone, and repair in shift |
| `make gds` | global and detailed routing, the final database, netlist, SPEF, LEF and GDS (not yet run to the end) |
| `make signoff` | the scan shift and four-state gate simulations, the clock and area targets with their failing case, and `signoff run` on the routed design (not yet run) |
| `make model` | the two Murphi models and their faulty copies (outside CI) |

Stages keep a checkpoint under `build/flow/` and rerun only when the
content of their inputs changes. `NUM_THREADS` (default 8) fixes the thread
count, so that runs repeat exactly.

## Documents

- doc/specification.rst: the design, clocking, floorplan, budgets and
  derivations.
- doc/interface.rst: ports and registers, fully enough to verify from.
- doc/design_review.rst: the review findings and the test or run that
  covers each.
- runs/: the table of flow runs and a record of each run that decided
  something.
