Global route at 24 channels
===========================

``make route`` at ``NUM_THREADS`` = 12 on commit 375f65c continued from the
trees of runs/trees-n24.rst into the global-route stage: thirty rounds with
congestion allowed, repair of slew, capacitance and setup on the global-route
parasitics, incremental global route, and antenna repair. It is the first
placement of this design that global routing has nearly carried.

The router's own lines::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1097152        537361           48.98%             2 /  1 / 673
    met2           1050894        402307           38.28%             1 /  2 / 2521
    met3            758452        261661           34.50%             2 /  1 / 475
    met4            486786         57683           11.85%             1 /  2 / 420
    Total          3393284       1259012           37.10%             6 /  6 / 4089
    [INFO GRT-0018] Total wirelength: 11227038 um
    [INFO GRT-0303] Global routing runtime = 00:24:07

Of the 3,994 overflows that the congestion report lists, 3,399 lie in tiles
over the macros, 2,790 of them vertical over the north row. They belong to
73 nets only, each crossing the whole 416 um row: unnamed logic, the read
data and write data buses, scheduler engines, packet-end table bits, and
the repeater nets of the core_clk and fc_clk trees, which route on met3 and
met4 only and so find few vertical tracks in the 62 um gaps. The rest (466
horizontal in the north band) is spread thinly.

Repair on the global-route parasitics::

    [INFO RSZ-0038] Inserted 529 buffers in 486 nets.
    [INFO RSZ-0094] Found 725 endpoints with setup violations.
       0* ... -4.021 WNS ... 725 endpoints ... u_regs.sel_quantum[5]/D
    final ... -1.805 WNS ... 434 endpoints ... u_regs.sel_quantum[5]/D

The worst path before and after repair ends at the register file's
quantum select, whose wires detour round the north row. The setup repair
ran for ten passes at 10% of the failing endpoints, as the settings give.

What was not reached
--------------------

The incremental global route after the repair (``global_route
-end_incremental``) ran on one thread for more than an hour without
finishing, so the antenna repair,
detailed routing, the final database, the GDS and ``make signoff`` had not
run. The figures above are therefore from a global route, not from a routed
design. Hold was not rechecked after the repair at this stage.

The next run should meet the 73 nets with gap capacity before detailed
routing, and replace the incremental route after repair with a fresh
global route, or repair with enough margin at the trees that the
global-route stage needs no repair.
