Interface of elaeagnus_brg
==========================

elaeagnus_brg receives packets from an SPI-4.2 framer on 24 ports, stores
them per channel in on-chip SRAM and sends them to an Interlaken PCS in
bursts chosen by deficit round robin. This document gives what can be seen at
the ports and registers, in enough detail to build a model or a testbench
from it. The channel count is the parameter ``N_CHAN`` (24), which can be
set from 24 to 40.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``spi_rclk``
     - in
     - own
     - SPI-4.2 receive word clock, 77.76 MHz
   * - ``spi_rdat[127:0]``
     - in
     - spi_rclk
     - eight 16-bit words a cycle; word 0 in [127:112] is the earliest
   * - ``spi_rctl[7:0]``
     - in
     - spi_rclk
     - 1 marks a control word; bit 7 belongs to word 0
   * - ``spi_tsclk``
     - out
     - own
     - status clock, core_clk / 2, forwarded
   * - ``spi_tstat[1:0]``
     - out
     - spi_tsclk
     - status calendar, changes after the rising edge of spi_tsclk
   * - ``ilk_tx_data[127:0]``
     - out
     - core_clk
     - two 64-bit Interlaken words; word 0 in [127:64] is the earlier
   * - ``ilk_tx_ctrl[1:0]``
     - out
     - core_clk
     - 1 marks a control word; bit 1 belongs to word 0
   * - ``ilk_tx_valid``
     - out
     - core_clk
     - both words are valid
   * - ``ilk_tx_ready``
     - in
     - core_clk
     - the PCS takes the words in a cycle with valid and ready high
   * - ``fc_clk``
     - in
     - own
     - out-of-band flow-control clock, 50 MHz
   * - ``fc_data``, ``fc_sync``
     - in
     - fc_clk
     - calendar bits, one on each edge of fc_clk
   * - ``pclk``, ``presetn``
     - in
     - own
     - APB clock, 50 MHz, and its reset
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB response
   * - ``core_clk``
     - in
     - own
     - core clock, 75 MHz
   * - ``core_rst_n``, ``spi_rst_n``, ``fc_rst_n``
     - in
     - none
     - asynchronous resets, active low
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - none
     - scan clock, scan mode (selects scan_clk everywhere), shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - eight scan chains

In functional use ``scan_mode`` and ``scan_en`` are held low and
``scan_clk`` may be stopped.

SPI-4.2 receive path
--------------------

Control words
~~~~~~~~~~~~~

A word with its ``spi_rctl`` bit set is a control word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - type
     - 1 payload control, 0 idle or training control
   * - 14:13
     - EOPS
     - end of the preceding burst: 00 none, 01 abort, 10 EOP with 2 bytes
       valid in the last word, 11 EOP with 1 byte valid
   * - 12
     - SOP
     - the burst that follows starts a packet
   * - 11:4
     - ADR
     - port of the burst that follows (payload control only)
   * - 3:0
     - DIP-4
     - parity, see below

An idle control word has type 0 and ADR 0. A training control word is
``0x0FFF``, and a training data word is ``0xF000`` with its control bit clear.
The words from a training control word up to the next control word that is
not a training control word are training words. They are dropped and take no
part in DIP-4 or payload.

Payload
~~~~~~~

A payload control word opens a burst of port ADR. The data words up to the
next control word are the burst's payload, two bytes each, the byte in
[15:8] first. A burst that does not end its packet carries a multiple of
16 bytes. The EOPS field of the next control word ends the burst: EOP with
1 or 2 bytes valid in its last word, or abort (the packet ends with an
error). Packet length in bytes is twice the payload words of all its bursts,
less one where EOPS is 11.

DIP-4
~~~~~

DIP-4 covers the data words since the previous control word (training words
aside) and the control word itself with its DIP-4 field set to ``1111``. A
16-bit accumulator starts at zero for each control word; for each covered
word in order, the accumulator is rotated left by one bit and the word is
XORed into it. The DIP-4 field must equal the accumulator folded to four
bits: bit 3 is the XOR of accumulator bits 15, 11, 7 and 3, bit 2 of 14, 10,
6 and 2, bit 1 of 13, 9, 5 and 1, and bit 0 of 12, 8, 4 and 0. Training
control words are not checked.

