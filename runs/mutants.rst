Mutant survivors at 24 channels
===============================

At ``N_CHAN`` = 24 (commit 9142930) ``signoff run signoff/elaeagnus_brg.toml
-j 3 --only lock,design,bench,coverage,mutants`` passed, with two survivors
more than at 32 channels, both in the status calendar generator: bit 7 of
one port's fetched low threshold stuck at 0 (mutant 6), and one port's fetch
condition stuck at 0, so that its low threshold read as 0 (mutant 30). The
``apb`` run now walks the threshold bits on every port (bits 4 to 9 with
the ports empty, bits 0 to 4 with data held, neighbouring ports expecting
different states) and kills both. With it the mutants check caught 28 of 30
over all modules (one more proved equivalent) and 16 of 20 in control
logic, against bars of 85% and 70%. The new check fails on a copy of the
generator with bit 7 of port 13's low threshold forced to 0 (``status of
port 13 is 01, expected 00``). Bit 10 of a threshold is not walked, because
an enabled port's thresholds never reach 1024 words, so that bit stuck at 0
has no visible effect.

At 32 channels (commit 31440d0) the same check caught 27 of 30 and 16 of
20. The ``drr`` run killed the two survivors on the deficit rule (a positive
deficit cleared when a channel is not otherwise eligible), which had
survived every earlier run: with the mutants on it reports, for example,
``channel 11 with 200 bytes, the rules give channel 9 with 256 bytes``.

The six that survive at 24 channels were each traced by hand. None has a
test yet, for the reason given. The numbers are those of the run at 24
channels. Mutant 3 of the run at 32 channels (``dirty_next[29]`` stuck at
0) does not exist at 24. It delayed channel 29's burst length by up to 3
cycles and left order and bytes alone, and the documents set no
per-channel pick latency, so the same mutant on another channel would
have no documented outcome to test.

.. list-table::
   :header-rows: 1

   * - Number
     - Place
     - Why no test catches it
   * - 5
     - brg_cdc_fifo.sv:69, ``wr_running`` stuck at 1
     - ``wr_running`` is low only during the sink's own reset, when the
       queue offers nothing. No legal input reaches it.
   * - 23
     - spi4_rx_decode.sv:693
     - Changes only the error flag of a packet whose burst ends without EOP
       on a length that is not a multiple of 16 bytes. The interface
       document (Errors) counts that burst in PROTO_ERR but does not say
       what happens to the packet.
   * - 90
     - spi4_rx_align.sv:315, ``slot_is_abort[15]``
     - Leaves a stale SOP flag on an abort entry, which the writer never
       reads. No legal input reaches an output.
   * - 96
     - ilk_tx_burst.sv:584, ``hold_off`` stuck at 0
     - Needs a burst whose first 16-byte entry is also its last, and bursts
       are 64 bytes or more.
   * - 103
     - ilk_tx_burst.sv:533, ``~head.last`` stuck at 0
     - After a cancel the remaining words are not first words, and the
       orphan rule drops them anyway.
   * - 105
     - brg_cdc_fifo.sv:69, ``wr_peer_rst`` stuck at 0
     - Allows one extra write in the cycle that the core reset is seen; the
       write pointer is cleared in the same cycle, so the write is lost
       either way.

Writer and decoder timing change
--------------------------------

The change that shortened the writer's entry decision and the decoder's
abort term (runs/placed-s5.rst) was run through ``signoff run --only
mutants`` twice. The first run caught 27 of 30 and 16 of 20, with one new
survivor on a line of the change: ``!port_closed[b]`` inverted in the
per-port term that keeps a port open (spi4_rx_decode.sv:783, mutant 24),
which leaves a port open after its packet's EOP. The ``errors`` run now
ends a packet from a control word in every lane on every port and then
starts the next packet on the same port, and expects exactly one
PROTO_ERR per port (the lane-6 case, an EOP burst without payload, which is
a protocol error). Every clean run also checks that PROTO_ERR stays 0. A
sweep of the same change over every port and burst slot of a scratch copy
passed the old bench in 218 of 225 variants and fails the new one in all
200 that can change an output (a burst opened in lane 7 never closes in
its own cycle, so the 25 lane-7 variants change nothing). The second run
caught 28 of 30 and 16 of 20. Its survivors are the six of the table
above under new numbers (104 for 103, 106 for 105), and none is new.

Two gaps in the documents followed from mutant 3 at 32 channels and
mutant 23: the pick latency of a channel after its last pick, which is
still open, and the fate of a packet whose burst ends without EOP off a
16-byte boundary, which the interface document now gives (Errors).

Last long paths out of the RTL
------------------------------

