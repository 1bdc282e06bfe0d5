Specification of elaeagnus_brg
==============================

elaeagnus_brg is the ingress path of a line card bridge. It receives packets
for 24 ports from an SPI-4.2 framer on the west edge, keeps them per channel
in 16 KB of on-chip SRAM and sends them in bursts chosen by deficit round
robin to an Interlaken PCS on the east edge. It is one flat block in
sky130hd, closed at a 75 MHz core clock with scheduled clock skew. What you
see at the ports and registers is fixed in "Interface of elaeagnus_brg". This
document tells you how the block is built to meet it, and derives the sizes
and margins that the implementation and the testbench rely on.

Design
------

Data moves from west to east. The SPI-4.2 sink runs on the PHY's word clock
``spi_rclk``. It finds the control words in the eight 16-bit lanes, checks
DIP-4, drops idle and training words and rotates the payload into 16-byte
units tagged with port, SOP, EOP, error and byte count. A queue of 26 units
feeds a packing stage, which pairs consecutive units of a packet, across
bursts, into one entry of an 8-entry asynchronous FIFO into ``core_clk``.

In the core domain the writer stores each entry in the channel's circular
region of the buffer, keeps the channel's write pointer and writes each
packet's end into the channel's part of the packet-end ring. The scheduler
picks one channel per cycle by deficit round robin and
hands the burst to the read sequencer, which reads its words from the SRAMs.
The Interlaken builder wraps the words in burst and idle control words with
CRC-24, sends two 64-bit words per cycle to the PCS, and reports each burst
back to the writer once its last word has left, which frees the words.

Two smaller paths run beside this one. The flow-control receiver on
``fc_clk`` decodes the out-of-band calendar into one XON bit per channel,
which is synchronized into ``core_clk``. The status generator on ``tsclk``
(``core_clk`` / 2) sends the SPI-4.2 status calendar built from each
channel's occupancy. The APB front end on ``pclk`` passes every register
access to the register file in ``core_clk`` by a request and acknowledge
handshake.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 14 66

   * - Module
     - Clock
     - Function
   * - ``spi4_rx``
     - spi_rclk
     - holds the decoder, the aligner, the unit queue and the packing stage
   * - ``spi4_rx_queue``
     - spi_rclk
     - 26 units, one clock gate per slot and lane, two units offered per
       cycle
   * - ``spi4_rx_decode``
     - spi_rclk
     - control words, DIP-4, training, synchronization, idle and training
       drop
   * - ``spi4_rx_align``
     - spi_rclk
     - payload into 16-byte units, each placed in the queue as it starts;
       drops and counts a unit when the queue is full
   * - ``spi4_rx_pack``
     - spi_rclk
     - pairs units of a packet into entries, one held unit per port behind
       a clock gate per port
   * - ``brg_cdc_fifo``
     - both
     - 8 entries, Gray pointers through two-flop synchronizers, one clock
       gate per entry, head register in core_clk
   * - ``brg_buf_write``
     - core_clk
     - regions, write and free pointers, end-ring tails, drops, tag
       writes
   * - ``brg_end_ring``
     - core_clk
     - 256 packet ends in flops, shared by all channels, one write and one
       read per cycle
   * - ``brg_buffer``
     - core_clk
     - eight 512x32 data macros, the 1024x8 tag macro, read capture and bank
       multiplexer
   * - ``brg_drr_sched``
     - core_clk
     - eligibility, burst length, deficits, end-ring heads, one pick per
       cycle, restore on cancel
   * - ``brg_rd_seq``
     - core_clk
     - one read per cycle against credits from the builder
   * - ``ilk_tx_burst``
     - core_clk
     - channel map, burst and idle control words, XON check, frees, tag
       check
   * - ``ilk_crc24``
     - core_clk
     - CRC-24 per 64-bit word
   * - ``ilk_fc_rx``
     - fc_clk, both edges
     - out-of-band calendar, CRC-4, XON per channel
   * - ``spi4_tx_status``
     - tsclk
     - status calendar and DIP-2
   * - ``brg_apb_if``
     - pclk and core_clk
     - APB slave and its handshake into core_clk
   * - ``brg_regs``
     - core_clk
     - register file and counters
   * - ``elaeagnus_brg``
     - all
     - top level, clock multiplexers, divider, reset synchronizers, scan
       ports

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - SDC name
     - Source
     - Period (ns)
     - Registers
   * - ``core_clk``
     - port, middle of the north edge
     - 13.333
     - writer, scheduler, read path, builder, register file
   * - ``spi_rclk``
     - port, west edge
     - 12.860
     - SPI-4.2 sink, queue, FIFO write side
   * - ``tsclk``
     - generated, core_clk / 2 at the divider output
     - 26.666
     - status generator
   * - ``spi_tsclk``
     - generated on the port, master ``tsclk``
     - 26.666
     - none, forwarded
   * - ``fc_clk``
     - port, east edge
     - 20.0
     - flow-control receiver, both edges
   * - ``pclk``
     - port, north edge
     - 20.0
     - APB front end
   * - ``scan_clk``
     - port, north edge, ``shift`` mode only
     - 40.0
     - every register in shift

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. In
``shift`` mode every domain's clock multiplexer selects ``scan_clk``.
``spi_rclk`` and ``fc_clk`` enter beside their data, because each is the
source clock of its interface. ``core_clk`` and ``tsclk`` are synchronous,
and every other pair of domains is asynchronous.

The constraints limit the transition at every pin to 1.5 ns in both modes,
the cell library's own limit at ss, and set it on the design, because
timing repair reads no limit that is set on a clock. The SRAM views limit
their address and mask pins to 0.04 ns, at the end of their tables, where
no driver of the kit reaches at ss. The flow's run-time copies of the views
drop that figure, so repair holds those pins to the views' default of
0.5 ns, and sign-off lists them and holds them to the constraints' limit.
A limit of 0.5 ns on every pin was tried and cost 11% of cell area and
3.7 ns of setup slack after the trees (runs/route-s8.rst). Clock pins are
held to 150 ps at tt by the tree's structure.

Resets
------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In ``shift`` mode ``scan_mode`` holds every
synchronizer output inactive. "Interface of elaeagnus_brg", section Resets,
gives what each reset does alone and its minimum length. Every reset must
last at least its own minimum, whether or not other resets overlap it.

The minimum lengths are given in cycles of every clock that a reset
reaches, and each of these clocks must run for that many cycles inside the
reset, at power-up as at any other time. A far domain does its share of a
reset, and returns its echo, only on edges of its own clock. A core reset
given while ``spi_rclk`` is stopped therefore leaves the FIFO pointers, the
sink's open packets and the sink's event counts as they were (arbitrary
after power-up), and one given while ``fc_clk`` is stopped leaves
``FC_CRC_ERR``. A ``presetn`` given while ``core_clk`` is stopped is never
seen by the core, which then carries out a request not yet taken. Where a
clock is absent at power-up or stops later (the SPI-4.2 link down, or a
PHY or network processor not yet running), keep that domain's own reset
asserted until its clock runs, and then give the core reset, or keep it
asserted, until it has lasted its minimum in every clock. A reset during
which one of its clocks stops lasts until that clock has run its cycles.
Hold ``fc_rst_n`` asserted while ``fc_clk`` is stopped, because the
receiver without a clock keeps the XON bits that it last took and cannot
see a map change. After ``fc_clk`` starts again, ``fc_rst_n`` must stay
asserted for 20 more of its cycles ("Interface of elaeagnus_brg", section
Flow control). They cover the 133 ns in which the receiver sees the changes
made while its clock was stopped and its answer returns (below), so that
no change is still on its way at the release.

A reset of one domain reaches state that another running domain reads only
through a synchronizer. The state that a crossing shares has no reset of
its own and changes only at edges of its own clock, so a domain's own reset
leaves it alone. The other side sees that reset through a plain two-flop
synchronizer of the synchronized reset, ignores or discards what the
crossing carries while it sees it, and takes up the crossing again when it
ends. Shared state is cleared only by the core reset, and only while its
reader ignores it.

The map change toggles follow the same rule. The receiver's synchronizer of
the toggles and its copy of them, which returns to ``core_clk``, are left
alone by ``fc_rst_n``. With ``fc_clk`` running, the receiver therefore keeps
seeing map changes while it is held in reset, and only the core reset
clears the copy, while ``fc_clk`` sees it.

.. list-table:: Crossing state and resets
   :header-rows: 1
   :widths: 18 41 41

   * - Crossing
     - Reset of one side alone
     - Core reset
   * - crossing FIFO: Gray pointers and storage
     - ``spi_rst_n`` only stops writes. The core side discards the stored
       entries, one per cycle, while it sees the sink reset.
     - The write pointer is cleared while the sink sees the core reset. The
       read pointer is cleared once the core side sees, through an echo of
       that view, that the sink has seen it, and the core side reads
       nothing until the echo ends.
   * - APB request and acknowledge toggles
     - ``presetn`` resets the APB state machine only. While the core side
       sees it, a request not yet taken is dropped and acknowledged, so
       both toggles agree when it ends.
     - The request toggle is cleared while ``pclk`` sees the core reset,
       and the acknowledge once ``core_clk`` sees, through an echo, that
       ``pclk`` has seen it. The APB side accepts again only after that.
   * - Gray event counts of the sink and the receiver
     - left alone by ``spi_rst_n`` and ``fc_rst_n``
     - cleared while their domain sees the core reset
   * - map change toggles, one per port
     - left alone by ``fc_rst_n``. While the core sees the receiver in
       reset, a map change is accepted without its answer.
     - The toggles are cleared with the core, and the receiver's copy
       while ``fc_clk`` sees the core reset.

