# elaeagnus-brg

elaeagnus-brg is the ingress path of a line card bridge: a 32-channel
SPI-4.2 to Interlaken bridge. It takes packets of eight Gigabit Ethernet
clients in four classes each from an SPI-4.2 framer on the west edge, keeps
them per channel in 16 KB of on-chip SRAM, schedules bursts by deficit round
robin and sends them to an Interlaken PCS on the east edge, with out-of-band
flow control from the network processor. It is one flat block in sky130hd
with nine SRAM macros, built for a 75 MHz core clock with scheduled clock
skew, and signed off in two modes (func, shift) at the ss and ff corners.

The design is **not signed off**. It stands at the trial netlist: the RTL,
bench, models and constraints are complete at full size, and the flow runs
through global placement in CI. Clock trees, routing, GDS and the full
sign-off come next.

![Placed layout, first placed run](runs/placed.png)

The picture and the placed figures come from runs/placed-first.rst, made
with flow changes that are not committed yet (that record says which).
Placed timing is far from closed: core_clk misses by 6.59 ns and spi_rclk by
4.70 ns at ss with ideal clocks, and global routing leaves 141,280
overflows.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress payload, 256-byte bursts | at least 15.0 B/cycle | 16.02 B/cycle | bench workload, commit 11bfc0d |
| Egress payload, 256-byte bursts | at least 15.0 B/cycle | 15.51 B/cycle | bench workload, commit 11bfc0d |
| XOFF latency | at most 12 core cycles | 5 cycles (worst seen) | bench xoff, commit 11bfc0d |
| Cell count | about 37,000 planned | 97,692 (91,354 without buffers and ties), N_CHAN = 32 | synthesis in the clean-checkout run, runs/ci-first.rst |
| core_clk insertion delay, ss | at most 3.5 ns | not measured yet (no clock tree) | |
| Skew without scheduled offset | at most 0.6 ns | not measured yet | |
| Scheduled offsets | within 1.5 ns either way | none yet | |
| Hold buffers | at most 8% of cell area | not measured yet | |
| Static IR drop per rail | at most 3% | not measured yet | |
| Placed core_clk WNS, ss | within 5% of the period (-0.67 ns) | -6.59 ns, ideal clocks | runs/placed-first.rst |

Mutants: 26 of 30 caught over all modules and 14 of 20 in control logic
(bars 85% and 70%), from `signoff run --only mutants` at commit 11bfc0d's
RTL and bench. The ten survivors are listed in runs/ci-first.rst and still
need better tests.

The cell count is over twice the planned size. The limit file's ceiling
(74,000, with sign-off's 1.5 times allowance) is met, but the planned size
is not. Setting N_CHAN to 24, the value that comes nearest 37,000, gives
85,502 cells, and the bench does not yet run at that size, so N_CHAN stays
at 32.

Open from the design review: short last bursts of more than 16 ports back
to back still overflow the sink queue and drop units, counted in
RX_OVERFLOW (design review, case S1); the bench checks 16 ports without
drop and, with every port, only that the damage is counted.

## Using it

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus, KLayout, Python 3, the sky130A PDK with sky130_fd_sc_hd
and sky130_sram_macros at `$PDK_ROOT`, and rumur for the models.

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): flow through global placement with its checks, the early sign-off on the placed database, the floorplan check and its failing case, then `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, scan replacement, pins, power grid, placement |
| `make report` | timing at ss and ff, congestion and the layout pictures |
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