Synchronization
~~~~~~~~~~~~~~~

After reset the sink is out of sync. It enters sync after 16 consecutive
checked control words with a correct DIP-4, and the burst that the sixteenth
word opens is taken. It leaves sync after 4 consecutive checked control words
with a wrong DIP-4 (counted in ``SYNC_LOSS``). While out of sync it drops
every data word and sends ``11`` on the status path. When it leaves sync,
every packet open on any port is ended with an error.

Errors
~~~~~~

A control word with a wrong DIP-4, in sync, is counted in ``DIP4_ERR``. It is
ignored, the packet of the burst that it closes is ended with an error, the
words of that burst are kept, and the data words that follow it are dropped
up to the next control word.

These are protocol errors, counted in ``PROTO_ERR`` at most once per
spi_rclk cycle: ADR of ``N_CHAN`` or more (the burst is dropped), data words
outside a burst (dropped), a burst without EOP whose length is not a
multiple of 16 bytes, an EOP burst with no payload words, SOP on a port
whose packet is open, and EOPS on a port without an open packet. In the last
four cases the open packet, if any, is ended with an error. A packet whose
first burst lacks SOP is dropped up to its EOP, and its EOPS counts as EOPS
on a port without an open packet. An abort (EOPS ``01``) of a burst with no
payload words does not count as an EOP burst with no payload words, and it
ends the open packet with an error.

``DIP4_ERR``, ``SYNC_LOSS``, ``PROTO_ERR`` and ``RX_OVERFLOW`` count
spi_rclk cycles with at least one such event, so two events in one cycle
count once.

Rate
~~~~

The sink passes a packet's data to the core in 16-byte units. A unit never
holds bytes of two packets, so a short last burst takes a whole unit. Each
entry of the 8-entry crossing FIFO carries two consecutive units of one
packet, across bursts, or one unit that ends its packet. While a packet is
open, its latest full unit can therefore wait in the sink for the next unit
of the packet, so up to 16 bytes of an open packet are not yet counted in
the channel's occupancy. An abort that ends a packet with no unit left in
the sink is an entry without a unit.

A unit with SOP on a port whose unit is waiting ends the waiting unit's
packet. The waiting unit is sent alone with an error end, and the new unit
follows in the next entry. A SOP unit of 16 bytes or fewer, which also ends
its packet, therefore makes two entries in two cycles, the waiting unit
first.

When a packet ends with no unit of its own left to carry the end, as at a
loss of sync or an abort without payload words, the sink queues an abort
for the port. The abort enters the queue at the first pause between bursts
in which at most one unit is queued, or once it has waited 32 spi_rclk
cycles, and closes the packet, sending the waiting unit with an error end.
The port's next SOP closes the packet instead if it comes first. Waiting
aborts enter one at a time, so with n ports waiting under traffic that
leaves no pause, the last enters within about 33n spi_rclk cycles (1,320
cycles, 17 us, at ``N_CHAN`` = 40). Until then the packet stays open in
the core.

Ahead of the FIFO the sink holds a queue of units, sized from ``N_CHAN``:

.. list-table::
   :header-rows: 1

   * - ``N_CHAN``
     - Queue
   * - 24
     - 26 units
   * - 32
     - 34 units
   * - 40
     - 40 units

When the queue is full, the unit is dropped, the packet is ended with an
error and the drop is counted in ``RX_OVERFLOW``. At the full SPI-4.2 rate
no unit is dropped, whatever the burst lengths and the interleaving of
ports, as long as every packet is 64 bytes or longer. Two kinds of traffic
are not covered. Packets shorter than 64 bytes are dropped at the writer,
and a run of one-word packets makes an entry every two words. An abort on a
burst without payload words, on a port with no waiting unit, costs the core
one entry or one cycle more than an EOP, so runs of such aborts are not
covered either.

Buffer and regions
------------------