A pointer or toggle step flips one bit, chosen from the register itself.
An enable that a reset clears between two edges can therefore upset only
that bit, which settles to the old or the new value. Two reads take one
stage more than the reset view that guards them, so that a change made as
that reset asserts is never seen before the reset: the core side's view of
the FIFO write pointer, against the sink reset, and each toggle, against
the other side's reset.

The flow-control receiver decodes with the channel map and
``CTRL.fc_blocks``, which the core reset clears at once, asynchronously to
``fc_clk``. ``core_rst_n`` is therefore ANDed with ``fc_rst_n`` ahead of the
receiver's reset synchronizer, so that the receiver is held in reset
whenever the core reset changes them, and after the release it waits for
the next ``fc_sync``. Otherwise the map of a channel changes only while the
channel is disabled and empty, which the registers enforce, and software
writes ``CTRL.fc_blocks`` only while ``fc_rst_n`` is asserted, as "Interface
of elaeagnus_brg", section Registers, requires.

A map change also toggles the port's bit into ``fc_clk``. On seeing the
toggle the receiver clears the port's XON and takes none for it from the
block under way, which may hold a bit decoded with the old map. Its copy
of the toggle returns to ``core_clk``, and the core masks the port's XON
from the write until the copy arrives, one stage behind the XON
synchronizer, so the cleared XON is seen first. The clear takes priority
over the update at the end of a good block on the same ``fc_clk`` edge.
While ``fc_clk`` runs the copy is back within 80 + 53 = 133 ns, in reset or
out of it. The registers refuse a further change of the port's map while
the mask is set, because two toggles that the receiver never sees
(``fc_clk`` stopped) cancel, and the old channel's XON would then show on
the new channel.

The core takes the receiver's reset into ``core_clk`` through a plain
two-flop synchronizer, and while that view is set the registers accept a
map change of a disabled and empty port whatever the mask says. In reset
the receiver has no XON to keep and no block under way, and it decodes
every block after the release with the map as it is then, so toggles that
cancel unseen do no harm. The view falls a few ``core_clk`` cycles after
the release, and a change accepted in those cycles still reaches the
receiver as a change made while it runs. Its toggle synchronizer has run
since the ``fc_clk`` edge before the release, which took the previous
change, and that change is at least one APB access older. The 20 cycles
of ``fc_clk`` under ``fc_rst_n`` after a restart make sure of that edge.
A port's XON returns after the reset only from a good block of its new
channel.

The event counts of the sink and the receiver cross into ``core_clk`` as
Gray codes, each bit through a two-flop synchronizer, so each may change by
at most one bit at a time while ``core_clk`` reads it. They are cleared
synchronously while their domain's view of the core reset is high. The
reading synchronizers are in reset with ``core_clk`` and are released up to
3 cycles of the counts' domain before that view falls, when the counts are
already zero. These two views, ``core_rst_seen`` in ``spi_rclk`` and in
``fc_clk``, are plain two-flop synchronizers of the synchronized core reset
without a reset of their own, so that a core reset that falls within a sink
or receiver reset still clears the counts.

A reset must stay asserted until every domain that it reaches has done its
share. A far domain samples the reset within 3 of its own edges (two flops
and one edge lost to setup) and acts on the next, so it needs 4 of its
cycles, and an echo adds 4 cycles of the domain that sees it. A cleared
pointer or toggle must also reach the view on the other side before that
side stops ignoring the crossing. The FIFO read pointer's view has two
flops and takes 4 cycles. The views of the write pointer and of the two
toggles have three, so they settle within 4 edges and are used on the
fifth. For the same reason ``presetn`` acknowledges a request issued at
its assertion on the fifth ``core_clk`` edge. The reset's own domain
clears at once. ``tsclk`` stops low while ``core_clk`` logic is
in reset, because the divider is reset with it, and the status generator is
cleared asynchronously, so the ``tsclk`` figure is only the time expressed
in its period.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 14 38 14 20

   * - Reset
     - Clock reached
     - Cleared there
     - Needed
     - Specified length
   * - ``core_rst_n``
     - core_clk
     - everything in the core, asynchronously, except the crossing state
     - 0
     - 30 cycles
   * -
     - tsclk
     - status generator, asynchronously
     - 0
     - 15 cycles
   * -
     - spi_rclk
     - queue, FIFO write pointer, open packets, event counts
     - 4 cycles, 51 ns
     - 31 cycles
   * -
     - core_clk, after spi_rclk
     - FIFO read pointer
     - 4 + 4 cycles, 105 ns
     - 30 cycles
   * -
     - core_clk, after spi_rclk
     - view of the cleared write pointer settled
     - 4 + 5 cycles, 118 ns
     - 30 cycles
   * -
     - spi_rclk, after core_clk
     - view of the cleared read pointer settled
     - 4 + 4 + 4 cycles, 156 ns
     - 31 cycles
   * -
     - fc_clk
     - receiver and every XON bit, asynchronously
     - 0
     - 20 cycles
   * -
     - fc_clk
     - CRC-4 error count, the receiver's copy of the map toggles
     - 4 cycles, 80 ns
     - 20 cycles
   * -
     - pclk
     - request toggle
     - 4 cycles, 80 ns
     - 20 cycles
   * -
     - core_clk, after pclk
     - view of the cleared request toggle settled
     - 4 + 5 cycles, 147 ns
     - 30 cycles
   * -
     - core_clk, after pclk
     - acknowledge toggle
     - 4 + 4 cycles, 133 ns
     - 30 cycles
   * -
     - pclk, after core_clk
     - view of the cleared acknowledge settled
     - 4 + 4 + 5 cycles, 233 ns
     - 20 cycles
   * - ``spi_rst_n``
     - spi_rclk
     - sink except its event counts, queue; FIFO writes stop
     - 0
     - 20 cycles
   * -
     - core_clk
     - FIFO entries discarded, up to 8 after 3 edges
     - 11 cycles, 147 ns
     - 20 cycles
   * - ``fc_rst_n``
     - fc_clk
     - receiver and every XON bit, asynchronously, but not the CRC-4
       error count or the view of map changes
     - 0
     - 20 cycles
   * - ``presetn``
     - pclk
     - APB state machine
     - 0
     - 20 cycles
   * -
     - core_clk
     - a request not yet taken, dropped and acknowledged
     - 5 cycles, 67 ns
     - 30 cycles
   * -
     - pclk, after core_clk
     - view of that acknowledge settled
     - 5 + 5 cycles, 167 ns
     - 20 cycles

The longest need is 233 ns, for ``core_rst_n`` to clear the acknowledge
toggle through ``pclk`` and back and for ``pclk`` to see it cleared. The
specified lengths keep a margin of at least 1.71 over every need. That
smallest margin is this one (400 over 233 ns), and the next is the discard
of the FIFO entries within a sink reset (270 over 147 ns, 1.84). The APB
side takes up the crossing at least 447 ns after the assertion, so the
acknowledge has 214 ns to spare at the minimum length. The sink's view of
the read pointer after a sink reset sets no need, because the discard
steps the pointer one Gray bit at a time and a late view only makes the
FIFO look fuller. 400 ns is one setting for the three resets
that reach ``pclk`` or ``fc_clk``. The 270 ns of ``spi_rst_n`` spans 20 whole
``spi_rclk`` cycles (20.99) and 20 whole ``core_clk`` cycles (20.25). After a
sink reset the writer closes every open packet with an error, one channel
per cycle. The core side sees the reset within 3 ``core_clk`` edges of the
assertion, and the walk then takes up to ``N_CHAN`` + 8 = 32 cycles, so it
ends within ``N_CHAN`` + 11 = 35 cycles (467 ns) of the assertion. The sink
is released 296 ns after the assertion at the earliest, and needs 16 good
control words (two cycles at least) to regain sync. To fill the queue (26 units) and the FIFO (8 entries
of one unit or more), at least 34 units must then arrive. Every packet starts after the release and
has at least four full units before its last one, so at least 28 of these
units are full and take 28 ``spi_rclk`` cycles. Queue and FIFO therefore
cannot fill before 681 ns, and the walk ends first, even with the reset at
its minimum. ``fc_rst_n`` and ``core_rst_n`` each clear every
XON bit at once, and no XON returns before a whole calendar block with a
good CRC-4, at least 34 ``fc_clk`` cycles after the release, so the core
always sees the XOFF. The testbench applies every reset for at least its
minimum length, and its ``resets`` run applies each reset alone at exactly
that length.

Data flow and rates
-------------------

Rates are counted in units and entries, not bytes, because the last unit of
a packet can hold a single byte. The core writer takes one entry per
``core_clk`` cycle (75 million per second, 0.965 per ``spi_rclk`` cycle)
and stores both of its units in that cycle, one in each bank. The crossing
FIFO takes at most one entry per ``spi_rclk`` cycle (77.76 million per
second).

