TENC interface notes
====================

These notes give what is seen at the ports of ``tenc``, for chip integration
and for the testbench. The record, unit, report and coding formats are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 115 MHz
   * - fabric_clk
     - in
     - 1
     -
     - north
     - fabric clock, 100 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - fabric_rst_n
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - north
     - clock gates open, reset synchronizers bypassed
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - north
     - scan chains 0 to 6 (core_clk) and 7 (fabric_clk)
   * - tok_valid, tok_ready, tok_data
     - in, out, in
     - 1, 1, 32
     - core
     - west
     - token and control records
   * - ref_in
     - in
     - 136
     - core
     - west
     - through bus in
   * - ref_out
     - out
     - 136
     - core
     - east
     - through bus out, ref_in of exactly two cycles earlier
   * - part_valid, part_ready
     - out, in
     - 1, 1
     - core
     - east
     - partition word handshake
   * - part_data, part_id, part_last, part_bytes, part_abort
     - out
     - 32, 2, 1, 2, 1
     - core
     - east
     - partition word, its partition, last word, valid bytes minus one, aborted
   * - hdr_valid, hdr_ready, hdr_data, hdr_last
     - out, in, out, out
     - 1, 1, 16, 1
     - core
     - east
     - header report words
   * - spill_tvalid, spill_tready, spill_tdata, spill_tlast, spill_tdest
     - out, in, out, out, out
     - 1, 1, 64, 1, 2
     - fabric
     - south
     - spill stream to frame memory
   * - refill_tvalid, refill_tready, refill_tdata, refill_tlast, refill_tdest
     - in, out, in, in, in
     - 1, 1, 64, 1, 2
     - fabric
     - south
     - refill stream from frame memory

Every output is driven from a register or a constant. Port budgets are those
of the specification's limits: token port 3.5 ns, partition and header ports
3.9 ns, through bus 4.7 ns in and 4.3 ns out, spill and refill 4.5 ns, all
counted from the mean clock arrival at the registers.

Handshakes
----------

All valid/ready ports follow the AXI4-Stream rules: a transfer happens on a
rising clock edge where valid and ready are both high; once valid is high the
payload and valid hold until the transfer. ``tok_ready`` and ``refill_tready``
may depend on nothing but internal state. ``part_valid``, ``hdr_valid`` and ``spill_tvalid`` never
depend on the ready in the same cycle.

Token port
~~~~~~~~~~

``tok_ready`` is low while the core is in reset, during the 512-cycle count
sweep after a core reset, from an accepted end-of-frame record until the
search has read and cleared every count, while a probability record waits for
the frames in flight to reach zero (see Partition port), and while the packer
or the spill queue is full. After a core reset the spill queue takes nothing
until the abort end beats have been accepted, so a held ``spill_tready``
stops the port after a few records. ``tok_ready`` is a register, so a
probability record that must wait is accepted, held in the ingest, and
``tok_ready`` is low from the next cycle until it has been written. A
malformed probability record taken while a frame is in flight also lowers
``tok_ready`` for one cycle, although it is dropped at once. A record
accepted in a cycle takes effect in the order of acceptance.

After a core reset the first record can be taken at the 516th rising edge of
``core_clk`` after the last edge at which ``core_rst_n`` is low.

Partition port
~~~~~~~~~~~~~~

Words of the four partitions interleave, one word a transfer. Within a
partition the words are in order. The port register and one spare hold up to
two granted words. The round robin grants among the encoders that have a word
when the register or the spare takes one, so after a long stall the first two
words out are the ones granted when it began.

A frame counts as coded once its encoders have handed their last words to the
port, and up to two of its words may then still wait for ``part_ready``. A
table load held for the frames in flight is written, and the next frame is
searched and reported, while they wait.

Every partition of a coded frame ends with one word with ``part_last``. A
partition of a frame that was aborted ends with one word with ``part_last``
and ``part_abort``, which carries no valid byte.

Header port
~~~~~~~~~~~

Each searched frame gives one report, 96 to 672 words, ending with
``hdr_last``. An aborted frame's report is one word, 0x8000, with
``hdr_last``. Reports come in frame order. Coding of a frame starts when its
report pass has handed its last word to the header port, which holds two
words. With ``hdr_ready`` low, a frame is therefore coded in full while at
most two words of its report wait, and not at all while more wait. The same
holds for an aborted frame searched in abort mode, whose ``part_abort`` words
can come before its 0x8000 word is taken.

Spill stream
~~~~~~~~~~~~