The buffer holds 1024 words of 16 bytes. Each channel owns a circular region
of it, set by ``REGION``: it starts on an even word and holds an even number
of words, at least 32. Regions must not overlap; this is not checked. So
at most 32 channels can be enabled together, and with ``N_CHAN`` above 32
the other channels must stay disabled, and their packets are dropped and
counted in ``DISABLED_DROP``. A
channel's occupancy is the number of its words that have been written and
not yet sent on the east port, whole words, including a packet still being
received.

A packet is stored when its channel is enabled as its first unit reaches
the buffer, that is, when the core takes that unit from the crossing FIFO.
A first unit that still waits in the sink for the packet's next unit has
not reached the buffer yet. The packet is dropped, and counted, in these
cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - channel disabled at SOP
     - whole packet dropped
     - ``DISABLED_DROP``
   * - packet shorter than 64 bytes
     - whole packet dropped at its EOP
     - ``RUNT_DROP``
   * - region full when a unit arrives
     - if 64 bytes or more are stored, the packet ends with an error at
       its last stored word; otherwise it is dropped. The rest of the
       packet is dropped.
     - ``OVERFLOW_DROP``

No packet is refused for the number of packets that its channel already
holds. A unit that reaches the buffer without SOP while its channel has no
open packet is dropped and not counted. This is how the units after the
drop of a packet at SOP or at a full region are handled.

A packet that is ended with an error, or aborted, before 64 bytes of it are
stored is dropped and counted in ``RUNT_DROP``, except that a packet dropped
at a full region is counted in ``OVERFLOW_DROP`` alone. ``PKT_IN`` counts
packets stored whole and without an error.

A packet ended with an error, for any reason in this document, is sent on
the Interlaken side with EOP_Format ``0001`` on the burst that holds its last
stored word. A packet of which no data was stored is not sent.

Scheduling
----------

A channel is eligible in a cycle when ``CTRL.egress_en`` is set, its
synchronized XON is set, its deficit is zero or more, and it holds a packet
end or at least 256 bytes beyond the last scheduled word. One eligible
channel is picked per cycle in which the read path can take a burst, in
round-robin order starting after the last pick, or at channel 0 after reset.

Burst length follows the bytes R held up to the packet end, or the bytes H
held where the end is not yet received:

.. list-table::
   :header-rows: 1

   * - Held
     - Burst
   * - end held, R of 256 or less
     - R bytes
   * - end held, R from 257 to 319
     - 192 bytes
   * - end held, R of 320 or more
     - 256 bytes
   * - no end, H from 256 to 319
     - 192 bytes
   * - no end, H of 320 or more
     - 256 bytes

So every burst is 64 to 256 bytes, and no burst leaves less than 64 bytes of
its packet behind.

Each pick subtracts the burst's bytes from the channel's deficit. When no
channel is eligible but some would be with a non-negative deficit, each such
channel with a negative deficit gets its quantum (``CHAN_CFG.quantum``)
added, in one cycle. A channel with a positive deficit that is not otherwise
eligible, an XOFF channel included, has its deficit set to zero.

Interlaken transmit path
------------------------

Words
~~~~~

Each valid cycle carries two 64-bit words. A control word has bit 63 set:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - control
     - 1
   * - 62
     - type
     - 1 burst control word, 0 idle control word
   * - 61
     - SOP
     - the burst that follows starts a packet
   * - 60:57
     - EOP_Format
     - end of the preceding burst: 0000 none, 0001 EOP with error,
       1nnn EOP with nnn bytes valid in the last word (000 means 8)
   * - 56
     - reset calendar
     - 0
   * - 55:40
     - in-band flow control
     - 0
   * - 39:32
     - channel
     - Interlaken channel of the burst that follows (0 in an idle word)
   * - 31:24
     - multi-use
     - 0
   * - 23:0
     - CRC-24
     - see below

A burst is one burst control word followed by ceil(bytes / 8) data words,
the first byte of a word in bits [63:56]. Bytes after the end of a packet in
its last word are zero. The control word after a burst, burst or idle,
carries the burst's EOP_Format. When no burst follows at once, idle control
words fill the cycle, so ``ilk_tx_valid`` always carries two words. With no
burst to send, ``ilk_tx_valid`` stays high with two idle control words in
every cycle.

CRC-24
~~~~~~