The packing stage ahead of the FIFO pairs consecutive units of a packet
across bursts. It holds, for each port, one full unit that does not end
its packet until the port's next unit arrives, so a packet of U units takes
ceil(U/2) entries however it is split into bursts. The queue offers the
stage its two head units in every cycle, and the stage takes both whenever
together they make at most one entry. Two units that both go to holds
belong to different ports and are written in the same cycle. A held unit is
read only for the entry that it leaves in, and at most one entry leaves per
cycle, so one read of the held units per cycle is enough.

A unit with SOP or an abort on a port that holds a unit closes the held
unit's packet. The held unit goes alone with an error end, which the writer
handles exactly as the held unit followed by an abort. A full SOP unit takes
the freed hold in the same cycle. A SOP unit that also ends its packet (16
bytes or fewer) waits, and goes as an entry of its own in the next cycle,
so it makes two entries in two cycles, the held unit first. In every case
the closed held unit leaves as an entry of its own.

.. list-table:: Rates
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - SPI-4.2 words per entry or packet
     - Result
   * - 16-byte bursts
     - 8 data and 1 control word per unit, two units per entry
     - 0.44 entries per ``spi_rclk`` cycle
   * - back-to-back 65-byte packets
     - 33 data and 1 control word per packet, 4.25 cycles
     - 5 units or 1.18 units per cycle (91.5 million per second), as 3
       entries, 0.71 entries per cycle
   * - 256-byte bursts in
     - 128 data and 1 control word, 16.125 cycles
     - 15.88 bytes per spi_rclk cycle, 16.46 bytes per core_clk cycle
   * - 256-byte bursts out
     - 32 data and 1 control word of 64 bits, 16.5 cycles
     - 256 / 16.5 = 15.5 bytes per core_clk cycle, 9.3 Gb/s

Single units at 91.5 million per second would overrun the writer. A packet
of L bytes, 64 or more, has ceil(L/16) units and needs ceil(L/2) data words
and a control word for each burst. A burst that does not end the packet
carries whole units, so more bursts add control words and no entries. The
entry rate is therefore highest for a packet in one burst, and over every
length it peaks at 65 and 66 bytes: 3 entries in 34 words, 0.71 entries per
cycle, 27% under the writer's rate. The next peaks fall off (97 bytes, 4
entries in 50 words, 0.64 per cycle). Egress over 256-byte bursts (15.5
bytes per cycle) is below full ingress (16.46), so the buffer fills under
full input and the status calendar throttles the source. The throughput
goal of 15 payload bytes per cycle each way is met with 0.5 byte per cycle
to spare on egress.

The crossing FIFO must hold the entries in flight around its pointer loop.
An entry written on a ``spi_rclk`` edge is seen by the read side within
3 ``core_clk`` edges and copied into the read side's head register on the
next, which frees its place. The freed place is seen by the write side
within 3 ``spi_rclk`` edges. The loop is about 92 ns, or
7.2 ``spi_rclk`` cycles. At 0.71 entries per cycle this is 5.1 entries, so
the 8 entries never stall steady traffic and 2.9 entries remain.

Short last bursts are the exception. A last burst of one data word takes
two SPI-4.2 words, so a cycle can close four ports, each with an entry of
its own, while the stage makes one entry per cycle. The queue absorbs these
bursts, and its size follows from the stage's work, counted in cycles.

The stage takes two units in every cycle unless both would make an entry.
A unit that goes to a hold and is later paired therefore costs it at most
half a cycle, and any other unit at most one cycle, in whatever order the
ports' bursts arrive. A held unit that is closed by a SOP or an abort
leaves as an entry of its own, so it is counted as a unit that makes an
entry, at one cycle. A packet of U units costs at most (U + ceil(U/2))/2
cycles, 4 cycles at 65 and 66 bytes against the 4.25 cycles that its 34
words take to arrive, and less for every other length and split. A packet
cut in the decoder costs at most 89% of the time that its words take, the
case of a single 16-byte burst whose unit is held and closed (one cycle
against 9 words). Steady traffic of
packets of 64 bytes or more therefore keeps the stage busy at most 94% of
the time, cut packets included. Charged to the packet whose SOP closes it,
the close makes a 65-byte packet cost up to 4.5 cycles against its 4.25.

Only a packet's last unit, when it is short, brings more work than its
words take. A one-word last burst brings the most, one cycle of work in a
quarter cycle. A full unit that makes an entry takes at least eight words,
one cycle, and a held unit costs half as much, or as much when it is
closed, so no other part of a packet brings a surplus. A port can send its next short last burst only after the
four full units of its next packet, which bring less work than their words
take. Over any stretch of
time the work that arrives therefore exceeds the stretch by at most 3/4
cycle per port, and the stage's backlog is at most 3/4 ``N_CHAN`` cycles.

The units in the queue at any moment arrived while the stage cleared the
backlog ahead of them, which takes at most 3/4 ``N_CHAN`` cycles. Units of
whole packets arrive at most at 20/17 units per cycle (65-byte packets, 5
units in 4.25 cycles). The queue therefore peaks at 3/4 x 20/17 x
``N_CHAN`` = 15/17 ``N_CHAN`` units. A port whose short last burst falls in
that window instead adds its 3/4 unit to the window, but then it is
missing from the backlog that sets the window's length, so the peak is not
raised.

.. list-table:: Queue size
   :header-rows: 1

   * - ``N_CHAN``
     - Backlog, 3/4 ``N_CHAN`` cycles
     - Peak, 15/17 ``N_CHAN`` units
     - Queue
   * - 24
     - 18
     - 22
     - 26 units
   * - 32
     - 24
     - 29
     - 34 units
   * - 40
     - 30
     - 36
     - 40 units

The queue holds the peak, rounded up, and four units more, rounded up to
even for its two banks. The four units cover the unit still being filled,
the cycle before the packing stage sees a unit as complete, the cycles in
which the FIFO is full because the core takes only 0.965 entries per cycle
(about 1.3 entries over a drain of 36 cycles at ``N_CHAN`` = 40), and one
abort entry placed ahead of a backlog (below). At ``N_CHAN`` = 40 these
come to 4.3 units, and the peak of 35.3 units is rounded up to 36, so the
40 units still hold them.

The sizing was checked in scratch simulations of the whole design at
``N_CHAN`` = 24, 32 and 40, which are not kept in the repository and are
recorded in runs/sink-rate.rst. The largest peaks were 23, 30 and 38 units,
after one-word last bursts of every port with 65-byte packets right behind.

Packets shorter than 64 bytes are outside this analysis. They are dropped at
the writer, and a run of one-word packets makes an entry every two words,
which no queue can absorb. "Interface of elaeagnus_brg", section Rate,
gives the guarantee and what it leaves out.

Packets ended in the sink
~~~~~~~~~~~~~~~~~~~~~~~~~

A loss of sync, an abort without payload words, or an error on such a
burst ends a packet in the decoder with no unit of its own to carry the
end. The sink then places an abort entry for the port in the queue,
normally between bursts while the queue holds at most one unit, so that the
stage is nearly idle. Such an abort adds at most one cycle to the start of a
backlog. The abort closes the held unit's packet as above, or goes to the
writer as an entry without a unit.

An abort that has waited 32 ``spi_rclk`` cycles enters anyway, in the first
cycle in which the unit being filled is complete and the queue has room for
the abort and the four units that a cycle can start. The wait restarts at
every abort placed, so forced aborts come at most once in 32 cycles. The
stage's spare time, at least 1/17 of its cycles under whole packets (1.9
cycles in 32), clears each one before the next, so at most one abort entry
adds to a backlog at any time. That entry is the one that the four spare
units of the queue already cover. With n ports waiting and no pause, the
last abort enters within about 33n cycles (1,320 cycles at ``N_CHAN`` = 40),
later only while the queue stands within five units of full.

If the port's next SOP arrives first, the abort is dropped. A held unit then
goes alone with an error end in the cycle in which a full SOP unit takes its
hold, or in the cycle before a SOP unit that ends its packet. That entry is
the held unit's own, counted above. Without a held unit the writer closes the
open packet and spends a second cycle on the SOP entry. So after a loss of
sync, in which every port can have a packet open, each port costs the
writer at most one cycle at its next SOP. These writer cycles are not in
the sizing above. The scratch simulations that lose sync in the middle of
the round-robin pattern of 65-byte packets, with every port holding a unit
or with none, peaked at the same figures as the pattern without the loss.

The scratch simulations of packets of 254 and 256 bytes back to back on
seven ports, with an empty aborted burst on a port that holds a unit, placed
the forced abort 32 cycles after the end. With an abort after a first burst
on every port, ahead of one-word last bursts and 65-byte packets, the queue
held at most 2 units when a forced abort entered, and the peaks stayed at 23,
30 and 38 units.

Status loop and region margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Egress over 256-byte bursts is slower than full ingress, so under full
input a region fills, and only the status calendar stops the framer. This
part derives the margin M of the loss-free rule in "Interface of
elaeagnus_brg", section SPI-4.2 status path.

``spi4_tx_status`` steps a slot counter through the calendar of
``N_CHAN`` + 2 tsclk cycles and fetches each port's occupancy and
thresholds two slots ahead of the port's entry. The fetch register takes
them at the end of the slot before the port's own, the status register at
the end of the port's slot, and ``spi_tstat`` at the end of the slot after
it. Port 0's entry leaves ``N_CHAN`` slots before the calendar's DIP-2,
and every other port's entry less.