Beats carry four units. TDEST is the partition. Partitions of one frame
interleave at beat granularity; every partition of a frame ends with a TLAST
beat that holds its end unit. Frames are sent in order, with every beat of
frame N before any beat of frame N+1 on the same TDEST.

Refill stream and the memory controller
---------------------------------------

The controller on the fabric side stores the spilled beats and returns them
on the refill stream, unchanged, with the same TDEST and TLAST. It must keep
these rules.

- It is told each frame's partition count by the software that sends TENC
  its mode records, and takes a frame as spilled when every partition below
  that count has ended with TLAST.
- It returns each partition's beats in the order spilled. It may return a
  beat as soon as it is stored, before the frame is spilled.
- It may start the refill of frame N before the spill of frame N+1 ends.
- It sends no refill beat of frame N+1 before the TLAST of every partition of
  frame N.
- While both an even and an odd partition of the frame have beats to return,
  it alternates single beats between them. Within an even or an odd pair it
  may interleave the two partitions in runs of at most 128 beats, the beats
  that a region holds in its queue.
- On a fabric reset it discards every frame it holds.
- On a spill beat whose end unit has the abort flag, it finishes every refill
  partition that it has already started (a beat offered counts as started),
  up to its TLAST, and then discards every frame it holds and every partition
  of the frame being spilled. The abort end beat closes the open spill
  partition on its TDEST.

A region holds 128 beats in the queue and up to one more beat read ahead
for its encoder (the region's head and skid words). Accepted beats pass in
order through a two-beat input buffer, each leaving when its region has room.
``refill_tready`` is a register, high while the second buffer entry is free,
so beats that alternate between even and odd partitions are taken every
cycle. With one partition and no encoder reading, 131 beats are taken before
``refill_tready`` stays low: 128 in the queue, one read ahead and two in the
input buffer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - back-to-back tokens on one count address
     - each adds one; the count after n tokens is n
   * - a token and a search read on one bank
     - cannot meet: the search reads only while the token port is held and
       the count pipelines are empty
   * - two encoders on one probability copy
     - round robin, one grant a cycle; each gets its word 2 cycles after its
       grant, and the order between them is free
   * - a table load against frames in flight
     - the probability record is held in the ingest until no frame is in
       flight; records after it wait behind it
   * - a mode record during a frame
     - the frame keeps the mode it took at its first token; the record sets
       the mode of the next frame
   * - bits 3 and 4 set in one mode record
     - in ``tenc_m1`` and ``tenc_pr`` the frame is a no-update frame
       (specification, No-update frames)
   * - the report pass against the encoders
     - cannot meet: coding of frame N starts when its report pass ends, and
       the search of frame N+1 starts after N is coded
   * - full spill queue
     - tok_ready falls until there is space; no record is lost
   * - full refill region
     - its beat waits at the head of the refill input buffer, one more beat
       is accepted behind it, and ``refill_tready`` then stays low until the
       region has room
   * - empty refill region
     - its encoder waits
   * - part_ready or hdr_ready low
     - the encoder or the report pass waits; counts and ingest go on until the
       next end of frame needs the search
   * - each reset
     - as the specification's section on resets states

Levels
------

The levels ``tenc_m1`` and ``tenc_pr`` have the ports, handshakes and port
timing of the base ``tenc``, and no pin is added. They differ from it only in
the use of bits 3 and 4 of the mode record (specification, Records), which
change the content of the header reports and the tables that frames are
coded with. Each frame in flight is searched with its own bits.

In ``tenc_m1`` and ``tenc_pr`` bit 4 of a mode record makes every frame that
takes its mode from that record a no-update frame (specification, No-update
frames). Its report is that of a frame without any update, and it leaves
every probability unchanged.

In ``tenc_pr`` bit 3 selects the partition-resilient update mode for every
frame that takes its mode from that record and has bit 4 clear
(specification, Partition-resilient update mode). The header reports of such
frames differ as follows:

- the three flag words of each type and band are equal;
- every node flagged in a context is flagged in the other two, and each of
  the three contexts sends its own new value for it, which may equal its old
  probability;
- a report still has 96 to 672 words and ends with ``hdr_last``.

In ``tenc`` neither bit changes anything at any port, and in ``tenc_m1``
bit 3 changes nothing.

Through bus
-----------

``ref_out`` equals ``ref_in`` of exactly two ``core_clk`` cycles earlier, in
every cycle, including during and after a reset of either domain, because its
two register stages take no reset.
