Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, reviewed again after the fixes changed the architecture, a third
time after the packing stage, the reset and the register changes, a fourth
time after the fixes of the third, and a fifth time after the packet-end
ring and the map changes accepted while the flow-control receiver is in
reset, and a sixth time after the ring's read was split into three stages
and the masked XON registered. Each row gives a failing case that the review worked through, its
severity, the fix taken or the reason for none, and the testbench run,
flow run or script that covers it. Testbench runs are ``workload``, ``xoff``, ``resets``, ``errors``,
``limits``, ``drr``, ``bursts``, ``rate`` and ``apb``. Flow runs are ``placed`` and
``routed``. The rules themselves are in "Specification of elaeagnus_brg" and
"Interface of elaeagnus_brg".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A 300-byte packet arrives slowly. With 256 bytes held and no end, a
       256-byte burst leaves, and the last 44 bytes go as a burst of their
       own. Every length 256k + r with r from 1 to 63 fails alike.
     - high
     - No burst leaves less than 64 bytes of its packet behind (192-byte
       bursts for 256 to 319 bytes held without the end, or 257 to 319 to
       the end).
     - ``limits`` with packets of 64, 65, 255, 256,
       257, 300, 319, 320 and 1518 bytes, slow and fast, checking every
       burst is 64 to 256 bytes; messages model
   * - R2
     - Back-to-back 65-byte packets give 91.5 million units per second
       against 75 million writes, and the crossing FIFO fills in about
       0.5 us.
     - high
     - A FIFO entry carries one or two units of one packet, and the writer
       stores both in one cycle, one per bank. At most 0.71 entries per
       cycle arrive (S1).
     - ``limits`` at full link rate with 65-byte packets on every port, no drop, ``FIFO_PEAK`` printed
   * - R3
     - With one active channel and back-to-back packets, one read pointer
       shared by scheduler and writer sends a word twice, or frees words
       before they are read.
     - high
     - Separate write, scheduled and free pointers per channel, and a
       scheduled head of the packet ends moved by the pick.
     - ``limits`` with packets of 64 to 1518 bytes, a full region and
       ``ilk_tx_ready`` toggling; pipeline model
   * - R4
     - The out-of-band calendar is double data rate. A rising-edge receiver
       takes every second bit, CRC-4 never matches and no channel turns
       XON.
     - high
     - Capture on both edges. The latency starts at the edge that captures
       the last CRC-4 bit.
     - ``xoff`` drives the calendar on both edges; sign-off STA on both
       edges
   * - R5
     - A burst picked just before XOFF waits while the PCS holds ready low,
       and its SOP leaves 13 cycles after the XOFF.
     - medium
     - The builder checks XON before a burst leaves and cancels it,
       restoring the scheduler. Extended by S6.
     - ``xoff`` with random ready-low cycles and XOFF at every phase of a
       pick, printing ``FIGURE xoff_latency_cycles``; pipeline model
   * - R6
     - With FIFO pointers at 5 and 4, ``spi_rst_n`` alone clears the write
       pointer and the read side takes stale units as new data.
       ``core_rst_n`` alone fails alike.
     - high
     - A sink reset makes the core side discard the FIFO's entries, and the
       writer closes every open packet with an error. Only the core reset
       clears the pointers (see T2).
     - ``resets``: each reset alone in mid-traffic, in each cycle of a FIFO
       transfer, at the minimum length
   * - R7
     - After one APB access both toggles are 1. ``core_rst_n`` alone makes
       the core repeat the access, and ``presetn`` alone makes a phantom
       access.
     - high
     - Only the core reset clears the toggles, and a request not yet taken
       is dropped while the core side sees ``presetn`` (see T2). The APB
       side answers ``pslverr`` until both sides are out of reset and
       idle.
     - ``apb`` and ``resets``: each reset during an access, then an access
       in the first cycle after the reset ends
   * - R8
     - Builder registers 2.85 mm from the root give 3.51 ns of insertion
       delay at ss, 3.69 ns with derate.
     - high
     - Macro rows centred on the root, the flow's own tree with repeaters
       and balanced leaves. Not met: 4.58 ns on the trees of
       runs/trees-499eb43.rst with a placement keep-out beyond 2000 um east
       of the middle. The keep-out was lifted for routing
       (runs/placed-n24.rst), so the builder may stand further out.
     - insertion-delay script (scripts/targets.py) on the repaired clock
       trees, ss, both modes (runs/trees-499eb43.rst); routed design not
       reached yet
   * - R9
     - Most of ``addr1`` and ``csb1`` are on the east edge and bottom of the
       512x32 macro, away from the read side.
     - medium
     - South channel of 100 um or more. Read addresses and chip selects run
       to the outer sides with the write buses, their tracks counted.
     - congestion maps of the placed runs in runs/ (runs/placed-first.rst,
       runs/placed-spread.rst, runs/placed-n24.rst); 1,686 overflows after
       ten rounds with the read channel fenced
   * - R10
     - The limits allow 1.5 times 74,000 cells, three times the planned
       size.
     - medium
     - No change. The setting is twice the planned size because synthesis
       settings alone move the count by half. The planned size of 37,000 is
       held separately.
     - The first synthesis gave 100,215 cells at ``N_CHAN`` = 32 and
       87,269 at 24, so ``N_CHAN`` is 24, the value nearest 37,000 in the
       accepted range (runs/trials-size.rst, README target table)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Short end bursts of every port arrive back to back. Each one-word end
       burst is an entry of its own, 24 entries in 6 ``spi_rclk`` cycles,
       and the 8-entry crossing FIFO overflows. With units paired only
       within a burst, back-to-back packets of 65 to 78 bytes sent as four
       16-byte bursts and a short last burst make 5 entries in 38 to 44
       words, up to 1.05 per cycle, and overflow the queue too.
     - high
     - A packing stage holds one unit per port and pairs units of a packet
       across bursts, so a packet of U units takes ceil(U/2) entries and
       steady traffic makes at most 0.71 entries per cycle. The queue is
       sized from ``N_CHAN`` for the last bursts of every port back to back
       with 65-byte packets behind (26 units at ``N_CHAN`` = 24, peak 22).
     - bench test ``rate``
   * - S2
     - Two bursts of one channel are in flight when the first is cancelled.
       The second cancel restores the scheduler past the first burst, and
       the first packet is lost.
     - high
     - An epoch bit per channel in scheduler and builder. Only the oldest
       cancelled burst restores state, and later bursts of the channel in
       flight are dropped.
     - ``xoff`` with two packets of one channel picked back to back and XON
       low around the first burst; pipeline model, which fails without the
       epoch check
   * - S3
     - An SRAM clock scheduled early changes ``dout1`` before its capture
       register takes it. STA does not see it, because the Liberty model times
       ``dout1`` from the falling edge only.
     - high
     - An SRAM clock must not lead its capture registers by more than a
       justified ``dout1`` hold time, zero without one. Each capture edge is
       checked against the SRAM's next rising edge at ss and ff.
     - ``make targets`` (figure ``sram_capture_lead``) on the final
       database, and its failing case ``make test-targets-sram``
   * - S4
     - A reset of one domain changes state asynchronously in a domain that
       is running.
     - high
     - The far reset is synchronized into the running domain, which
       ignores or discards the crossing while it sees it; shared state is
       cleared only by the core reset, while its reader ignores it (T2). The
       minimum reset lengths include that time. The core reset also resets the flow-control receiver,
       whose settings it clears, and the Gray event counts are cleared only
       while ``core_clk`` is in reset.
     - ``resets``: each reset alone and together, at the minimum length, in
       each cycle of a crossing transfer; RTL assertions that each Gray
       count moves one bit at a time while ``core_clk`` runs and that the
       receiver's settings change only while it is in reset or the port is
       disabled and empty
   * - S5
     - The satisfied status stops the source with less than 256 bytes held
       and the packet's end not received. The channel is never eligible and
       hangs.
     - high
     - ``THRESH.high`` is at least 16 words and the region at least high +
       16 words. The registers refuse other settings.
     - ``apb`` (refused writes); messages model, which hangs with high at
       12 words
   * - S6
     - A burst control word is offered to a PCS holding ready low and is
       taken long after XOFF.
     - medium
     - XON is checked in every cycle the word is offered, and the word is
       replaced in place by an idle control word. The PCS must accept words
       that change while ready is low.
     - ``xoff`` with ready held low across the XOFF; pipeline model

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - Each of the 24 ports sends a 65-byte packet as four 16-byte bursts
       and a one-word last burst, interleaved port by port. The packing
       stage takes one unit in a cycle whose two units both go to holds,
       so it needs 116 cycles for the 114 cycles of input of each set of 24
       packets, and the queue grows by about 2 units a set until it drops a
       unit (cycle 569).
     - high
     - The stage takes both head units whenever together they make at most
       one entry, and writes two holds of different ports in one cycle. A
       packet of U units then costs at most (U + ceil(U/2))/2 stage cycles,
       and the queue is sized from the stage's backlog after one short last
       unit per port (15/17 ``N_CHAN`` units at the peak, 4 spare).
     - bench test ``rate``; scratch simulations of the pattern at
       ``N_CHAN`` = 24, 32 and 40 peak at 20, 26 and 32 units against
       queues of 26, 34 and 40, and of 60 random interleavings at 18, 21
       and 26 (runs/sink-rate.rst)
   * - T2
     - Gray pointers at 13 and 13, FIFO empty. ``spi_rst_n`` clears the
       write pointer at once, and the core side sees the pointer one edge
       before the reset, takes slot 5 as new and completes an open packet
       with a stale EOP unit. ``core_rst_n`` clears the acknowledge as an
       access toggles the request, so the access ends without ``pslverr``
       although the write was lost; ``presetn`` clears the request and the
       core can carry out a phantom access.
     - high
     - The FIFO pointers and the APB toggles have no reset and change only
       at their own clock's edges, one bit per step. A reset of one side
       alone makes the other side discard the FIFO entries, or drop a
       request not yet taken, while it sees that reset. Only the core
       reset clears them, each while its reader ignores it, the read
       pointer and the acknowledge after an echo of the far side's view.
     - RTL assertions in ``brg_cdc_fifo`` and ``brg_apb_if`` that each
       Gray pointer steps one bit at a time and each toggle changes only at
       its own clock's edge while its reader runs and does not see the
       other side's reset. ``resets``: each reset alone and together at
       every phase of a crossing transfer
   * - T3
     - Port 5 is XON on channel 5, channel 9 is XOFF. Port 5 is disabled,
       mapped to channel 9 and enabled in about 220 ns of APB, and keeps
       channel 5's XON until a good block of channel 9, up to 2.72 us with
       four blocks, so a burst can leave on channel 9 while it is XOFF.
     - medium
     - A map change clears the port's synchronized XON at once. The
       receiver takes the port's XON again only from a good block that it
       starts after it has seen the change.
     - ``apb``: a port moved from an XON to an XOFF channel, with
       ``CHAN_STAT`` and the port's bursts checked before the next good
       block
   * - T4
     - Channel 3 is enabled and empty. ``CHAN_CFG`` {enable 0, quantum 0}
       lands as the writer takes the SOP of a 400-byte packet and is
       accepted. After a 256-byte burst the deficit is -256, a quantum of 0
       never restores it, 144 bytes stay, and ``REGION`` and enable writes
       are refused from then on.
     - medium
     - Quantum 0 is refused unless the channel is disabled and holds no
       data. A channel holds data while a packet of it is open in the
       writer, besides a nonzero occupancy. Enable is sampled when a
       packet's first unit reaches the buffer, and a write that meets that
       unit in one cycle is listed under "Where requests meet".
     - ``apb``: quantum 0 refused on an enabled channel and on a disabled
       channel with a packet open
   * - T5
     - A 20 ns ``core_rst_n`` inside a 400 ns ``spi_rst_n`` gives a core
       reset of 33 to 47 ns, which ``pclk`` can miss, so the toggles stay
       and the core repeats the last access, and ``FC_CRC_ERR`` can escape
       its clear. The rule that the minimum lengths apply to the last reset
       released allows it.
     - medium
     - Every reset must last at least its own minimum length, whether or
       not others overlap it.
     - ``resets``: every reset of the testbench lasts at least its
       minimum, each alone at exactly that length
   * - T6
     - The plan does not say how the held units of packets ended by a loss
       of sync leave the sink. A flush at the loss, with every port holding
       a unit, adds about 24 entries, and 65-byte packets after the resync
       take the queue to 25 of 26 units. Waiting for each port's next SOP
       instead leaves a quiet port's unit held.
     - low
     - An abort for a packet ended in the decoder enters the queue between
       bursts with at most one unit queued, or after 32 cycles of waiting
       (V4). The port's next SOP drops an abort still waiting, and a full
       SOP unit takes the hold in the cycle that the held unit leaves with
       an error end. That entry is counted as the held unit's own, at one
       stage cycle (V3).
     - bench test ``rate``; scratch simulations at ``N_CHAN`` = 24, 32 and
       40 that lose sync with every port holding a unit, or in the middle
       of the T1 pattern, peak at 20, 26 and 32 units (runs/sink-rate.rst)

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - At power-up ``core_clk`` and ``pclk`` run and ``spi_rclk`` is absent.
       The sink never samples a 400 ns core reset, so ``DIP4_ERR``,
       ``SYNC_LOSS``, ``PROTO_ERR`` and ``RX_OVERFLOW`` keep their power-up
       values, and FIFO pointers of W=5 and R=12 give a level of 9.
       ``FC_CRC_ERR`` does the same without ``fc_clk``. A link down during
       a core reset leaves the packets of ports 3 and 7 open in the sink,
       and a ``presetn`` given while ``core_clk`` is stopped lets a request
       not yet taken run.
     - medium
     - Every clock must run for its listed cycles inside every reset,
       power-up included. A domain without its clock keeps its own reset
       asserted until the clock runs, and the core reset is given or held
       after that. No hardware change, because every clear and echo needs
       the far clock and the minimum lengths were already given in its
       cycles. The writer drops a unit without SOP on a channel with no
       open packet and counts nothing.
     - No bench test. The testbench runs every clock from time zero and
       never stops one.
   * - V2
     - Port 5 is on channel 5 with XON set, and ``fc_clk`` stops without
       ``fc_rst_n``. The port is mapped to channel 9 and then to channel
       12. The two toggles cancel, the mask drops, and channel 5's XON
       shows on channel 12.
     - low
     - A ``CHAN_CFG`` that changes the channel is refused while the port's
       XON mask is set and the receiver is out of reset. ``fc_rst_n`` must
       be held while ``fc_clk`` is stopped and for 20 ``fc_clk`` cycles
       after it starts again (G1). A map change seen on the edge that ends
       a good block clears the port's XON. While ``fc_rst_n`` holds the
       receiver in reset, every change is accepted, because the reset has
       cleared every XON and XON returns only from a good block of the new
       channel after the release.
     - ``apb``: two changes of one port back to back with ``fc_clk``
       running. Its case of changes while ``fc_rst_n`` is asserted still
       expects the ports with an odd number of changes to be refused, and
       must expect every change accepted. No bench test stops ``fc_clk``.
   * - V3
     - A port-3 unit that pairs with its held unit, then a port-5 SOP unit
       while port 5 holds a unit after a loss of sync. The pair and the
       close make two entries and take two cycles, so a 65-byte first
       packet after the loss costs 4.5 stage cycles against the 4.25 of its
       words, and the claim that the close costs no cycle is false.
     - low
     - The closed held unit is counted as a unit that makes an entry, at
       one cycle, which its own words cover. The packet bound, the 94% busy
       fraction and the queue sizing stand on that count. No overflow was
       found.
     - derivation in the specification's Data flow and rates; scratch
       simulations with every port holding a unit at a loss of sync peak at
       20, 26 and 32 units (runs/sink-rate.rst)
   * - V4
     - At ``N_CHAN`` = 24 port 7 holds a unit when an empty aborted burst
       ends its packet, and ports 0 to 6 send 254-byte packets back to back.
       No pause with at most one unit queued occurs, so the unit waited for
       3,984 cycles, until the traffic stopped, and the channel held data
       for as long.
     - low
     - An abort that has waited 32 ``spi_rclk`` cycles enters once the unit
       being filled is complete and the queue has room. With n ports waiting
       the last enters within about 33n cycles.
     - ``errors``: port 7 holds a unit while ports 0 to 6 send 254-byte
       packets back to back, and channel 7 keeps its four words until the
       abort has waited 32 cycles; scratch cases v4 and v4b
       (runs/sink-rate.rst)
   * - V5
     - The reset-need table ends at the clears. The APB side's view of the
       cleared acknowledge settles 213 ns after the assertion and is used
       at 233 ns, so the longest need is not 133 ns and the smallest margin
       not 1.8.
     - low
     - The return legs are in the table (118, 156, 147, 233 and 167 ns).
       The longest need is 233 ns and the smallest margin 1.71. Nothing
       failed, because the APB side takes up the crossing at least 447 ns
       after the assertion.
     - ``resets``: each reset alone at exactly its minimum length
   * - V6
     - The interface ends the sink-reset walk within ``N_CHAN`` + 8
       ``core_clk`` cycles without a start, and the specification at
       467 ns (35 cycles) after the assertion. A testbench written from
       the interface checks 32 cycles from the assertion and fails a design
       that meets 35.
     - low
     - Both give ``N_CHAN`` + 11 cycles from the assertion of ``spi_rst_n``
       (35 cycles, 467 ns).
     - ``errors``: a packet open on every port, and ``RUNT_DROP`` read from
       the first ``pclk`` edge ``N_CHAN`` + 11 cycles after the assertion
   * - V7
     - The rule that shared crossing state has no reset and only the core
       reset clears it, against ``fc_rst_n`` clearing the receiver's copies
       of the map toggles while ``core_clk`` reads them.
     - low
     - ``fc_rst_n`` leaves the copies and their synchronizer alone, and only
       the core reset clears them, so the rule holds without an exception
       (fifth review).
     - ``resets``: the two-block phase changes every port's channel,
       asserts ``fc_rst_n`` and checks that port 3's XON returns. No bench
       test stops ``fc_clk``.
   * - V8
     - After a loss of sync, a 16-byte packet on a port that holds a unit
       needs an entry for the held unit's error end and one for the new
       unit, which the rule of at most one entry per cycle does not cover.
     - low
     - Defined as two entries in two cycles, the held unit first, which is
       what the stage already did. Both units count as units that make an
       entry.
     - ``errors``: 10 and 16-byte SOP packets on ports that hold a unit,
       after a loss of sync and without one; scratch case v8
       (runs/sink-rate.rst)