A write that takes a channel's occupancy to ``THRESH.high`` can come just
after the port's fetch. The next fetch comes a calendar later, the entry
leaves two cycles after that, the DIP-2 at most ``N_CHAN`` cycles after
the entry, and the framer samples it on the next ``spi_tsclk`` edge. The
status loop is therefore at most 2 ``N_CHAN`` + 5 tsclk cycles of
26.667 ns. The framer's reaction after the DIP-2 is taken as 8 spi_rclk
cycles (102.9 ns). Over both, packets of 64 bytes or more arrive at most
at 20/17 buffer words per spi_rclk cycle, the rate of back-to-back 65-byte
packets, each one burst of 34 SPI-4.2 words that fills 5 words.

The words already past the framer when the occupancy crosses are written
too. They are the sink queue (26, 34 or 40 units), the crossing FIFO (8
entries of 2 units), the FIFO's read-side head register (2 units), the
writer's entry register (2 units) and the port's held unit in the packing
stage (1). An entry of two units can cross the threshold by one word,
which adds 1.

.. list-table:: Loss-free margin M
   :header-rows: 1

   * - ``N_CHAN``
     - Status loop
     - Loop and reaction
     - spi_rclk cycles
     - Words at 20/17, rounded up
     - Words past the framer
     - M
   * - 24
     - 53 cycles
     - 1,516 ns
     - 117.9
     - 139
     - 47
     - 187
   * - 32
     - 69 cycles
     - 1,943 ns
     - 151.1
     - 178
     - 55
     - 234
   * - 40
     - 85 cycles
     - 2,370 ns
     - 184.3
     - 217
     - 61
     - 279

After the crossing the occupancy therefore stays within ``THRESH.high`` +
M words, and within ``THRESH.high`` + M + B with the rest of a burst that
is under way when the framer stops, B being the framer's longest burst.
Frees only lower it. The region holds it when its size less
``THRESH.high`` is at least M + B.

M is large against the buffer. With ``THRESH.high`` at its lowest, 16
words, and bursts of 256 bytes (B = 16), a region needs 220 words at
``N_CHAN`` = 24 (16 + 187 + 16, rounded up to an even size), so no more
than four channels can meet the rule at once, and an even split of 42
words per channel is far from it. A calendar of ``N_CHAN`` + 2 tsclk
cycles cannot stop a source at the full rate sooner. The SPI-4.2 credit
rule (MaxBurst1 16-byte blocks per starving status, MaxBurst2 per hungry
one) bounds what the framer sends per status and needs a smaller margin,
which is not derived here.

Sink timing
~~~~~~~~~~~

The packing stage's decision is the longest logic at ``spi_rclk``, and it
closes a loop: the two head units set the decision, and the decision sets
the queue's next head. The queue therefore keeps the fields of its two
head slots (port, flags, byte count and lane rotation) in registers of its
own. Each cycle the aligner gives the four slots from the head on as they
will stand after the cycle's writes, each updated by its own distance
from the tail, and the number of units taken picks which two of them the
registers load, so the loop runs from flops through the held-unit lookup
and the decision to a 3-way choice. A simulation check compares the registers
with the slots in every cycle. The entry itself leaves from flops, and
the 24-way multiplexer of the held units only feeds the FIFO storage.

Buffer
------

The buffer holds 1024 words of 128 bits in two banks of 512 words,
interleaved on bit 0 of the word address. The bank address is bits [9:1].
Consecutive words of a region therefore alternate banks, and every region
starts on an even word and holds an even number of words, so the two units
of an entry always fall in different banks. Each bank is four
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, one per 32-bit slice (slice s
is bits [32s+31:32s], byte 0 of a word is bits [127:120]). Port 0 of every
macro only writes and port 1 only reads. In each cycle each bank takes one
write and one of the two banks is read.

The macros give undefined data when port 1 reads the address that port 0
writes in the same cycle. A word is therefore readable only from the cycle
after its write. The writer moves the write pointer in the cycle after the
write, and the read sequencer issues a read at the earliest one cycle after
the pick that sees the new pointer, so this never happens.

The ``sky130_sram_1kbyte_1rw1r_8x1024_8`` macro holds one tag byte for every
word: SOP, EOP, error and byte count (0 meaning 16). The writer writes it at
most once per cycle, for the first and the last word of each packet (once for
a packet of one word). The tag is read beside every data word, and the
builder uses it at the packet's first and last word as a cross-check of what
the pointers and the packet-end ring say. The first word of a burst with
SOP must carry SOP, and the last word of a burst with EOP must carry EOP and
the same byte count. A packet whose tag disagrees is counted in ``TAG_ERR``
and closed with EOP_Format ``0001``. The tag is also how an error reaches the
builder. A packet that the writer ended with an error carries the error bit
in its last word's tag, and the builder closes it with ``0001``. Words inside
a packet are never written in the tag macro, and their tag is ignored.

Pointers
--------

Each channel's region is a ring addressed by pointers of 11 bits, an offset
within the region and a wrap bit. The word address is the region's base
plus the offset.

.. list-table:: Per-channel pointers
   :header-rows: 1
   :widths: 22 18 60

   * - Pointer
     - Moved by
     - Meaning
   * - write
     - writer
     - next word to write, moves in the cycle after the write
   * - scheduled
     - pick
     - first word not yet handed to the read sequencer, restored on a
       cancel
   * - free
     - builder's free report
     - first word not yet sent, moves when a burst's last data word is
       taken by the PCS
   * - end-ring tail
     - writer
     - next entry of the channel's part of the end ring, moved at the
       packet's EOP word
   * - end-ring head
     - pick
     - next packet end the scheduler uses, moved by a pick that carries
       EOP, restored on a cancel

Packet ends are kept in one ring of 256 entries in flops
(``brg_end_ring``), shared by all channels. An entry holds the position of
a packet's last word (offset and wrap bit) and its byte count, 15 bits.
With ``base`` and ``size`` of its region in words, channel c owns the
entries from ``base >> 2`` up to but not including ``(base + size) >> 2``.
Its capacity, ``((base + size) >> 2) - (base >> 2)``, is at least
floor(``size`` / 4), because floor((``base`` + ``size``) / 4) is at least
floor(``base`` / 4) + floor(``size`` / 4). Regions that do not overlap get
parts of the ring that do not overlap, and the largest index, for a region
that ends at word 1024, is 255.

The writer keeps a tail per channel, an index relative to the channel's
first entry, modulo its capacity, with a wrap bit. It writes each packet
end at ``(base >> 2)`` + tail, and the tail is cleared when enable rises.
The scheduler keeps a head per channel in the same form and a register with
the ring entry at the head. The scheduler learns a packet's length only
from this register. When the head moves (a pick with EOP, a restore or an
enable rise), the register is refilled by a read of the ring in three
cycles. The ring registers the index in the cycle that applies the change,
takes one entry from each group of 16 in the next cycle, and selects one of
those 16 in the third, at the end of which the register is loaded. An end
that the writer writes to that entry in any of the three cycles ends up in
the register, because the ring compares the writer's index with the
registered one in the second and third cycles. While the head stays, the
register takes the writer's value when the writer writes the entry at the
head. Refills of one channel land in the order of their changes, so the
last one, for the current head, decides the register's value.

The ring never fills. Every stored packet holds at least four words,
because runts are dropped and a packet ended with an error is kept only
with four units stored. Words are freed per whole burst when its last data
word is taken, and no burst leaves less than 64 bytes of its packet behind
(see Scheduling). Each end that is written and not yet freed therefore
belongs to a packet with at least four words counted in the channel's
occupancy. Occupancy never exceeds ``size``, so at most floor(``size`` / 4)
ends are held at once, and the channel's part of the ring has room for
them. No packet is therefore refused at its SOP, and no free head is kept.

Occupancy is the distance from the free pointer to the write pointer. The
writer's full check and the status calendar use it, so words picked but not
yet sent still count, and words are never overwritten before they leave.
When a free report and a write meet on one region in one cycle, the full
check uses the free pointer before that cycle's release. Because the pick
moves the scheduled pointer in the same cycle, a pick of the same channel in
the next cycle already sees the burst before it.

Scheduling
----------

The eligibility rule, the burst lengths and the deficit rules are in
"Interface of elaeagnus_brg", section Scheduling. The scheduler computes
each channel's next deficit and its eligibility for the next cycle in
parallel, from the state that the current cycle leaves, and registers them.
The one-cycle loop then holds only the 24-way round-robin arbiter and the
update of the picked channel. The pick carries the channel's region size
and deficit with its burst, and the new scheduled pointer and deficit are
formed from those registers in the next cycle, while the channel is masked.
The channel stays masked until its burst parameters have been worked out
again from the new state, so a pick never uses stale state. A channel whose
head moves is also masked until its head register has been refilled (see
Pointers). Two picks of one channel are at least 4 cycles apart, and at
least 6 when the first carries EOP, because its head register is refilled
in between. The XON term is not registered with the rest.
The pick takes the current synchronized XON through one AND gate, so that
eligibility follows "Interface of elaeagnus_brg" to the cycle. A pick is
made only in a cycle in which the read sequencer takes it, so picks never
queue.

The burst rule keeps every burst at 64 bytes or more. All packets that are
stored are 64 bytes or longer, since shorter ones are dropped at the writer.
The claim is that before every burst of a packet at least 64 bytes of it
remain. It holds before the first burst. Take any burst, with R bytes left up
to the end if the end is held, or H bytes held otherwise:

* End held, R of 256 or less: the burst is R bytes, at least 64 by the
  claim, and nothing is left.
* End held, R from 257 to 319: the burst is 192 bytes and R - 192 is 65 to
  127 bytes.
* End held, R of 320 or more: the burst is 256 bytes and at least 64 bytes
  are left.
* No end held, H of 256 or more: at least one more byte of the packet is
  still to come, so R is at least H + 1. A 192-byte burst (H up to 319)
  leaves at least 65 bytes, and a 256-byte burst (H of 320 or more) leaves
  at least 65 bytes.

Every case keeps the claim for the next burst, so no burst is shorter than
64 bytes and none leaves less than 64 bytes behind. Bursts without the end
are 12 or 16 whole words, because an SPI-4.2 burst that does not end its
packet carries a multiple of 16 bytes.

The signed deficit is 14 bits wide. It is at least -256 (a full burst taken
at zero) and at most the largest quantum, 4095, plus the bytes of bursts that
can be cancelled and given back. Those are the bursts in flight, at most the
builder's 8-word input FIFO, two read stages and two 256-byte bursts, which
is under 768 bytes. The sum, 4863, fits.

Cancelling bursts on XOFF
-------------------------

The builder checks each burst control word against the channel's
synchronized XON when it loads the word and in every cycle in which the word
is offered. If the channel is XOFF, the word is replaced in place by an idle
control word that carries the previous burst's EOP_Format and its own
CRC-24, the burst's words are dropped as they reach the builder, and the
builder reports the cancel. The cancel report carries the burst's
descriptor, from which the scheduler restores the scheduled pointer, the
end-ring head, the SOP flag and the deficit. The words are still in the
buffer, because the free pointer has not passed them.

Later bursts of the same channel may already be picked, or already read,
when the first one is cancelled. They must not restore anything, or the
scheduled pointer would jump past the cancelled burst and its packet would be
lost. Each channel therefore has an epoch bit in the scheduler and a copy in
the builder, and every burst carries the scheduler's epoch from its pick. A
cancel that restores state toggles both bits. A burst that reaches the
builder with an epoch different from the builder's is dropped, its bytes are
given back to the deficit, and nothing else is restored. Only the oldest
cancelled burst restores state, because bursts reach the builder in pick
order and the bit toggles once per restore.

A pick made in the cycle of a restoring cancel of the same channel would use
the old state and the old epoch, so the builder would drop it when it
arrives. The scheduler and the builder read the same synchronized XON, so
this meeting does not occur in this design, but its outcome is defined all
the same. One bit is enough because every burst with the old epoch is older
than the first burst picked after the restore, and so has left the builder
before that burst can be cancelled in turn. The pipeline model checks this.

XOFF latency
------------

XOFF latency is counted in ``core_clk`` edges from the ``fc_clk`` edge that
captures the last CRC-4 bit, as in "Interface of elaeagnus_brg", section
Flow control.

The receiver registers each pair of calendar bits, a rising-edge bit and the
falling-edge bit after it, on the next rising edge of ``fc_clk``, and the
block check updates XON from that register on the rising edge after. XON
therefore changes on the second rising edge after the capture, 30 ns after a
last bit captured on a falling edge and 40 ns after one captured on a rising
edge, which is the case when the calendar starts on a falling edge. 40 ns is
exactly three ``core_clk`` periods, so at most 3 core edges pass before the
change.

.. list-table:: XOFF latency budget
   :header-rows: 1
   :widths: 60 20

   * - Step
     - core_clk edges
   * - pair register and XON register update, on the second rising fc_clk
       edge after the capture, 30 or 40 ns
     - 3
   * - two-flop synchronizer, with one edge lost to setup
     - 3
   * - register of XON and its map-change mask beside the scheduler and
       the builder
     - 1
   * - check of the offered burst control word, after which the word
       offered in that cycle can still be taken on the next edge
     - 1
   * - port: the PCS takes the word on that same edge
     - 0
   * - total, against 12 allowed
     - 8

No burst control word of the channel is taken after the eighth edge,
whatever ``ilk_tx_ready`` does, so 4 edges of the PCS's skid allowance
remain. From the assertion of ``fc_rst_n`` the first step falls away,
because the reset clears XON at once, and the bound is 5 edges. Because
every burst control word is checked while it is offered, the depth of the
pipeline behind the builder does not count. The 7-cycle bound from pick to
SOP with ready high is a throughput requirement only.

SRAM read path
--------------

The read sequencer drives ``rd_en`` and the read address from registers in
cycle t, and the macros sample them at the end of t. The Liberty model gives
read data (``dout1``) 0.38 to 0.53 ns after the falling edge of ``clk1`` in
t + 1. The bank multiplexer selects slice s of bank 0 or bank 1, and the
capture registers of that slice pair take the word at the end of t + 1. The
captured word crosses the strip to the builder during t + 2 and is
registered there.

Slice s of bank 0 and slice s of bank 1 face each other across the read
channel, with their ``dout1`` pins on the channel side, and the multiplexer
and the 32 capture registers of the pair stand between them. The half-period
path therefore holds only the macro's output delay, about 120 um of wire and
one 2-input multiplexer.

.. list-table:: Half-period path at ss (estimate, typical-only SRAM model)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - half period
     - 6.667
   * - setup uncertainty
     - -0.40
   * - ``dout1`` after the falling edge, at its largest load
     - -0.53
   * - read-channel wire
     - -0.05
   * - ``mux2_1``
     - -0.67
   * - capture register setup
     - -0.30
   * - slack before derate
     - 4.7

The slack leaves room for a slow-corner ``dout1`` several times the typical
figure, but it rests on the typical-only model and is an estimate until
sign-off times the path.

Scheduled skew
--------------

The ``clk1`` pins of each slice pair and the registers that capture its
read data form a read group, and the tag SRAM's ``clk1`` pin and its capture
registers form another. The clock-tree stage cuts the registers of each
read group into compact leaves like any others. The leaf nearest the
group's SRAMs also drives one more buffer beside them, from which their
``clk1`` pins hang, and each other leaf of the group is fed from the same
net as that leaf. Balancing puts the ``clk1`` pins level with the other
leaves, so the 135 capture registers take the clock a buffer's delay
earlier, about 0.3 ns at ss. These are the design's only scheduled offsets,
listed in flow/offsets.tcl and measured by the target script with the path
that each serves and the paths that it costs. The offset serves the rule on
``dout1`` below and costs the paths from the capture registers to the
builder that much setup time, which their full cycle allows.

Tapping a whole read group one level higher would make it early by about
0.5 to 1.0 ns and give the captured word that much more time to cross the
strip to the builder. On the placed runs so far the read path kept more
than 4 ns of slack with a balanced tree, and the paths from the capture
registers to the builder were not among the failing ones, so no further
offset has a path to serve. Offsets are added only for a path that a placed
or routed run shows failing, and each stays within 1.5 ns either way.

The Liberty model times ``dout1`` only from the falling edge of ``clk1``, so
STA assumes the data holds until the next falling edge. The real macro may
change ``dout1`` soon after the next rising edge of ``clk1``, which STA does
not see. An SRAM clock that leads its capture registers can therefore remove
the data before it is captured. The rule is that the SRAM's clock pin must
not lead its capture registers by more than a justified ``dout1`` hold time
after the rising edge. No such figure is characterized for these macros, so
the hold time is taken as zero, and each capture register's clock edge must
arrive no later than the next rising edge at its SRAM's ``clk1`` pin. In a
read group the two clock paths part at the input of the leaf buffers, and
the SRAMs take each edge a buffer's delay after the registers. When one
leaf buffer drove a whole read group, capture registers placed up to
1.2 mm from it saw a clock slew of 519 ps at tt and took the edge 0.16 ns
after their SRAMs at ss (rel12, runs/layout-s13.rst).

The target script checks the rule in ``func`` mode at ss and at ff, with
propagated clocks and the derates of the constraints. The capture registers
of an SRAM are the first registers reached from its ``dout1`` pins through
combinational cells, which is the read-path group of the floorplan. For each
capture register and each SRAM that feeds it, the lead is the late rising
arrival at the register's clock pin less the early rising arrival at
``clk1``. Both clock paths carry the same edge up to the output of their last
common buffer, so the difference between the late and early arrivals there
is credited, as in clock reconvergence pessimism removal. The credited lead
must be at most 0 ns, and no clock uncertainty is added to it. The script
reports the worst lead at each corner with and without the credit, names the
register and the SRAM, and records a miss as ``sram_capture_lead``. In
``shift`` mode the capture registers have ``SCE`` held high and take scan
data, so the script only confirms that.

Before the read groups, the SRAM pins and the capture registers hung from
leaves balanced against each other, and the clock paths of most pairs parted
at a fan-out buffer beside the multiplexer. The derates on the part they did
not share then put a register's edge after its SRAM's although the tree was
balanced. On the database after clock-tree synthesis, with placement
parasitics, the credited lead was 0.43 ns at ss and 0.19 ns at ff
(runs/placed-s5.rst).

The capture registers are early in ``shift`` mode too, since the tree is
the same. Where one of them launches into a later flop of its chain, the
hold repair of ``shift`` pads that path.