The change of runs/placed-s6.rst was run through ``signoff run --only
mutants`` (``-j 2``) and caught 27 of 30 and 16 of 20. Its survivors are the
six of the table above under the numbers 6, 23, 90, 96, 104 and 106, and one
new one on a line of the change: ``head_valid_bytes[4]`` stuck at 1 in the
sink queue (spi4_rx_queue.sv:191, mutant 2). It makes the byte count of a
single unit that ends a packet with 1 to 15 bytes read 17 to 31, so the
queue's mask no longer clears the bytes after the end. The interface
document (Interlaken data words) requires those bytes to be zero, and the
bench checks them after every EOP burst. It now also checks them after a
packet that ends with an error, and the source fills the free byte of an
odd burst with ``A5``, so that a lost mask shows. The mutant still passes:
the burst builder clears every byte after the last byte count again as it
sends the last word, from the same byte count, so the queue's mask never
changes an output. A scratch copy with the mutant and the builder's mask
skipped on error ends fails the ``errors`` run with the new check (``port 6
packet 0600000e ended with an error after 130 bytes, byte 130 after the end
is 6c``) and with the old bench fails only on a CRC-24 error. No legal input
reaches an output through this mutant alone.

Survivors after the mends of session 12
---------------------------------------

On the RTL with the packing stage, the register refusals and the reset
crossing mends (commit f6ca9da and its tests), ``signoff run
signoff/elaeagnus_brg.toml -j 6 --only lock,design,bench,coverage,mutants``
passed: 43 mutants caught, one proved equivalent and seven surviving, 28
of 30 over all modules and 15 of 20 in control logic (bars 26 and 14). The
bench's new cases (a held unit stalled in the packing stage, an abort at
every place of the queue) caught two survivors of the run before them
(``stage_write && advance`` stuck at 1 in the packing stage, and an abort
flag of slot 7). These seven survive, and none has a test yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - 7, 109
     - ``wr_running`` stuck at 1 and ``wr_peer_rst`` stuck at 0 in the
       crossing FIFO's ``wr_ready``: the write side keeps writing while the
       core side is in reset or not yet running. The core side discards
       those entries while it sees the reset, so no test at the ports has
       shown a difference.
   * - 24
     - ``eops == 2'b00`` stuck at 0 in the decoder's error for a burst
       without EOP whose length is not a multiple of 16 bytes. The
       interface document lists the protocol error but gives no outcome for
       the open packet, so no test checks it.
   * - 91, 106
     - The abort flag of queue slots 25 and 3 in the aligner's slot
       metadata (SOP and error). The bench places aborts at every place of
       the queue, but not with the packet state that these slots change.
   * - 98
     - ``hold_off`` stuck at 0 in the builder's close of a cancelled burst.
   * - 108
     - ``~head.last`` stuck at 0 in the builder's burst control word.

Tests for the survivors
-----------------------

After the bench tests of design review V2, V4, V6 and V8 and the sweep of
aborts over the queue on ports that hold a unit (commit 9d59e04),
``signoff run signoff/elaeagnus_brg.toml --only mutants -j 4`` on the same
RTL passed with 28 of 30 caught over all modules and 15 of 20 in control
logic, one mutant proved equivalent. The seven survivors are those of the
table above, under the same numbers, so none of the new tests catches one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 91, 106
     - The ``errors`` run now aborts a packet whose fifth unit the sink
       holds, 26 times with a 65-byte packet of another port behind (11
       places of the queue a case) and 26 times with a 40-byte one (9
       places), so that the aborts land in every place of the 26-unit
       queue. Each aborted packet came out with its 80 bytes and an error
       end and the packets behind it as sent, with either mutant on
       (``+signoff_mutant=91`` and ``106``, BENCH PASS). The place that an
       abort takes was derived from the places of the units around it and
       was not observed.
   * - 7, 109
     - Not tested. While the sink is in its own reset it is cleared and has
       nothing to write, and while it sees the core reset it drops every
       unit and its write pointer is held cleared, so no legal input at the
       ports has shown the FIFO's ready.
   * - 24
     - Not tested. The interface counts a burst without EOP whose length is
       not a multiple of 16 bytes in ``PROTO_ERR`` but gives no outcome for
       its packet.
   * - 98, 108
     - Not tested. Every burst is 64 bytes or more (interface section
       Scheduling), so no legal input makes a burst whose first 16-byte
       entry is also its last. The ``xoff`` runs, which cancel bursts with
       words still to come, pass with either mutant on.

Bursts without EOP off a 16-byte boundary
-----------------------------------------