Found by tests after the fourth review
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - One port with room in its region, egress and XON on, the status
       calendar honoured. The framer sends back-to-back packets of 65 to
       78 bytes, each as four 16-byte bursts and a last burst of 1 to 7
       words. Packets arrive every 5.0 core cycles and leave every 6.6,
       so the port's four-entry end table fills. Occupancy stays far
       below ``THRESH.low``, the status stays starving, and 311 of 1,214
       packets are dropped whole at their SOP (``END_FULL_DROP``).
     - high
     - Packet ends are kept in a shared ring of 256 entries, with an entry
       for every four words of each region. It never fills, so no packet
       is refused for the number held, and ``END_FULL_DROP`` always reads
       zero. The status calendar alone then guards the region, and the
       interface gives the margin above ``THRESH.high`` that it needs
       (fifth review).
     - ``rate``, which now requires every packet whole and covers the two
       cases of the defect, a run with departures stopped by XOFF, and
       regions whose base and size are 2 modulo 4

Fifth review
------------

The fifth review covered the packet-end ring, the loss-free rule of the
status calendar and the map changes accepted while the flow-control
receiver is in reset. Its failing cases are the review's own reasoning and
arithmetic, not measurements.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The margin left out the rest of a burst already under way, and
       nothing bounds a burst's length. A 3,200-byte packet sent as one
       burst into a region of 198 words with ``THRESH.high`` of 16
       overflows at any phase of the calendar.
     - high
     - The rule adds the framer's longest burst B to the margin.
     - the interface's rule, no test
   * - F2
     - The margin is so large that with regions split evenly no channel
       meets it (table below), so under a framer that honours only
       satisfied the loss comes back as ``OVERFLOW_DROP`` in such
       settings.
     - medium
     - A status protocol with a calendar of ``N_CHAN`` + 2 tsclk cycles
       cannot stop a source at the full rate sooner. The rule states the
       margin, and the SPI-4.2 credit rule (MaxBurst1, MaxBurst2) is the
       framer setting that bounds it.
     - the documents, no test
   * - F3
     - The margin left out the FIFO's read-side head register, the
       writer's entry register, the port's held unit, and the word by
       which a two-unit entry can cross the threshold, about 6 words.
     - low
     - Added to M (187 words at ``N_CHAN`` = 24).
     - the documents, no test
   * - F4
     - "No data lost" needed its exceptions. A port disabled while hungry
       reads satisfied only a calendar later, so a packet that starts
       meanwhile is dropped and counted in ``DISABLED_DROP``.
     - low
     - The exceptions are listed with the rule.
     - the documents, no test
   * - G1
     - ``fc_clk`` is restarted and ``fc_rst_n`` released at once. Whether a
       second map change of a port near the release is refused then
       depends on the phases of the clocks.
     - low
     - After a restart ``fc_clk`` must run at least 20 cycles while
       ``fc_rst_n`` is still asserted, so that every change made while it
       was stopped is seen before the release. A change made in that time
       is accepted.
     - No bench test. The testbench never stops ``fc_clk``.