Clock tree
----------

Each clock has a tree of its own below its clock multiplexer, built by the
flow's clock-tree stage rather than by the tool's tree builder. The
multiplexers of ``core_clk`` and ``pclk`` stand beside their ports, so the
port drives a few micrometres of wire. ``core_clk`` enters at the middle of
the north edge. The multiplexers of ``spi_rclk`` and ``fc_clk`` stand at the
centre of their registers instead, fed from a buffer beside the port over a
repeated wire, because their ports lie 3.9 and 4.0 mm from the scan clock's
port, and in ``shift`` every other domain is delayed to match the latest.

The tree is built from the leaves up, in two levels of groups. The
registers are cut at the median into compact groups of at most 24 within a
half-perimeter of 200 um, each driven by a leaf buffer at its centre. The
leaf buffers are grouped the same way, at most 16 to a branch buffer within
1000 um. The leaf size comes from the clock-pin slew limit of 150 ps at tt:
with placement parasitics a ``buf_16`` leaf of 36 registers within 150 um
reached 130 to 150 ps, and leaves of up to 64 within 600 um reached
330 ps. Every branch then gets a driver of its own beside the multiplexer,
which drives one undivided wire to the branch buffer, so the branch size
sets how many wires leave the root. With 8 leaves within 600 um,
``core_clk`` had 144 branches, and their wires overflowed the global route
around the root 4,373 times; with 16 within 1000 um it had 70, and the
route overflowed 1,231 times (runs/route-s9.rst). The RTL has since grown
to 131 ``core_clk`` branches, 96 of them more than 1.5 mm from the root.
Such far branches are grouped again, within 1000 um, and each group of
three or more shares one trunk: a driver beside the multiplexer sends one
wire to a trunk buffer among the group, and the group's branch drivers
stand beside that buffer. On rel15's placed database this gave 15 trunks
for 90 branches, and the first global route overflowed 4,282 times
instead of 8,715, 880 on met3 and 408 on met4 instead of 3,208 and 2,665
(runs/layout-s16.rst). The far leaves take one buffer stage more. The
branch drivers and trunk feeds hang from fan-out buffers beside the
multiplexer, at most 12 to each. Every
buffer is a ``buf_16``, about 0.06 ns a stage faster than ``clkbuf_16`` at
ss with the same drive, and the multiplexer is sized up to ``mux2_8`` by the
flow. A wire to a branch is split by repeaters only beyond 5000 um, because
at ss a stage costs more than the wire it saves. No point of the core lies
that far from the ``core_clk`` root (4.3 mm of route at most), so its branch
wires are never divided. A clock gate joins its
tree one level above the leaves, and its registers get leaf buffers of
their own below the gate, cut like the ungated leaves. Once the tree is placed, a gate whose registers
still see the clock more than 0.25 ns after the latest ungated leaf is moved
up another level, in up to three rounds, but never onto the multiplexer's
own net.

After the tree is placed, the leaves of each clock are balanced at the slow
corner. The clock wires are estimated at 1.6 times the resistance and 1.19
times the capacitance of the met3 and met4 average. With the plain layer
values, rel12's routed clock nets of 300 um and more showed about twice the
estimated wire delay in the max RC extraction, and the balanced trees came
out with 0.81 ns of skew in ``core_clk`` and 1.05 ns in ``spi_rclk``
(runs/layout-s15.rst). A leaf whose registers see the clock earlier than the latest leaf of
the same clock, gated or not, gets a chain of clock delay cells
(``clkdlybuf4s50``, ``clkdlybuf4s25``, ``clkdlybuf4s15``, ``clkbuf_1``) in
front of it. The delay of each cell is taken as measured when it drives a
leaf buffer, 20 to 40% more than with a light load. The
ungated leaves are balanced first and the gated leaves after, in four rounds,
because a delayed leaf also delays the gates below it.

The divider of ``tsclk`` is an ordinary register of the ``core_clk`` tree,
and the divided clock is driven from a buffer beside the divider and
repeated to its multiplexer and to the forwarded clock's port buffer. The status registers therefore see ``tsclk`` about
3 ns after the ``core_clk`` registers (the divider's register, buffer,
multiplexer and one-level tree), and the paths from ``core_clk`` into them
get that much more hold margin to find. Clocking the divider from the root
instead put it 3.3 ns before the other ``core_clk`` registers, more than an
offset may take.

In ``shift`` mode the scan clock drives, from a buffer beside its port, one
buffer for each of the five multiplexers, and each of these drives its
repeated wire to the multiplexer's scan input. In ``func`` the scan
clock is an ordinary input, so placement repair buffers it, and the
clock-tree stage removes those buffers before it adds the repeaters. The
timing-repair stage of ``shift`` then
measures the mean arrival of each domain's registers from ``scan_clk`` and
delays each multiplexer's scan input by what its domain lacks against the
latest, so that the five domains take the shift clock together.

The insertion delay target is 3.5 ns at ss with OCV, 3.333 ns before the
1.05 late derate. A ``core_clk`` register can lie about 4 mm of route from
the root. On the farthest branch the multiplexer takes about 0.6 ns, the
fan-out buffer 0.5 ns, the branch driver over 3.3 mm of wire 0.8 to 0.9 ns,
the branch buffer 0.5 to 0.8 ns and the leaf 0.3 to 0.4 ns. The trees of the
40% outline reach their latest register at 3.43 ns with placement
parasitics (runs/placed-s5.rst). The shift-mode insertion is not met. The
scan clock runs about 3.9 mm of route to the west-edge ``spi_rclk``
multiplexer, and that domain's own tree adds about 2.5 ns, so its
registers see the shift clock at 5.45 ns on average, and every other domain
is matched to it (5.67 ns latest ``core_clk`` register before routing,
runs/route-s7.rst).

Floorplan
---------

The die is a 4:1 strip with the long side east-west. The outline was sized
from a utilization u:

  core area = (standard-cell area + 2.480 mm2) / u,
  height = square root of (core area / 4), width = 4 x height,

where the standard-cell area includes taps and 2.480 mm2 is the area of the
nine macros. The first floorplans used the plan's 46% start. At 46% the
north band is 243 um high, and the global route of the trees ran its tiles
at 80% of their capacity on average and left 3,861 overflows, most of them
on wires pushed over the north row. The detailed router then stopped at
135,000 violations (runs/route-s5.rst). The outline was therefore enlarged
to u = 0.40, which adds its whole height gain to the north band (344 um) and
brought the ten-round global route of the same netlist from 13,453
overflows to 198 (runs/placed-s5.rst). The outline is fixed in the flow
settings at a die of 5909.16 x 1496.00 um (8,840,103 um2) and a core of
5888.92 x 1474.24 um, inside margins of 10.12 um east and west and 10.88 um
north and south. The utilization that the netlist reaches in it is given
by the layout run, and is to be measured at the next layout.

.. list-table:: Macros, from their LEF
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 683.10 x 416.54
     - 2.276
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 1
     - 455.30 x 446.46
     - 0.203

In the 2 KB macro ``dout1`` (x 143 to 530 um) and ``clk1`` (x 654 um) are on
the top edge. Most of ``addr1`` and ``csb1`` are on the east edge and the
bottom, and the write port (``din0``, ``addr0``, ``wmask0``, ``csb0``,
``web0``, ``clk0``) is on the bottom and the lower west edge. Every macro
blocks met1 to met4, so signals cross a macro row only through the gaps and
the row ends.

The macros stand in two rows whose bank columns are centred under the
``core_clk`` root. The south row holds bank 0 in orientation N, with
``dout1`` on top, and the tag macro at its east end. The north row holds
bank 1 in orientation MX, with ``dout1`` at the bottom. Slice s of bank 0
stands under slice s of bank 1. Macros in a row stand 807.3 um apart from
west edge to west edge, a whole number of 6.9 um routing tiles, which leaves
gaps of 124.2 um. Every macro blocks met1 to met4, so each wire between the
north band and the read channel, or between the read channel and the south
channel, passes through a gap or round a row end. With the plan's 60 um
(62.1 um gaps) the global route of the current netlist on the 40% outline
left 3,451 overflows, most of them in the north row's gaps beside the root,
where 1,793 congested tiles had no capacity left at all. Gaps of 124.2 um
brought that to 1,836, with 96 such tiles, and the remaining overflow lies
in the north band (runs/route-s7.rst). An earlier try of 151.8 um gaps on
the 46% outline left the overflow as it was (runs/placed-gaps.rst), because
there the north band itself was full. The middle gap of each row lies under
the root and carries the first clock drop into the read channel. Each macro's west edge stands
half a tile past the tile grid, because a side pin in a tile that the macro
covers completely stops the global router (GRT-0228).

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - north row, 4 macros and 3 gaps
     - 3105.0 um long
   * - south row, with the tag macro after a 124.2 um gap
     - 3684.5 um long
   * - centres of the slice columns from the middle
     - about 403.7 um and 1211.0 um either way
   * - tag macro from the middle
     - about 1675 to 2130 um east
   * - placement fence
     - the read channel, for the read path alone
   * - south channel, between the south row and the south edge
     - 100 um or more
   * - read channel, between the rows
     - about 120 um
   * - stack from the south edge to the north row's top
     - 100 + 446.5 + 120 + 416.5 = 1083 um
   * - north band
     - the height left above the stack, at least 150 um