The interface document (Errors) gives the outcome of a burst without EOP
whose length is not a multiple of 16 bytes. It counts in ``PROTO_ERR``,
and the open packet is ended with an error. The ``errors`` run now sends
a 64-byte SOP burst and then such a burst of 2, 14 or 40 bytes on ports
12, 17, 22, 13, 18 and 23, each followed by a whole 100-byte packet on the
same port. It expects six protocol errors, six error ends whose bytes after
the last byte sent are zero, six whole packets, and then two more whole
packets on each of the six ports.

On the first three ports the control word that closes the short burst
falls in lanes 3, 5 and 7, in the cycle of the burst's last word. Mutant
24 (``eops == 2'b00`` stuck at 0 in the decoder's ``next_err``) passes
those cases. On the last three it falls in lane 0 of the next cycle, and
there the mutant lets the bytes after the end through::

  [87598000] ERROR sink: port 13 packet 0d000039 ended with an error after 66 bytes, byte 66 after the end is 6f
  [87825000] ERROR sink: port 18 packet 1200003b ended with an error after 78 bytes, byte 78 after the end is 7b
  [88078000] ERROR sink: port 23 packet 1700003d ended with an error after 104 bytes, byte 104 after the end is 6f

The lane-0 cases were found with a scratch sweep, outside the bench, of
the idle words ahead of the SOP burst and the short burst's length (2 to
50 bytes), built on the mutated RTL of the run before. With the mutant on,
the sweep stopped at the bench's error limit after 51 cases (0 to 2 idle
words). The six of them that closed the short burst in lane 0 failed, and
no other did.

``signoff run signoff/elaeagnus_brg.toml --only mutants -j 4`` on commit
a4c6ee8 (the same RTL as the runs above) passed with 29 of 30 caught over
all modules, one proved equivalent, and 16 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Survivors
   * - 9d59e04
     - 28 of 30
     - 15 of 20
     - 7, 24, 91, 98, 106, 108, 109
   * - a4c6ee8
     - 29 of 30
     - 16 of 20
     - 7, 98, 106, 108, 109
   * - b2f0f97 (end ring, map changes in reset)
     - 29 of 30
     - 18 of 20
     - 7, 101, 109
   * - 91c0d08 (ring read in three stages, XON register)
     - 29 of 30
     - 18 of 20
     - 7, 101, 109