Every control word carries a CRC-24 over the data words since the previous
control word and the control word itself with bits [23:0] set to zero. The
polynomial is x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 +
x^5 + x + 1, the register starts at all ones, bits enter most significant
first, word by word in order, and the field holds the complement of the
register.

Valid and ready
~~~~~~~~~~~~~~~

Words move in a cycle with ``ilk_tx_valid`` and ``ilk_tx_ready`` both high.
While ready is low, the offered words stay the same with one exception:
a burst control word whose channel has turned XOFF is replaced in place by
an idle control word (with its own CRC-24), and that burst is not sent.
Where the burst's first data word stands in the other lane of the same
cycle, that lane becomes an idle control word too. The PCS must accept that
the words change while ready is low.

Flow control
~~~~~~~~~~~~

Each burst control word is checked against its channel's synchronized XON
in every cycle that it is offered. A burst that fails the check is
cancelled; its words and all later bursts of that channel already picked
are dropped, and the channel is scheduled again from the first cancelled word
with its deficit restored. ``CANCEL`` counts the burst that fails the check
and each later burst of the channel dropped with it.

The out-of-band calendar is sampled on both edges of ``fc_clk``, the rising
edge first. ``fc_sync`` is high with the first status bit of a calendar.
The receiver needs ``fc_sync`` once after ``fc_rst_n`` and after
``core_rst_n``, which resets it too, and without it counts on from one
calendar to the next.
A calendar is ``CTRL.fc_blocks`` + 1 blocks; a block is 64 status bits
followed by four CRC-4 bits. Status bit k of the calendar is Interlaken
channel k, 1 for XON. The CRC-4 has polynomial x^4 + x + 1, the register
starts at ``1111`` and covers the block's 64 status bits in order, and the
four bits sent are the complement of the register, most significant bit
first. This is CRC-4/INTERLAKEN, whose check value over the ASCII bytes
"123456789" is ``1011``. A block with a good CRC-4 sets the XON of every port
mapped to one of its channels; a block with a bad CRC-4 changes nothing and
is counted in ``FC_CRC_ERR``. ``fc_sync`` high at any other bit starts a new
calendar at that bit. After reset, and for ports mapped to channels beyond
the calendar, XON is clear.

A write that changes a port's Interlaken channel clears the port's
synchronized XON (``CHAN_STAT``, the scheduler and the builder) from the
second cycle after the register file applies the write. XON returns only from a good block of the
new channel that the receiver starts after it has seen the change, so a
port never uses an XON bit decoded for its old channel. While ``fc_clk``
runs, the receiver sees the change, and its answer reaches the core, within
133 ns, whether or not ``fc_rst_n`` is asserted. Until then a further
change of the port's channel is refused (see Registers), except while
``fc_rst_n`` holds the receiver in reset. In reset every XON is clear, so a
change is accepted without the wait, and the port's XON returns only from a
good block of its new channel after ``fc_rst_n`` is released. The core sees
the receiver's reset through a synchronizer, so a change can also be
accepted in the first few ``core_clk`` cycles after the release. The
receiver still sees such a change and handles it as one made while it
runs.

Hold ``fc_rst_n`` asserted while ``fc_clk`` is stopped. Without its clock
the receiver keeps the XON bits that it last took and sees no map change.
After ``fc_clk`` starts again, keep ``fc_rst_n`` asserted for at least 20
more ``fc_clk`` cycles, so that the receiver has seen every change made
while its clock was stopped before it leaves reset. A change made in those
cycles is accepted.

XOFF latency is counted in core_clk rising edges from the ``fc_clk`` edge
that captures the last CRC-4 bit of a block that clears a port's XON, up to
and including the edge on which the last burst control word of that port
is taken by the PCS. It is at most 12.
The same bound holds from the assertion of ``fc_rst_n``.

SPI-4.2 status path
-------------------