The review's arithmetic for F2, before F3 and without a burst, with
``THRESH.high`` at its lowest:

.. list-table::
   :header-rows: 1

   * - ``N_CHAN``
     - M
     - Smallest region with ``THRESH.high`` of 16
     - Channels that fit in 1024 words
   * - 24
     - 181
     - 198
     - 5
   * - 32
     - 228
     - 244
     - 4
   * - 40
     - 273
     - 290
     - 3

The review checked these points and found no fault in them:

* The capacity of each channel's part of the ring, at least
  floor(size / 4) entries, and that the parts of regions that do not
  overlap do not overlap.
* That every kept end has four full units, so the ends held fit the
  capacity.
* The scheduler's head register where a pick, a cancel and a write of the
  same channel meet, the wrap bits of tail and head, enable rise and
  changes of the settings.
* That the sink queue and the crossing FIFO are unchanged.
* That a map change accepted right after the receiver leaves reset is
  still seen, and the cases of a block under way, ``fc_clk`` stopped and
  restarted, the core reset alone, and a stale XON of the old channel.

Sixth review
------------

The sixth review covered the ring read in three stages and the register
of the masked XON, which followed from rel13's placed timing
(runs/layout-s14.rst). It worked cycle by cycle through picks, restores,
resets and writer commits in each stage, and recomputed the XOFF budget.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - A map change of a disabled, empty port is applied in cycle A. The
       registered XON still shows the old channel's bit in A + 1 and is
       clear only from A + 2, while the interface said "from the cycle
       after the one in which it is applied". The port holds no data, so
       nothing at the ports can see it.
     - low
     - The interface names the cycle: from the second cycle after the
       register file applies the write.
     - documents (no test)
   * - W2
     - The three-stage refill has no model or formal coverage. The pipeline
       model reads the ring in one cycle. One reachable sequence, an EOP
       pick applied in A with a cancel of an older burst of the same
       channel in A, puts the first refill's load and the restore's index
       in the same cycle, possibly with a writer commit at the head, and
       the bench is not known to reach it.
     - medium
     - Not mended. The RTL assertion that compares the head register with
       the ring at every computation runs in every bench run; modelling
       the stages in the pipeline model, or a bounded proof of the ring
       with the head register, is left open.
     - RTL assertion in every bench run
   * - W3
     - A channel picked with EOP loses one more cycle in one of four phase
       alignments, because the engines skip a member that is in its first
       step even when that step is void for a pending channel (7 cycles
       instead of 6 between picks).
     - low
     - Not mended. The specification gives at least 6 cycles, and the
       256-byte throughput target is not affected.
     - ``workload``

The review found no fault in the stage-by-stage writer compares, two
refills of one channel in flight (they are at least two cycles apart and
land in order), the enable rise, starvation, a cancel during a refill, the
XOFF budget (3 + 3 + 1 + 1 = 8 of 12 edges, 5 from ``fc_rst_n``), the
order between the XON that the receiver drops and its map answer, and the
shared XON register read by the scheduler, the builder and ``CHAN_STAT``.