Mutant 24 fails the ``errors`` run on the lane-0 cases above. Mutant 91
(``slot_is_abort[25]`` stuck at 0 in the aligner's ``meta_sop``) now
fails the same run later, in the phase that ends packets from every lane
(``counter RUNT_DROP is 1, expected 0``). Its cause was not traced. The
new case sends traffic ahead of that phase, so the phase's units take
other places of the sink's queue than before. That catch was not
designed and can be lost by any change of the traffic ahead of it.
Mutants 7, 98, 106, 108 and 109 survive for the reasons given above.

With the new case the bench took 38.7 s of simulation in all (the
``rtl_simulation_s`` figure of ``signoff run --only
design,bench,coverage -j 4`` on a4c6ee8), under the limit of 40 s, on a
machine with a load average of about 11. The run before it gave 34.4 s at
a load that was not recorded. The case takes about 16 us of the
``errors`` run's 377 us of simulated time.

End ring and map changes in reset
---------------------------------

On b2f0f97, whose RTL keeps packet ends in the shared end ring and takes
map changes while the flow-control receiver is in reset, ``signoff run
signoff/elaeagnus_brg.toml --only lock,design,bench,coverage,mutants -j 6``
passed: 29 of 30 caught over all modules (one more proved equivalent) and
18 of 20 in control logic, in 554 s. The sample is drawn from the changed
RTL, so the numbers differ from the runs above. The three survivors are
of kinds listed before:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line
     - Listed before as
   * - 7
     - brg_cdc_fifo.sv:78, ``wr_running`` stuck at 1
     - 7 (no legal input reaches it)
   * - 101
     - ilk_tx_burst.sv:584, ``hold_off`` stuck at 0
     - 96 and 98 (needs a burst whose first 16-byte entry is also its last)
   * - 109
     - spi4_rx_align.sv:326, ``slot_is_abort[3]`` inverted in ``meta_err``
     - 91 and 106 (abort flags of other queue slots in the aligner's slot
       metadata)

No new test was written for them in this run.

Survivors of f20e2c0 traced at the ports
----------------------------------------

On f20e2c0 ``signoff run signoff/elaeagnus_brg.toml -j 3 --only
lock,design,bench,coverage,mutants`` passed with 29 of 30 caught over all
modules and 17 of 20 in control logic (bars 26 and 14). Its four survivors
are of kinds listed before. Each was applied by hand to a scratch copy of
the RTL, and every copy ran the 11 bench runs with a probe outside the
bench. The probe writes every sample of the ports (the Interlaken side and
``ilk_tx_ready`` at each falling core_clk edge, each APB response and
``spi_tstat``) and counts the cycles in which the mutant can act. In every
run each copy passes and its port record equals that of the real RTL,
byte for byte. A control copy in which a cancel leaves ``burst_open`` set,
on the line of mutant 99, fails both ``xoff`` runs (``data word
020000589c39d673 outside a burst``) and its record differs from line
10630 of the first, so the comparison does see a change at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no legal input reaches the ports
   * - 7
     - brg_cdc_fifo.sv:78, ``wr_running`` stuck at 1 in ``wr_ready``
     - ``wr_running`` is low only while the sink's own reset is asserted
       and up to the first spi_rclk edge after its release. The packing
       stage's valid has the same reset and is first loaded on that edge,
       so no entry is offered while ``wr_running`` is low, and the stage's
       advance (not valid, or ready) is high either way.
   * - 109
     - brg_cdc_fifo.sv:78, ``wr_peer_rst`` stuck at 0 in ``wr_ready``
     - In the first spi_rclk cycle in which the write side sees the core
       reset, an entry in the packing stage is written to the FIFO storage
       and the stage and the queue advance. The same edge clears the write
       pointer, the stage, the held units, the queue head and the
       aligner's count. The core side is in reset then, and after its
       release it reads nothing until the echo of the write side's view
       ends, with both pointers cleared, so every storage place is written
       again before it is read.
   * - 99
     - ilk_tx_burst.sv:584, ``hold_off`` stuck at 0 for ``close_data``
     - A cancel can leave ``close_data`` set only if the cycle that loaded
       the burst control word set it, that is, if the burst's first
       16-byte word is also its last. Every burst is 64 to 256 bytes
       (Interface of elaeagnus_brg, section Scheduling), and the bench's
       sink fails any shorter one.
   * - 108
     - ilk_tx_burst.sv:533, ``~head.last`` stuck at 0 in ``out_bcw_rest``
     - A burst control word in lane 0 that is cancelled while ready is low
       no longer sets the skip flag, so the rest of its words are taken as
       orphans (not first, no burst open) and not as skipped words. Both
       rules take one word a cycle, with ready high or low. The read
       sequencer marks only the first word of a burst as first, so the
       same words leave in the same cycles, and the next burst's first
       word meets the same state.

The probe's counts, from the real RTL, show how often each mutant had a
chance to act. Beyond the bench's seeds, the ``resets`` run was repeated
with seeds 3 to 22 and the ``xoff`` run with seeds 3 to 32 on the same
copies. A scratch run outside the bench kept four ports backlogged with
packets of 300 to 1518 bytes, ready high in 50% of cycles with 15% stalls,
and toggled one port's XON every 2 to 40 core_clk cycles, for 80 rounds
on each of seeds 1 to 6. It passed on every copy with equal records.

.. list-table::
   :header-rows: 1

   * - Runs
     - Mutants 7, 109 (spi_rclk cycles)
     - Mutants 99, 108 (cancels with ready low)
   * - 11 bench runs
     - ``wr_running`` low 1,497, an entry offered 0; core reset seen
       2,454, extra writes 15
     - 5, with ``close_data`` set 0, in lane 0 with words to come 2
   * - ``resets``, seeds 3 to 22
     - ``wr_running`` low 12,228, an entry offered 0; core reset seen
       20,437, extra writes 132
     -
   * - ``xoff``, seeds 3 to 32
     -
     - 36, with ``close_data`` set 0, in lane 0 with words to come 13
   * - cancel stress, seeds 1 to 6
     -
     - 237, with ``close_data`` set 0, in lane 0 with words to come 134

No bench test was added, because none of the four changes an output under
legal inputs, so the bench and its time are unchanged. The cancel stress
stays out of the bench, since it catches nothing and takes about 33 s of
simulation a seed. No formal proof was made of any of the four. The
reasoning above rests on the RTL as read and on the runs listed.

On 0d21331, with the same RTL and bench, ``signoff run
signoff/elaeagnus_brg.toml -j 3 --only lock,design,bench,coverage,mutants``
passed again with the same draw. Its bench runs took 41 s in all (44 s in
the run on f20e2c0 on the same machine), and its mutants check took 994 s.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Survivors
   * - f20e2c0
     - 29 of 30
     - 17 of 20
     - 7, 99, 108, 109
   * - 0d21331 (survivors traced)
     - 29 of 30
     - 17 of 20
     - 7, 99, 108, 109