``spi_tstat`` repeats a calendar of ``N_CHAN`` + 2 tsclk cycles: ``11``,
then the status of ports 0 to ``N_CHAN`` - 1, then DIP-2. A port's status is
``00`` (starving) below ``THRESH.low`` words of occupancy, ``01`` (hungry)
from ``low`` to below ``high``, and ``10`` (satisfied) from ``high`` up. A
disabled port is satisfied. DIP-2 starts at ``00``; for each port entry it
is swapped (bit 1 and bit 0 exchange) and the entry is XORed in; the value
sent is its complement. While the sink is out of sync, and while
``core_rst_n`` holds the status logic in reset, ``spi_tstat`` is ``11``; the
calendar starts again at its framing entry when either ends.

The status calendar is the sink's only flow control. A framer can rely on
it to lose no data if it starts no burst on a port later than 8 spi_rclk
cycles after it has sampled the DIP-2 of a calendar that reports the port
satisfied. No packet of 64 bytes or more is then dropped or cut in the
sink queue or at a full region, as long as every enabled channel meets

  ``size`` - ``THRESH.high`` >= M + B words,

where B is the longest burst that the framer sends, in 16-byte words
rounded up, and M is given by ``N_CHAN``:

.. list-table::
   :header-rows: 1

   * - ``N_CHAN``
     - M
   * - 24
     - 187 words
   * - 32
     - 234 words
   * - 40
     - 279 words

M covers the words that reach the buffer from the write that takes the
occupancy to ``THRESH.high`` until the framer stops, at the full SPI-4.2
rate, and is derived in "Specification of elaeagnus_brg", section Data
flow and rates. With the buffer split evenly over the channels (42 words
each at ``N_CHAN`` = 24) no channel meets it, so a framer that only stops
on satisfied can overrun such a region at the full rate, and the packet
then ends at the full region (``OVERFLOW_DROP``). The SPI-4.2 credit rule, under which the framer sends
at most MaxBurst1 16-byte blocks after a starving status and MaxBurst2
after a hungry one, bounds what it sends per status and needs a much
smaller margin, which is not derived here.

The rule does not cover:

* Packets shorter than 64 bytes, which are dropped at the writer.
* A packet whose first unit reaches the buffer after its channel's enable
  is cleared. A disabled port reads satisfied only from a later calendar,
  so such a packet is dropped and counted in ``DISABLED_DROP``.
* Packets that are aborted or end with an error.
* Runs of aborts on bursts without payload words (see Rate).
* Packets cut by a reset or a loss of sync.

Registers
---------

APB accesses are 32 bits wide; ``paddr[1:0]`` is ignored. Each access is
passed to core_clk and takes several pclk cycles with ``pready`` low.
``pslverr`` is set for an unmapped address, a write to a read-only register,
a refused write (below), and any access that starts while core_clk or
pclk logic is in reset or the handshake is not idle; such an access changes
nothing and reads zero.

Bits outside the fields in the table below read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x425247 in [31:8], ``N_CHAN`` in [7:0]
   * - 0x004
     - ``CTRL``
     - RW
     - [0] egress_en (reset 0), [2:1] fc_blocks (reset 0)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] sink in sync
   * - 0x00C
     - ``FIFO_PEAK``
     - RW1
     - [3:0] highest crossing FIFO level seen; any write sets it to the current level
   * - 0x010
     - ``DIP4_ERR``
     - RO
     - [15:0] count since core_rst_n
   * - 0x014
     - ``SYNC_LOSS``
     - RO
     - [15:0] count since core_rst_n
   * - 0x018
     - ``PROTO_ERR``
     - RO
     - [15:0] count since core_rst_n
   * - 0x01C
     - ``RX_OVERFLOW``
     - RO
     - [15:0] count since core_rst_n
   * - 0x020
     - ``FC_CRC_ERR``
     - RO
     - [15:0] count since core_rst_n
   * - 0x024
     - ``PKT_IN``
     - RWC
     - [31:0] packets stored
   * - 0x028
     - ``PKT_OUT``
     - RWC
     - [31:0] packets whose last burst was sent
   * - 0x02C
     - ``RUNT_DROP``
     - RWC
     - [15:0]
   * - 0x030
     - ``OVERFLOW_DROP``
     - RWC
     - [15:0]
   * - 0x034
     - ``DISABLED_DROP``
     - RWC
     - [15:0]
   * - 0x038
     - ``END_FULL_DROP``
     - RWC
     - [15:0] always 0, because no packet is dropped for the number of
       packets held; a write is accepted and has no effect
   * - 0x03C
     - ``CANCEL``
     - RWC
     - [15:0] bursts cancelled by XOFF
   * - 0x040
     - ``TAG_ERR``
     - RWC
     - [15:0] packets ended with an error because a stored tag disagreed
   * - 0x100 + 16c
     - ``REGION`` of channel c
     - RW
     - [9:0] base word (even), [26:16] size in words (even, 32 to 1024);
       reset 0
   * - 0x104 + 16c
     - ``THRESH``
     - RW
     - [10:0] low, [26:16] high, in words; reset 0
   * - 0x108 + 16c
     - ``CHAN_CFG``
     - RW
     - [11:0] quantum in bytes (reset 512), [23:16] Interlaken channel
       (reset c), [31] enable (reset 0)
   * - 0x10C + 16c
     - ``CHAN_STAT``
     - RO
     - [10:0] occupancy in words, [16] synchronized XON

