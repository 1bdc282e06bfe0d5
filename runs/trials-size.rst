Fewer channels, and a larger outline
====================================

Two trials measured the remedies that runs/placed-gaps.rst left open. Each
is a work tree on commit b9c0250 with one setting changed, taken through
``make report`` (detailed placement and a ten-round global route) at
``NUM_THREADS`` = 7. Neither change is on main, and neither ran the bench.

* Fewer channels: ``N_CHAN`` = 24 in rtl/brg_pkg.sv (87,269 cells at
  synthesis, against 100,215 at 32). The outline follows from the 46%
  starting utilization: 5330.9 x 1351.8 um, a north band of 242 um.
* Larger outline: a starting utilization of 40% at ``N_CHAN`` = 32, which
  gives 5815.3 x 1471.5 um and a north band of 362 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - trees-499eb43 (32 channels, 46%)
     - 24 channels, 46%
     - 32 channels, 40%
   * - HPWL after detailed placement
     - 7.8 m
     - 6.1 m
     - 7.0 m
   * - overflow after ten rounds
     - 126,767 (placed-040, same floorplan)
     - 67,227 (met1 26,959, met2 17,962, met3 14,518, met4 7,788)
     - 55,707 (met1 17,829, met2 17,353, met3 13,832, met4 6,693)
   * - share of listed overflow over the macros
     - 70%
     - 66%
     - 60%
   * - core_clk WNS / TNS at ss, ideal clocks
     - -5.85 / -1335.2 ns (placed-040)
     - -5.41 / -600.5 ns
     - -5.87 / -1562.7 ns
   * - spi_rclk WNS / TNS
     - -1.65 / -34.1 ns (placed-040)
     - -1.41 / -66.1 ns
     - -3.92 / -386.6 ns

Each change roughly halves the overflow, but neither clears it. Dropping a
quarter of the channels removes 13% of the cells and half the overflow, so
the per-channel state (settings, deficits, packet-end tables, occupancy)
carries most of the long wiring along the north band. The larger outline
adds 100 um to the band and costs 6 points of the starting utilization
that the specification fixes at 46%. The two together, with the platform's
stock layer adjustments (runs/placed-040.rst), are the next trial; the
bench must first run at 24 channels. The congestion maps are
runs/trial-n24-congestion.png and runs/trial-u40-congestion.png.