The read channel holds the bank multiplexers and capture registers. The
capture registers of the tag stand at the east end of the read channel,
west of the tag's ``dout1`` pins, so that they remain within 2.0 mm of the
root. The half-period path allows that distance. The address,
chip-select and write pins face outward, to the south channel and the north
band. Those carry the write buses and the read addresses, whose tracks
through the gaps and channels are counted against the congestion map of the
first placed run. The height must leave at least 150 um of north band above
the 1083 um stack. With the margins of the core, the formula above meets this
at u = 0.46 when the standard cells and taps come to about 0.4 mm2 or more.
Below that, the stack sets the height and the utilization starts lower.

The read channel is a placement fence. Only the read path may stand in it:
the cells from the SRAM outputs forward to the first registers, which are
the bank multiplexers and the capture registers. Any other unit placed
there would straddle the north row, and each of its wires between the north
band and the read channel would pass one of three 62 um gaps or a row end.
With the fence, global routing after ten rounds lists 1,686 overflows,
against 12,930 without it (runs/placed-n24.rst). A cell that repair leaves
inside the fence joins it, because the channel opens only through the gaps
and its far ends.

Placement has no east keep-out. A keep-out from 2000 um east of the middle
held the builder within reach of the clock root, but the trees missed the
insertion delay with it, and it took 0.8 mm2 of the core from placement.

Global placement aims at a cell density of 0.40. At 0.50 the north band
packed and overflowed again (30,357). The placer does not model the
routing demand itself, because on this design that mode inflated the cells
by up to 227% and doubled the wire length. It places every cell with two
free sites on either side instead. Unpadded, the cells of the west block
abutted at up to 62% local density, and the detailed router's first pass
left 126,692 met1 shorts there and in the north band. Padded, the global
route has no overflow and the first pass leaves 99,499 (runs/route-s9.rst).
The padding spreads the registers further along the strip, and the latest
``core_clk`` leaf comes about 0.4 ns later. Global routing gives up 0.2 of
the tracks on every layer. Taking 0.6 of met1 and 0.45 of met2 moved the
demand onto met3, the only other horizontal layer, and overflowed 58,243
times.

The SPI-4.2 sink, its queue and the FIFO's write side sit at the west edge,
west of the macro rows, and the writer and the FIFO's read side at the west
end of the rows. The builder and CRC sit at the east end of the rows, in the
north band and above the tag macro. The flow-control receiver sits at the
east edge. The scheduler, the read sequencer and the register file sit in
the north band near the middle. Signals route on met1 to met4.

Power grid
----------

The grid uses met4 straps running north-south and met5 straps running
east-west. Power enters from the pad ring at the south edge and from the
chip grid at the north edge, and the IR-drop run uses those feed points
only.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per rail
     - Placement
   * - met4
     - north-south
     - 1.6 um
     - 54.28 um, the two rails 27.14 um apart
     - from the south edge to the north edge outside the macros, two straps
       per rail in every macro gap (three of VPWR in the westmost gap)
   * - met5
     - east-west
     - 1.6 um
     - 54.4 um, the two rails 27.2 um apart
     - across the whole die, seven or eight per rail over each 2 KB macro,
       joined to the met4 sides of each macro's power ring

The limit is 3% per rail, 54 mV at 1.80 V. The estimate uses 8 mW per SRAM
(72 mW) and 40 mW for the standard cells, a planning figure that the power
run replaces, which is 62 mA in all, or 7.0 mA per mm2 spread over the
8.84 mm2 die. A met4 rail at 1.6 um every 54.28 um, at 0.047 ohm per square,
is 0.047 x 54.28 / 1.6 = 1.6 ohm per square of grid, and for a strip
1.496 mm high fed at both edges the mid-height drop is R x j x H^2 / 8,
about 3 mV. The read channel draws its standard-cell current (22 mA over
the 6.36 mm2 outside the macros, whose nine LEF outlines take 2.48 mm2,
3.5 mA per mm2) through the gap straps, 416 um long (12 ohm). Each gap
serves about 807 x 120 um of the channel, 0.34 mA, through two straps per
rail in the north row and two in the south row, so each strap carries
0.08 mA and drops about 1 mV. Each SRAM's 4.4 mA reaches
the gaps along the met5 straps over it, at least seven per rail and each fed
from both ends, so each end carries about 0.3 mA over at most 390 um (7 ohm
at 0.0285 ohm per square), about 2 mV, so the hand estimate is about 6 mV
per rail.

Sign-off's static IR-drop run on rel12's routed database (runs/layout-s13.rst)
measured 2.78% (50 mV) on each rail, with 8 mW per SRAM. That is the
figure to plan with. It
leaves 0.22% (4 mV) of the limit, and it is eight times the hand estimate,
whose difference has not been traced to a strap or a feed point.

Scan
----

Scan is inserted at synthesis and the chains are stitched by location after
global placement. Eight chains of about equal length (within 2% of each
other) run from ``scan_in[7:0]`` to ``scan_out[7:0]``. In ``shift`` mode
``scan_mode`` selects ``scan_clk`` in every clock multiplexer and holds the
reset synchronizers inactive, and ``scan_en`` opens every clock gate through
its SCE pin. The ``scan_clk`` branch into each multiplexer is delay-matched,
so that the skew limit of 0.6 ns holds across the five domains in shift.

These rules apply when stitching:

* A chain crosses from one clock tree to another only through a lockup
  latch, ``sky130_fd_sc_hd__dlxtn``, clocked by the launching tree. It holds
  the bit through the high phase, so the crossing tolerates up to half a
  period of skew either way.
* The falling-edge flops of the flow-control receiver stand together at the
  head of their chain. A chain then changes edge only once, from falling to
  rising, and every flop adds exactly one shift cycle.
* No chain ends on a synchronizer's first stage. Its output would run to a
  ``scan_out`` port, and the long load slows the resolution of
  metastability. For the same reason no chain leaves a domain on a first
  stage, since the lockup latch that follows would load it. The stitch
  stage moves the nearest earlier flop of the domain after such a stage.
* The early capture registers of the read groups are stitched by location
  like any other flop, and hold repair in ``shift`` pads their paths to the
  next flop (see Scheduled skew).

Hold buffers stay at 8% of standard-cell area or less, in both modes and at
both corners.

In ``func`` mode ``scan_en`` is held low, so every scan flop takes its D
input. The cell views time the SCD input whatever SCE is, and behind a
lockup latch that path joins two unrelated clocks, so the functional
constraints bound every path into an SCD pin like a crossing (12.86 ns,
clock latency ignored) and drop its hold check. The constraint check in CI
proves the condition that this rests on: with the functional constraints
loaded, the SCE pin of every scan flop and clock gate is a constant 0. The
scan ports are unused in ``func`` and get ``core_clk`` budgets like the
other north-edge ports (6.667 ns input delay, 6.0 ns output delay).

Timing repair skips nets that case analysis holds, so the design-repair
stage lifts the case analysis on ``scan_en`` and ``scan_mode`` while it
buffers them. Held, the two nets kept 5 to 7 ns of slew at ss, since they
switch on the tester in every shift and capture cycle.

.. list-table:: Shift-mode port budgets, against the scan_clk pin
   :header-rows: 1
   :widths: 22 26 52

   * - Port
     - Budget
     - Reason
   * - ``scan_in[7:0]``
     - changes 6.0 to 15.0 ns after the rising edge
     - the tester's window, counted from the edge at the pin. The shift
       insertion delay at ss comes close to 6.0 ns, so the chain heads
       have little hold margin, and hold repair in ``shift`` pads any path
       from a scan input that falls short, after the trees and after
       routing (after the trees in cts12: 0.888 ns of hold slack at ss
       and 3.892 ns at ff, none padded, runs/scan-in-pin.rst). 15.0 ns
       leaves a falling-edge head flop at the east edge 3.8 ns plus its
       insertion delay (6.342 ns of setup slack at ss in cts12)
   * - ``scan_out[7:0]``
     - 10.0 ns output delay, 0 ns for hold
     - the chain ends are rising-edge flops, and 40 - 10 - 1.2 ns leaves
       ample time for the longest route to the north edge
   * - ``scan_en``, ``scan_mode``
     - constant in each mode
     - both are high in ``shift`` and low in ``func``

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Item
     - Size
     - Margin or reason
   * - buffer
     - 1024 x 128 bits, 16 KB
     - requirement
   * - region
     - 32 to 1024 words, even base and size
     - high of 16 words or more plus 16 words above it
   * - ``THRESH.high``
     - 16 words or more
     - a stopped source has a 256-byte burst held
   * - end ring
     - 256 entries of 15 bits, at least floor(size / 4) per channel
     - every held end keeps four words of its packet in the occupancy
   * - loss-free margin
     - size - ``THRESH.high`` of M + B words, M = 187 at ``N_CHAN`` = 24
     - status loop and framer reaction at 20/17 words per cycle (139),
       47 words past the framer, 1 for a crossing entry
   * - FIFO entry
     - 270 bits at ``N_CHAN`` = 24 and 271 from 33 channels (port of
       ceil(log2 ``N_CHAN``) bits, 5 flags, byte count, two units)
     - two units per entry halve the entry rate
   * - crossing FIFO
     - 8 entries
     - 5.1 in flight at 0.71 per cycle, 2.9 spare
   * - sink queue
     - 26 units at ``N_CHAN`` = 24
     - peak 15/17 ``N_CHAN`` (22) after one-word last bursts of every port
       with 65-byte packets behind, 4 spare
   * - held units
     - one 16-byte unit per port, two written per cycle
     - a packet's unit waits for its partner, so entries are ceil(U/2)
   * - builder input FIFO
     - 8 words, counted by credits
     - covers the 4-cycle loop from read issue to credit return twice
   * - pointers
     - 11 bits
     - 10-bit offset and a wrap bit
   * - deficit
     - 14 bits, signed
     - -256 to 4863 needed
   * - XOFF latency
     - 8 core_clk edges
     - 4 of 12 spare
   * - insertion delay
     - 3.33 ns estimate with derate
     - 0.17 ns under 3.5 ns
   * - static IR drop
     - 50 mV (2.78%) per rail, measured on rel12's routed database
     - 4 mV under the limit of 54 mV