RWC counters are cleared by any write and saturate at their top value. An
event in the cycle of the clearing write is counted after the clear. RO
counters wrap, and only ``core_rst_n`` clears them (see Resets).

Refused writes (``pslverr``, no change) are listed below. A channel holds
data while its occupancy is not 0 or a packet of it is open in the buffer,
from the cycle in which its first unit reaches the buffer to its end. That
includes every burst until the PCS takes its last word.

* ``REGION`` while the channel is enabled or holds data.
* ``THRESH`` while the channel is enabled.
* ``CHAN_CFG`` that changes the Interlaken channel while the channel is
  enabled or holds data.
* ``CHAN_CFG`` that changes the Interlaken channel before the flow-control
  receiver has seen the port's previous change, while the receiver is out
  of reset (see Flow control).
* ``CHAN_CFG`` with quantum 0, unless the channel is disabled and holds
  no data and the write leaves enable clear.
* ``CHAN_CFG`` that sets enable on a disabled channel that holds data, or
  whose settings break one of: base even, size even and 32 or more,
  base + size at most 1024, high from 16 to size - 16, low at most high.

When enable rises, all pointers of the channel start at its base word and
its deficit at zero. Enable is sampled for each packet when its first unit
reaches the buffer. Clearing enable stops the packets whose first unit
arrives later; a packet already open is finished, and stored data is still
sent from the region and on the Interlaken channel that it was stored
with.

The flow-control receiver reads the Interlaken channel map and
``CTRL.fc_blocks`` without synchronization. A channel's map can change
only while the channel is disabled and empty, as listed above, and
``core_rst_n`` holds the receiver in reset while it clears both. Write
``CTRL.fc_blocks`` only while ``fc_rst_n`` is asserted. A core reset sets
it back to 0, so where the calendar has more than one block, assert
``fc_rst_n``, write ``CTRL.fc_blocks`` and release ``fc_rst_n`` after every
core reset. Until then the receiver takes every block for the first of the
calendar, so ports on channels 64 and up stay XOFF and the others can take
their XON from the wrong block.

Two ports must not map to one Interlaken channel while both are enabled or
hold data, because the bursts of their packets would interleave on that
channel.

Latency
-------

An APB access takes at most 11 pclk cycles, its setup cycle and up to 9 wait
states included, and software can time out after that. Counted from the pclk
edge that samples the setup phase, the request reaches the register file and
its acknowledge leaves within 7 core_clk edges (93.3 ns), through a two-flop
synchronizer that can lose one edge to setup and four registers. That is
before the fifth pclk edge, and the acknowledge crosses back on edges 5 to 9
at the latest, through a synchronizer of the same kind and two registers, so
``pready`` rises on the ninth edge and the access completes on the tenth. An
access that meets a reset never waits for the reset to end.