Protocol models
---------------

Two Murphi models check the ordering rules of the buffer. ``make model``
runs them with rumur (Debian package ``rumur``), compiling the generated C
with ``-O2 -mcx16`` on two threads, outside CI. It also runs five copies of
the models with a known fault put in, each of which must fail, so that you
can see the checks bite.

The messages model (``model/brg_messages.m``) follows SPI-4.2 bursts from a
source on two ports, interleaved on one link, into the regions, and DRR
bursts out to an Interlaken receiver. Lengths are counted in 16-byte words,
and a packet's last word is full or partial, which is exact for the 64, 256
and 320-byte thresholds of the burst rule. The source sends 8-word bursts
while the port's status is not satisfied (occupancy below ``THRESH.high``).
The writer stores them with the runt drop and the overflow rule. Its end
storage for each port holds a quarter of the region's words in packet ends,
as the end ring does, and never refuses a packet. The scheduler applies the
burst rule and the DRR deficits. The writer and the receiver treat a message
that their state does not expect (SOP on an open packet, a burst without
one, a packet out of order) as an error. The model checks that no burst is
under 64 bytes or over 256, per-channel order, that every stored packet
arrives whole or ends with an error and every dropped one never arrives,
that the end storage never holds more than a quarter of the region's words
in ends, and that no state hangs. Port 0 has a legal region of high + 16
words, and port 1 a region of high + 8 words, which the registers refuse, so
that the run reaches an overflow. Their end storage holds 8 and 6 ends. With
two packets per port the bound is never approached in the model itself, and
only the faulty copy below shows that the check bites. Every row of the
burst table is covered.

The pipeline model (``model/brg_pipeline.m``) runs the writer, scheduler,
read sequencer, read port and builder cycle by cycle, one rule per
``core_clk`` cycle, with the write, scheduled and free pointers, the end
ring, the epoch bits, the credits and the two read stages. Its inputs in
each cycle are a word for either channel, the synchronized XON of channel 0,
whether the scheduler sees that XON a cycle late, and ``ilk_tx_ready``.

The writer decides on a word in one cycle and writes the word, the write
pointer, the packet end and the tail in the next. A decision takes over the
pointer and tail of a word still in that write stage. Each channel's part of
the ring is sized by the design's rule, but with an entry for every word
rather than every four words, because the model's packets can be one word
long. Channel 0 therefore has three entries and channel 1 one, and no packet
waits for an entry. A pick or a restore takes effect in the cycle that makes
it, which stands for the cycle in which the design applies it. The
scheduler then reads the ring at the channel's head into its head register,
after every pick (also one without EOP) and every restore, and takes the
writer's end instead when the writer writes the entry read in that cycle.
A commit to a channel whose tail equals its head loads the register only if
no pick or restore changes that channel in the same cycle. The design reads
the ring in three stages instead, with the writer's end compared at each
(see Pointers), and keeps the channel out of the scheduler until the load.
The model does not follow those stages; an RTL assertion checks the head
register against the ring in every bench run instead. The scheduler
learns a packet's end only from this register. The model clears a ring
entry when its packet's last burst is freed, and a head register while it
holds no end. Neither is used then, and a register loaded from a cleared
entry while an end is held fails the check on the head register below.

The model checks ownership (no word read before the cycle after its write or
after its free, never overwritten before it is sent, frees in order), data
(each channel's words reach the PCS once and in order, with SOP and EOP
where they belong) and that the pipeline can always drain. For the ring it
checks that no channel holds more ends than its part has entries, so that
the tail never laps the oldest end not yet freed, and that the head register
equals the ring entry at the head whenever an end is held. It covers a
cancel with a later burst of the channel in flight, a pick and a cancel of
one channel in one cycle, a write and a free on one region in one cycle, a
read of the newest word of a region, a pick with EOP that meets a commit at
the new head, a pick without EOP that meets a commit at the head, a restore
of the head while the writer commits an end of the channel, and a commit
into an empty ring at its head.

.. list-table:: Model runs, two threads, ``make model`` on the models of commit 6038eea
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages
     - 2,298,753
     - 34 s
     - no error, all covers reached
   * - pipeline
     - 785,664
     - 178 s
     - no error, all covers reached
   * - messages, ``THRESH.high`` of 12 words
     -
     - under 1 s
     - hangs, as expected
   * - messages, 256-byte burst when 256 to 319 bytes are held without the
       end
     -
     - under 1 s
     - burst under 64 bytes, as expected
   * - messages, one end-ring entry per 16 words
     -
     - under 1 s
     - end storage over its share, as expected
   * - pipeline without the epoch check
     -
     - 1 s
     - data out of order, as expected
   * - pipeline without the writer's bypass to the head register
     -
     - under 1 s
     - head register differs from the ring entry at the head, as expected

The models found no fault in the planned design. These points had to be
decided to write them, and the design follows them:

* The builder's check alone enforces XOFF. The model lets the scheduler see
  XON either in the same cycle as the builder or one cycle late, as a fully
  registered eligibility would, so both implementations are safe. With the
  same XON a pick and a cancel of one channel cannot meet in one cycle. The
  late case reaches that meeting and confirms the outcome that "Interface of
  elaeagnus_brg", section Where requests meet, gives for it.
* A burst whose channel is XOFF when its first word reaches the builder is
  cancelled there, before its control word is ever offered.
* The builder drops the words of a cancelled or stale burst one per cycle as
  they reach it, and each returns its credit.
* A burst is freed only when its last data word is taken, and frees are
  contiguous (the free pointer equals the burst's start).
* A source stopped by the satisfied status must have 256 bytes held, which
  is why ``THRESH.high`` is 16 words or more.

The first four faulty copies give these traces, which the testbench takes
over as directed cases:

* ``THRESH.high`` of 12 words: a 513-byte packet on port 1 stops with 12
  words held and its end not received. The port is satisfied and the channel
  is not eligible, so nothing moves again (``apb`` checks that the
  registers refuse such a threshold).
* The burst rule of the earlier version: a 257-byte packet arrives slowly,
  256 bytes leave as one burst and the last byte follows as a burst of its
  own (``bursts`` and ``workload`` check every burst length).
* An end ring of one entry per 16 words: port 1, whose 24-word region then
  has one entry, holds two 64-byte packets ended by an abort (``rate``
  fills small regions with 64-byte packets while XOFF stops departures).
* No epoch check: channel 0 holds a one-word packet and the start of a
  longer one, and both bursts are picked while XON is on. XON drops as the
  first burst's word reaches the builder, so that burst is cancelled and the
  scheduler restored. XON returns before the second burst arrives, so the
  second packet's first word reaches the PCS ahead of the first packet
  (``xoff`` drives this sequence on one channel with a 64-byte packet and a
  longer one picked back to back, and XON low for a few cycles around the
  first burst's control word).

The copy without the writer's bypass fails in four cycles. Channel 0 holds
two one-word packets, and the end of the second is written to the ring in
the cycle in which the pick of the first, with EOP, moves the head onto that
entry. The head register takes the entry's old content, although the second
packet's end is now held. No case of the testbench is aimed at this
sequence.

The models leave out what the following list names. The testbench covers
it.

* Messages model: time and the pipeline, XON and cancels, the sink's queue,
  FIFO and pairing (bursts move whole into the writer), SPI-4.2 framing and
  DIP-4, byte contents, disabled channels, more than two packets per port,
  lengths outside five classes (49 to 63, 64, 257 to 271, 320 and 513 to 527
  bytes), SPI-4.2 bursts other than 128 bytes, and status latency beyond two
  bursts on the link. Deficits count whole words.
* Pipeline model: DRR deficits and the 64-byte remainder rule (bursts are
  one or two words, packets up to three words), drops in the writer (the
  source waits instead), the writer's load of channel state a cycle ahead of
  its decision, enables and the reset of the tail and head when an enable
  rises, the scheduler's parameter engines (a pick uses the current state),
  the cycle between a pick and its apply and the rule of one change per
  cycle (a pick and a restore that meet are applied in one cycle, the pick
  first), ends of partial words and their byte counts, the pairing of units
  and the banks, the Interlaken lanes (one word per cycle at the port),
  CRC-24 and the tag check, and channel 1's XON. To stay under five minutes
  the regions are three words (channel 0) and one word (channel 1) and the
  builder's input FIFO holds one word instead of 8. With one credit a channel still has two bursts in
  flight, one at the builder and one waiting in the read sequencer.