Apart from this, the XOFF latency (see Flow control) and the times given
under Resets, no latency is specified. The delay from an SPI-4.2 word to its
storage, from the last word of a burst to the release of its words, and from
a change of occupancy or sync to the status calendar is free, and a model
must not depend on it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB clearing write and a counter event in one cycle
     - the counter holds the events of that cycle after the write
   * - writer and free pointer on one region in one cycle
     - the full check uses the free pointer before that cycle's release
   * - pick and cancel of one channel in one cycle
     - the cancel is applied and the pick, made from the old state, is
       dropped by the builder when it arrives
   * - two cancels of one channel
     - only the oldest burst restores state; later bursts of the channel
       are dropped
   * - ``CHAN_CFG`` write that changes enable, and the first unit of a
       packet reaching the buffer, in one cycle
     - the packet is handled with enable as it was before the write; a
       packet stored this way is finished, and its channel holds data until
       it is sent
   * - a map change reaching the flow-control receiver, and the end of a
       good block, on one ``fc_clk`` edge
     - the port's XON is cleared, and the block does not set it
   * - several resets together
     - each domain's logic behaves as under its own reset; every reset
       must last at least its own minimum length below, whether or not
       others overlap it

Resets
------

Each reset is asserted asynchronously and released in its own domain two
cycles later. A reset of one side of a crossing is seen by the other side
through a synchronizer. The state that the crossing shares is left alone
by each side's own reset. The other side ignores or discards what the
crossing carries while it sees the reset, and only ``core_rst_n`` clears
the shared state. Each reset must last at least its minimum length below,
alone or together with others.

The minimum lengths are counted in cycles of each clock that the reset
reaches, and every one of these clocks must run for its listed cycles
inside the reset, power-up included. A reset given while one of them is
stopped is not complete. After a core reset without ``spi_rclk``, for
example, the RO counters of the sink read arbitrary values, and the sink
carries on packets that the core has closed. If ``spi_rclk`` or ``fc_clk``
is absent at power-up or stops later, keep that domain's own reset
(``spi_rst_n`` or ``fc_rst_n``) asserted until its clock has run for the
reset's minimum length (see also Flow control). Then give
``core_rst_n``, or keep it asserted, so that it lasts its minimum in every
clock. ``presetn`` likewise needs ``core_clk`` to run for its 30 cycles.

Two parts follow other rules. ``core_rst_n`` resets the flow-control
receiver at once, as ``fc_rst_n`` does, because it clears the map and
``CTRL.fc_blocks`` that the receiver reads. The RO counters are kept in the
sink (``DIP4_ERR``, ``SYNC_LOSS``, ``PROTO_ERR``, ``RX_OVERFLOW``) and in the
receiver (``FC_CRC_ERR``), and are cleared only when their domain sees
``core_rst_n`` through its synchronizer, never by their own domain's reset.
Events in the first 3 cycles of their clock after the core side is released
(2 core_clk cycles after ``core_rst_n`` rises) can go uncounted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 400 ns (30 core_clk, 31 spi_rclk, 20 fc_clk and 20 pclk cycles;
       tsclk is stopped)
     - clears the buffer state, scheduler, builder, registers, RO counters,
       status calendar, calendar receiver and every XON; ``spi_tsclk``
       stops low; ``ilk_tx_valid`` is low; the sink
       drops every unit until it sees the release, up to 3 spi_rclk cycles
       after the core side is released, and then each port's units up to
       its next SOP, so a packet whose SOP arrives before the sink sees the
       release is dropped whole; APB accesses end with ``pslverr``
   * - ``spi_rst_n``
     - 270 ns (20 whole spi_rclk and 20 whole core_clk cycles)
     - clears the sink, and the entries in the FIFO are dropped; each open
       packet is ended with an error within ``N_CHAN`` + 11 core_clk cycles
       of the assertion (35 cycles, 467 ns, at ``N_CHAN`` = 24);
       ``spi_tstat`` is ``11`` until the sink is in sync again
   * - ``fc_rst_n``
     - 400 ns (20 fc_clk cycles)
     - clears the calendar receiver and every XON, but not the receiver's
       view of map changes, which goes on while ``fc_clk`` runs
   * - ``presetn``
     - 400 ns (20 pclk and 30 core_clk cycles)
     - clears the APB side; an access in progress is abandoned, though a
       write that core_clk has already taken is still carried out, and one
       not yet taken is dropped; accesses end with ``pslverr`` until the
       core side has seen the release
