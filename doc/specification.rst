TENC specification
==================

TENC is the VP8 token encoder of the conferencing-camera chip. It counts the
coefficient tokens of a frame, spills them to frame memory, decides at the end
of the frame which of the 1,056 coefficient probabilities to update, reports
those decisions to the header writer, and codes the returned tokens with four
boolean encoders. It is one flat block, top module ``tenc``, in IHP SG13G2 at
115 MHz, with ten SRAM macros.

The block is built at three levels, with the same ports and outline:

- ``tenc``, the all-layer base
- ``tenc_m1``, the base with the no-update bit, made as a metal-only ECO of
  ``tenc``
- ``tenc_pr``, the final drop, with the partition-resilient update mode and
  the no-update bit

At the ports, the levels differ only in what bits 3 and 4 of the mode record
do (see Records).

This document is the plan of record. The port-level behaviour that a testbench
checks is in the interface notes, and the review findings are in the design
review table.

Frame sequence
--------------

We process frames in five steps.

#. Ingest of frame N. Each token record is counted in the count bank of its
   block type and queued for the spill stream. Configuration records on the
   same port set the mode and load the probability tables.
#. End of frame N. The end-of-frame record is accepted and ``tok_ready`` goes
   low. The count pipelines drain, and the search waits until every encoder has
   finished frame N-1, because the search reads and writes the probability
   copies that the encoders use.
#. Search. The counts are streamed out of the banks and cleared behind the
   read. New probabilities go to copy 0 and update flags to the update table.
   ``tok_ready`` rises once the last count has been read and cleared.
#. Report pass. The header reports of frame N are sent in bitstream order, and
   copy 1 is brought level with copy 0.
#. Coding of frame N. The refill stream returns frame N and the encoders code
   it with the new probabilities while frame N+1 is ingested.

Three rules keep overlapping frames apart.

- We keep a count of frames between their end-of-frame record and the end of
  their coding (frames in flight). A table load (coefficient or update
  probability) waits with ``tok_ready`` low until that count is zero. A key
  frame that opens with the default table therefore stalls ingest for one
  coding time of the previous frame.
- The mode of a frame (partition count, partition-resilient bit and, in
  ``tenc_m1`` and ``tenc_pr``, no-update bit) is taken once, from the last
  well-formed mode record accepted before its first well-formed token record,
  or before its end-of-frame record if it has no such token. A malformed
  token record does not take the mode. The mode travels with the frame to the
  packer, the search, the report pass and the encoders, so a mode record
  affects the next frame that has not yet taken its mode.
- The outside memory controller follows the rules in the interface notes. In
  short, it returns no refill beat of frame N+1 before the TLAST of every
  partition of frame N, and it alternates single beats between even and odd
  partitions while both have data.

At most two frames are past their end-of-frame record at once: one being
coded and one waiting for its search. The frame control keeps a two-entry
queue of frame descriptors (partition count, resilient bit, aborted flag and,
in ``tenc_m1`` and ``tenc_pr``, no-update bit).

Records
-------

Every record is 32 bits. Bit 31 selects a token record (0) or a control
record (1).

.. list-table:: Token record
   :header-rows: 1

   * - bits
     - field
   * - 30:29
     - block type (0 Y after Y2, 1 Y2, 2 chroma, 3 Y with DC)
   * - 28:26
     - band (0 to 7)
   * - 25:24
     - context (0 to 2)
   * - 23:20
     - token (0 DCT_EOB, 1 ZERO, 2 ONE, 3 TWO, 4 THREE, 5 FOUR, 6 to 11 cat1 to cat6)
   * - 19:9
     - extra bits, least significant bits used (cat1 1 bit ... cat6 11 bits)
   * - 8
     - sign (1 for negative)
   * - 7:6
     - partition field (macroblock row mod 4)
   * - 5:0
     - unused, ignored

.. list-table:: Control record
   :header-rows: 1

   * - opcode (30:28)
     - record
     - payload
   * - 0
     - mode
     - 2:0 partition count (1, 2 or 4), 3 partition-resilient bit, 4 no-update
       bit
   * - 1
     - coefficient probability
     - 18:8 address {type[1:0], band[2:0], context[1:0], node[3:0]}, 7:0 value
   * - 2
     - update probability
     - as for opcode 1
   * - 3
     - end of frame
     - none
   * - 4 to 7
     - reserved
     - none

The levels use the payload of a mode record as follows.

.. list-table:: Mode record payload by level
   :header-rows: 1

   * - bits
     - tenc
     - tenc_m1
     - tenc_pr
   * - 2:0
     - partition count
     - partition count
     - partition count
   * - 3
     - resilient bit, carried and not used
     - resilient bit, carried and not used
     - resilient bit (Partition-resilient update mode)
   * - 4
     - unused
     - no-update bit (No-update frames)
     - no-update bit (No-update frames)
   * - 27:5
     - unused
     - unused
     - unused

Unused payload bits are ignored. After a core reset the mode is one
partition with bits 3 and 4 clear until a mode record arrives. A token's
partition is its partition field masked to the frame's partition count
(``field & (count - 1)``).

A token skips the end-of-block branch when its context is 0 and its band is
past the first band of its block type (band 1 for type 0, band 0 for the other
types). In VP8 these contexts hold only tokens that follow a ZERO.

Malformed records
~~~~~~~~~~~~~~~~~

A record that VP8 cannot produce is accepted and dropped whole. It is not
counted, spilled or coded, and it changes no state. These records are dropped:

- a token record with context 3, a token of 12 to 15, band 0 of type 0, or a
  DCT_EOB in a context that skips the end-of-block branch;
- a mode record whose partition count is not 1, 2 or 4 (its bits 3 and 4 are
  dropped with it);
- a probability record with context 3, a node above 10, or a value of 0;
- a control record with opcode 4 to 7.

A malformed record is dropped at once and never waits, not even for the
frames in flight.

Counting
--------

Each block type has a count bank of 512 32-bit words at address
{band[2:0], context[1:0], token[3:0]}. A token record adds one to its word by
read-modify-write, at up to one token per cycle. The update of a token sees
the result of every older token, so a run of tokens on one address counts
exactly. Counts wrap at 2^32, which no frame reaches. Words with context 3 or
token 12 to 15 are never written by counting.

After a core reset the banks are cleared by a sweep of 512 cycles, during
which ``tok_ready`` is low. The search clears every word it reads, so the
banks start each frame at zero.

Spill and refill format
-----------------------

Tokens travel to frame memory and back as 16-bit units, four to a 64-bit beat
(unit 0 in bits 15:0) and two to a 32-bit queue word (the first in bits 15:0).
Every unit carries its partition in bits 1:0.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - 15
     - 14
     - 13:2
     - 1:0
   * - token
     - 0
     - 1 if an extension unit follows
     - 13:12 type, 11:9 band, 8:7 context, 6:3 token, 2 sign
     - partition
   * - extension
     - 1
     - 0
     - 13 is 0, 12:2 extra bits
     - partition
   * - pad
     - 1
     - 1
     - 13 is 0, 12:2 zero
     - partition
   * - end
     - 1
     - 1
     - 13 is 1, 2 abort flag, others zero
     - partition

A token of cat1 to cat6 takes a token unit and an extension unit; all other
tokens take one unit. The token unit carries the record's sign bit and the
extension unit its 11 extra bits as received, used or not. The extension unit follows its token unit directly, in
the same word or the next. At the end of a frame the packer appends an end
unit to every partition of the frame (0 to count-1), pads the beat with pad
units and sends it with TLAST. A partition with no token is one beat: the end
unit and three pads. The beat's TDEST is the partition. A beat holds units of
one partition only, and only the last beat of a partition has TLAST.

Probability tables
------------------

Two copies of the 1,056 coefficient probabilities and one table of update
probabilities are held in 256 x 48 single-port macros. A word address is
{type[1:0], band[2:0], context[1:0], half}. Half 0 holds nodes 0 to 5 in
bytes 0 to 5, half 1 holds nodes 6 to 10 in bytes 0 to 4, and byte 5 of half 1
is zero. In the update table the word {type, band, 3, 0} holds the 33 update
flags of that band's three contexts (bit 11c+n for context c and node n).

A coefficient probability record writes its byte in both copies. An update
probability record writes the update table. After a core reset the tables
must be loaded again before the next frame; until then their contents are
undefined.

Search
------

The search decides for each of the 1,056 (type, band, context, node) entries
whether to update its probability.

Branch counts. For each context, the twelve token counts give each tree node
a count of 0 branches (c0) and of 1 branches (c1). With n(t) the count of
token t:

.. list-table::
   :header-rows: 1

   * - node
     - c0
     - c1
   * - 0
     - n(EOB)
     - all tokens but EOB
   * - 1
     - n(ZERO)
     - ONE to cat6
   * - 2
     - n(ONE)
     - TWO to cat6
   * - 3
     - TWO, THREE, FOUR
     - cat1 to cat6
   * - 4
     - n(TWO)
     - THREE, FOUR
   * - 5
     - n(THREE)
     - n(FOUR)
   * - 6
     - cat1, cat2
     - cat3 to cat6
   * - 7
     - n(cat1)
     - n(cat2)
   * - 8
     - cat3, cat4
     - cat5, cat6
   * - 9
     - n(cat3)
     - n(cat4)
   * - 10
     - n(cat5)
     - n(cat6)

Node 0 of a context that skips the end-of-block branch has c0 = c1 = 0. Branch
counts saturate at 2^24 - 1. A 720p frame has at most about 2.2 million
tokens, so saturation never happens in use.

New probability. With t = c0 + c1, the new probability is
``(256 * c0 + t / 2) / t`` (integer division), clamped to 1..255. A node with
t = 0 keeps its old probability.

Costs. The cost table gives the cost of coding a bool in 1/256 bit:
``cost[p] = round(256 * log2(256 / p))`` for p = 1 to 255. A zero coded at
probability p costs cost[p], and a one costs cost[256 - p].

Savings and decision. With old probability o, new probability q and update
probability u,

- savings ``S = c0 * (cost[o] - cost[q]) + c1 * (cost[256 - o] - cost[256 - q])``,
- update cost ``U = 2048 + cost[256 - u] - cost[u]`` (the 8-bit literal, and
  sending the flag as 1 instead of 0),
- the entry is updated when ``S > U``.

When q equals o, S is 0 and U is at least 1, so no update is made. An updated
entry takes q in copy 0; an entry that is not updated keeps o.

Lanes. ``SEARCH_LANES`` (L) sets the number of lanes, one or two. The block
is built with one lane, because two lanes came to about 49,000 cells against
the planned 30,000 (see the run records). Three lanes would need type 3 split
by band, and the search stops at elaboration for any count other than one or
two.

A lane evaluates one node a cycle, so a context takes 11 cycles. Each bank
streams its contexts in bitstream order, tokens from cat6 down to DCT_EOB, and
clears each word one cycle after reading it. A context has 12 words, and its
DCT_EOB word is read in the same cycle as the cat6 word of the next context.
Two consecutive contexts of a lane must therefore come from different banks,
and the lanes walk the banks as follows:

- One lane takes the contexts of a band one by one, and each of them for
  types 0, 1, 2 and 3 in turn, so the four banks feed it in rotation.
- With two lanes, lane 0 takes types 0 and 2 and lane 1 types 1 and 3. Each
  lane alternates between its two types context by context, band by band.
  Lane 1 starts two cycles after lane 0, so that the two lanes never use a
  table in the same cycle.

The revision ``tenc_pr`` changes the one-lane walk (see Partition-resilient
update mode, Implementation).

The branch counts come from running sums, so a lane keeps a few partial
sums and no per-context buffer. Old probabilities come from copy 1 and update
probabilities from the update table. New probabilities are written to copy 0
with byte masks, and the flags of a band are written to the update table when
its three contexts are done.

Search time. A lane walks 96 / L contexts of 11 cycles, so it reads for
1,056 / L cycles. The token port is held for that time plus a fill of at most
64 cycles, counted from the later of the end-of-frame record and the end of
the previous frame's coding. The fill covers the drain of the count
pipelines, the start of the search, the return and clear of the last words
and, with two lanes, the second lane's start offset. Measured figures:

- search unit bench, base RTL: 1,061 cycles from the search start to the
  clear of the last word with one lane, and 535 with two (fill 5 and 7);
- top-level bench, run ``resilient_modes`` on ``tenc_pr`` with one lane and
  the bit set: ``tok_ready`` held for 1,068 cycles after the end-of-frame
  record (fill 12, against the limit of 1,056 + 64 = 1,120).

A lane keeps the cost of a zero, the cost of a one and the update cost U in
three tables of 256 entries generated from the formulas above.

Aborted frames. A frame marked aborted (see Resets) is streamed and cleared in
the same way, but nothing is evaluated or written, and its report is a single
abort word.

Report pass
-----------

The report pass walks the 96 contexts in bitstream order (type 0 to 3, band 0
to 7, context 0 to 2). For each word it reads both copies, takes flagged bytes
from copy 0 and all others from copy 1, and writes the result into both
copies. It sends on the header port, for each context:

- one flag word, bits 10:0 the update flags of nodes 0 to 10, bits 15:11 zero;
- then the new values of the updated nodes in node order, two to a word
  (the first in bits 7:0, bits 15:8 zero when the count is odd).

``hdr_last`` marks the last word of context 95. A frame's report has 96 to 672
words. A legal frame gives at most 627, because band 0 of type 0 never holds a
token and node 0 of the 27 contexts that skip the end-of-block branch never
updates. The report of an aborted frame is the single word 0x8000 with
``hdr_last``.

No-update frames
----------------

In ``tenc_m1`` and ``tenc_pr`` bit 4 of the mode record is the no-update bit.
A frame with the bit set keeps the probabilities that it was searched
against. It is counted, spilled and coded as any other frame, and only the
decisions of its search change. In ``tenc`` bit 4 is unused.

Decision. Every one of the 1,056 entries of a no-update frame is taken as not
updated, whatever its savings. Its frame end therefore gives the header writer
the same as a frame in which no entry has S > U:

- the report is 96 flag words of 0x0000, one for each context, with no value
  word and with ``hdr_last`` on the 96th;
- copy 0 and copy 1 keep every probability, so the frame is coded, and the
  next frame searched, with the tables that the previous report pass or table
  load left;
- the update probabilities are kept, and the flag words of the update table
  are written with zeros.

In ``tenc_pr`` the no-update bit overrides the partition-resilient bit. A
frame with both bits set is searched as a no-update frame with the resilient
bit clear, so it writes nothing to copy 0 and its report pass starts as in the
base.

Search time. The counts are still streamed, cleared and evaluated, so the
token port is held after the end-of-frame record for the same number of
cycles as for the same frame with the bit clear.

Changing the bit. The bit may differ from frame to frame, and the frame
descriptor carries it for each frame in flight. No table load and no idle
time are needed before or after a no-update frame.

Implementation. The bit follows the resilient bit through the ingest's mode
registers (pending, started and frame end) and the frame control's descriptor
queue to the search. The search lane clears its decision register for every
node of a no-update frame, so no copy-0 byte and no flag is set, and the
report pass takes every byte from copy 1. In ``tenc_pr`` the search also
clears its resilient mode for such a frame.

Partition-resilient update mode
-------------------------------

The revision ``tenc_pr`` adds the partition-resilient update mode. With the
mode record's bit 3 set, the search decides each (type, band, node) once for
the three contexts of that band, and the three contexts update together or
not at all. Ports, record formats and report formats are those of the base.
In ``tenc`` and ``tenc_m1`` the bit is carried with the frame and never used,
so a frame with the bit set is searched there as with the bit clear.

Mode. A frame takes the bit with the rest of its mode (see Frame sequence).
A frame that also has the no-update bit set is not searched in this mode (see
No-update frames).

Decision. For a type, band and node, each context c (0 to 2) first gets its
own c0, c1, new probability q_c, savings S_c and update cost U_c exactly as
in Search, from its own counts, its own old probability o_c and its own
update probability u_c. A context with t = 0 at the node (no token in the
context, no token whose path passes the node, or node 0 of a context that
skips the end-of-block branch) has q_c = o_c and S_c = 0. It still counts
its U_c, because its flag and its literal are sent whenever the group
updates. The three contexts are updated when

``S_0 + S_1 + S_2 > U_0 + U_1 + U_2``

with both sums formed exactly, without rounding or saturation (they fit in
39 bits signed). Every context then takes its own q_c. Otherwise every
context keeps its o_c.

Tables. The search writes every context's q_c to copy 0 for all eleven
nodes, updated or not (bytes 0 to 5 of half 0 and 0 to 4 of half 1). The
update-table word {type, band, 3, 0} gets the three flags of each node, equal
in all three contexts (bits n, 11 + n and 22 + n for node n). The report
pass is the base one. It takes only flagged bytes from copy 0, so after it
both copies hold q_c for the nodes of updated groups and o_c for all others.

Reports. The words are those of Report pass. The three flag words of a type
and band are equal, and each context's value words carry its own q_c, which
is o_c for a context with t = 0. A report still has 96 to 672 words. A legal
frame gives at most 654, because band 0 of type 0 has no token in any
context and never updates, while node 0 of a context that skips the
end-of-block branch can now update with the other two contexts. An aborted frame
gives the abort word as in the base.

Changing the bit. The bit may differ from frame to frame. Each frame is
searched in its own mode, which the frame descriptor carries, and starts from
the tables that the previous report pass left. No table load and no idle time
are needed between a frame with the bit set and one with it clear, in either
order.

Search time. A lane still reads, clears and streams one context every 11
cycles, only in the order given below, so the token port is held for the
same time as in the base, at most 1,056 / L + 64 cycles, with the bit set or
clear. The first report word comes in the same cycle as in the base. With
one lane and the previous frame already coded, it comes 1,109 cycles after
the end-of-frame record at every level, with bits 3 and 4 in any
combination.

Implementation. In ``tenc_pr`` a lane walks its types in pairs, with the bit
set or clear, and finishes both types of a pair in a band before it moves on:

- One lane takes, in each band, types 0 and 1 in turn through contexts 0, 1
  and 2, then types 2 and 3 in the same way.
- With two lanes, the pair of each lane is its own two types (0 and 2 in
  lane 0, 1 and 3 in lane 1), so the walk is that of the base.

Consecutive contexts still come from different banks. The lane keeps one
running sum of S_c - U_c for each node of each type of its current pair, 22
sums, all in one band. The sum of a group is complete at the decision of its
node in context 2 and is cleared there, before the same node of the next
pair is decided.

Coding
------

Encoders k = 0 to 3 code partition k. Only encoders below the frame's
partition count take part. Copy 0 serves encoders 0 and 2, copy 1 encoders 1
and 3; both copies hold the same table during coding. Refill queue A holds
partitions 0 and 2, refill queue B partitions 1 and 3, in two regions of 256
words each.

Coding of a frame starts when its report pass has handed its last word to
the header port, so up to two words of its report may still wait for
``hdr_ready``. Each encoder reads its region, fetches the probability words
of each token's context (round robin between the two encoders of a copy,
one-word cache), and expands each token into (bit, probability) pairs:

- the tree nodes on the token's path, starting at node 1 when the context
  skips the end-of-block branch;
- for cat1 to cat6 the extra bits, most significant first, at the fixed
  probabilities of the VP8 Data Format and Decoding Guide (RFC 6386), section
  13.2: cat1 159; cat2 165, 145; cat3 173, 148, 140; cat4 176, 155, 140, 135;
  cat5 180, 157, 141, 134, 130; cat6 254, 254, 243, 230, 196, 177, 153, 140,
  133, 130, 129;
- for every token other than DCT_EOB and ZERO, the sign at probability 128.

The token paths are those of the coefficient token tree of RFC 6386, section
13.2: EOB 0; ZERO 10; ONE 110; TWO 11100; THREE 111010; FOUR 111011;
cat1 111100; cat2 111101; cat3 1111100; cat4 1111101; cat5 1111110;
cat6 1111111 (bits of nodes 0, 1, 2, 3, then 4 and 5 or 6 to 10).

Each bool is coded as by the boolean encoder of RFC 6386, section 7.3
(``write_bool``), starting with range 255, bottom 0 and a bit count of 24.
At the partition's end unit the coder is flushed as ``flush_bool_encoder`` in
that section. The bytes of a partition are exactly those of the RFC's encoder
for the same bools. Only the range is in the one-cycle loop; the bottom, the
carry and the byte output run a stage behind.

A partition holds fewer than 2^25 bytes (a 720p frame has at most 2.2 million
tokens of at most 19 bools, about 5.2 million bytes), which sizes the count of
pending 0xFF bytes at 25 bits.

The bytes go out on the partition port in 32-bit words, the first byte in
bits 7:0. ``part_bytes`` is the number of valid bytes minus one and is 3 on
every word but the last of a partition. ``part_last`` marks the last word.
The four encoders share the port round robin, one word at a time (see the
interface notes, Partition port).

A partition is finished when its encoder has handed its last word to the
partition port, where up to two words may still wait for ``part_ready``. A
frame is coded when all its partitions are finished, and it then leaves the
frames-in-flight count.

Sustained rate. Each encoder codes at most one bool a cycle, and it does so
while the probability words of its tokens are at hand. On the stated mix a
frame of four partitions reaches about 3.0 bools a cycle. The stated token
mix for the bool rate is the workload's: an inter frame of the testbench's
generator, four partitions, about 1.6 bools a token. The workload reports
``FIGURE bools_per_cycle`` as the bools of the frame (counted by the
reference model) over the core cycles from the acceptance of the frame's last
header word to the acceptance of its last partition word. The run is held to
no figure. The testbench prints the figure without judging it, and the
sign-off limits set no goal for it.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a two-stage reset synchronizer in their own domain. Each domain learns
of the other's reset only through a synchronizer. The through bus takes no
reset.

Each reset must stay asserted for at least four cycles of the slower clock,
so that the other domain sees it through its synchronizer. A fabric reset
must also stay asserted for at least six core cycles. The spill queue's core
side clears its Gray write pointer two core cycles after it raises its idle
flag, and the fabric side restarts from that flag, so a shorter fabric reset
under a slow core clock can send a beat spilled before the reset once more.
At the functional clocks the minimum is 40 ns for a core reset and 52.2 ns
for a fabric reset.

Every port holds off while the logic behind it is in reset (``tok_ready``,
``part_valid``, ``hdr_valid``, ``spill_tvalid`` and ``refill_tready`` low) and
accepts a transfer in the first cycle after it is ready.

Both resets together reset the whole block, and the controller is reset with
the fabric domain. When they overlap, no abort end beat is sent unless the
core reset was asserted more than four ``fabric_clk`` cycles before the fabric
reset. Such a beat is harmless, because the controller is reset just after.

Fabric reset alone.

- The three queues are emptied and the outside controller discards every frame
  it holds.
- Every frame past its end-of-frame record and not yet coded is aborted. An
  encoder with a partition in flight closes it with a word that has
  ``part_last`` and ``part_abort`` set and no valid byte, after the data words
  that it has already offered to the partition port. An aborted frame whose
  search has not started is searched in abort mode. An aborted frame whose
  coding has not started closes each of its partitions with such a word where
  its coding would start (see Coding). Each aborted frame counts as coded.
- A frame is aborted when one of its token or end-of-frame records is handled
  while the core side sees the fabric domain in reset. Mode and probability
  records take effect as usual. The encoders' ``fabric_abort`` pulses once
  for each fabric reset.
- Records taken at the token port within two core cycles after
  ``fabric_rst_n`` falls, or within seven ``fabric_clk`` cycles and six core
  cycles after it rises (at most 15 core cycles at the functional clocks),
  may be judged either way. A frame whose end-of-frame record is taken in the first
  margin is searched in abort mode or as usual, and closes its partitions
  with abort words in both cases. A frame whose first token is taken in the
  second margin may be aborted or kept. A record that waits in the ingest is
  judged when it leaves.
- The frame being ingested has lost tokens. The packer drops the rest of it,
  including its end units, so nothing more of that frame is spilled,
  and at its end of frame it is aborted in the same way: its counts are
  cleared without a search, the tables stay as they were, and its report is
  the abort word.
- Coding resumes with the next frame. After a partition with ``part_abort``
  the user must load the coefficient table that the decoder holds (or the
  default table before a key frame) before the next frame, because the
  decoder never saw the aborted frame's updates.

Core reset alone.

- The fabric side is not reset. A spill beat already offered stays valid until
  it is accepted. Then an abort end beat (end unit with the abort flag, three
  pads, TLAST) is sent on every TDEST whose partition is open, or on TDEST 0
  when none is open, so that the controller learns of the reset.
  Beats still in the queue are dropped.
- A core reset asserted within six cycles of the slower clock after the
  release of an earlier reset of either domain, or before the abort end beats
  of an earlier core reset have all been accepted, may be merged with that
  reset. Whether it sends abort end beats of its own is then free.
- The refill side accepts and drops beats until the abort end beats have been
  accepted and every refill partition that was open has reached its TLAST.
  The beat after that waits in the refill port until the queue runs again, and
  is kept. The controller, on an abort end beat, finishes every refill
  partition that it has already started and discards every other frame it
  holds.
- The count banks are cleared by the 512-cycle sweep with ``tok_ready`` low.
  The probability tables must be loaded again before the next frame.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 8.695 ns (115 MHz)
     - everything but the fabric sides of the queues
   * - fabric_clk
     - 10.0 ns (100 MHz), asynchronous
     - the queues' fabric sides and the spill and refill ports
   * - both, scan shift
     - 20.0 ns (50 MHz)
     - mode ``shift``

Either clock may run at or below the frequency in the table.

Queue pointers cross as Gray codes through two-flop synchronizers. Resets
cross through synchronizers. The SDC bounds each crossing with
``set_max_delay -ignore_clock_latency`` of 8.0 ns and ``set_false_path -hold``.

Test
----

Full scan in eight chains: chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``, stitched by placement, with no chain across domains or ending
on a synchronizer's first stage. ``test_mode`` forces the clock gates' test
enable and bypasses the reset synchronizers. Mode ``func`` holds
``test_mode`` and ``scan_en`` at 0, mode ``shift`` holds both at 1 and runs
both clocks at 50 MHz.

Clock gates sit on the count units, the search lanes and the encoders, and on
every register group of 8 bits or more that loads under one enable. Each group
runs on its own ``tenc_clock_gate`` (instance ``u_gate_<group>``, clock
``<group>_clk``), with the former load condition as the gate's enable and no
hold multiplexer. The gate is open in every cycle in which the 1.0 register
loaded, so the registers hold the same values cycle for cycle. Nested gates
take the encoder's gated clock as their clock input.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - flops
     - enable
     - clock
   * - tenc_spill_queue
     - u_gate_first_word
     - first_word (32)
     - ``data_valid & ~data_second``
     - fabric_clk
   * - tenc_spill_queue
     - u_gate_buffer
     - buffer_data, buffer_last (2 x 65)
     - ``beat_push``
     - fabric_clk
   * - tenc_spill_queue
     - u_gate_spill_data
     - spill_tdata (64)
     - ``abort_load | buffer_pop``
     - fabric_clk
   * - tenc_refill_queue (each)
     - u_gate_input_beat
     - input_data, input_region (65)
     - ``accept``
     - fabric_clk
   * - tenc_refill_queue (each)
     - g_region_words[r].u_gate_skid_word
     - skid_word[r] (32)
     - ``arrive[r] & ((fill_valid[r] & ~pop[r]) | skid_valid[r])``
     - core_clk
   * - tenc_refill_queue (each)
     - g_region_words[r].u_gate_fill_word
     - fill_word[r] (32)
     - ``~(fill_valid[r] & ~pop[r]) & (skid_valid[r] | arrive[r])``
     - core_clk
   * - tenc_packer
     - u_gate_beat_units
     - beat_units (4 x 64)
     - ``take_token``
     - core_clk
   * - tenc_packer
     - u_gate_buffer_beat
     - buffer_beat (2 x 64)
     - ``buffer_push``
     - core_clk
   * - tenc_prob_store
     - g_read_data[m].u_gate_table_rdata
     - table_rdata[m] (48)
     - ``read_pending[m]``
     - core_clk
   * - tenc_ingest
     - u_gate_head_record
     - head_record (32)
     - ``(pop & next_valid) | ((pop | ~head_valid) & push)``
     - core_clk
   * - tenc_ingest
     - u_gate_next_record
     - next_record (32)
     - ``push & head_valid & ~pop``
     - core_clk
   * - tenc_ingest
     - u_gate_pack_token
     - pack_token, pack_end, pack_count, pack_discard (30)
     - ``pop & (is_token | is_eof)``
     - core_clk
   * - tenc_search_report
     - u_gate_band_flags
     - band_flags (33)
     - ``state == WAIT``
     - core_clk
   * - tenc_search_report
     - u_gate_value_low, u_gate_value_high
     - value_low, value_high (48 each)
     - ``state == MERGE_LOW``, ``state == MERGE_HIGH``
     - core_clk
   * - tenc_output_arbiter
     - u_gate_spare
     - spare_data, spare_id, spare_last, spare_bytes, spare_abort (38)
     - ``~port_free & grant_valid & ~spare_valid``, or reset
     - core_clk
   * - tenc_header_port
     - u_gate_hdr
     - hdr_data, hdr_last (17)
     - ``(!hdr_valid || pop) && (spare_valid || push)``, or reset
     - core_clk
   * - tenc_header_port
     - u_gate_spare
     - spare_data, spare_last (17)
     - ``!spare_valid && push && hdr_valid && !pop``, or reset
     - core_clk
   * - tenc_token_fetch (nested)
     - u_gate_entry
     - token queue entries (4 x 83)
     - ``push | (|write_low) | (|write_high)``
     - encoder gated clock
   * - tenc_byte_packer (nested)
     - u_gate_queue_entry
     - queue_entry (4 x 10)
     - ``event_valid``
     - encoder gated clock

The enables of the ingest records, the arbiter spare and the header port take
``tok_valid``, ``part_ready`` and ``hdr_ready`` straight from the ports. The
gates of groups with an asynchronous reset also open while the reset is
asserted, because a reset held from time zero has no edge in a two-state
simulation. The reset still acts without a clock.

The synchronizers, the reference pipe, the refill port's buffers (whose load
conditions are high whenever the port is idle) and registers that load in every
cycle are not gated.

Outline
-------

The outline was set at RTL freeze, on the RTL of commit ff20190. Utilization
is the standard-cell area over the core area less the macro area, and the
outline is sized for 51% on the base netlist, so that the final drop (about
8% more logic) lands near 55%. We count the placed cells before the clock
tree, with scan, tie cells and repair buffers, and add an allowance for the
tree, the hold cells and the repair after the tree.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - synthesized cell area
     - 765,432 um2
     - base netlist, ff20190
   * - placed cell area L
     - 968,403 um2 (49,609 cells)
     - placement with the flow of 1ed40a5
   * - tree, hold and repair allowance T
     - 60,000 um2
     - 58,752 um2 measured after the tree in the same run
   * - macro area M
     - 1,267,101 um2
     - 7 x 685.49 x 219.77 um and 3 x 596.48 x 118.78 um
   * - core area A = (L + T) / 0.51 + M
     - 3,283,577 um2
     -
   * - height H = sqrt(A / 2), in rows of 3.78 um
     - 1,281.42 um (339 rows)
     -
   * - width W = 2 H, in sites of 0.48 um
     - 2,562.72 um (5,339 sites)
     -

The core of 2,562.72 x 1,281.42 um holds L + T at 51.0%. Below about
0.54 mm2 of placed logic a 2:1 core would be narrower than a row of three
macros (the floorplan notes, Outline, give the floor). The base netlist
places 1.03 mm2 with its allowance, well above that floor, so the rows keep
three macros each.

From RTL freeze on, every change to ``rtl/`` names its reason in the commit
message: a report, a review finding or a failing test.


Size
----

The plan estimated about 30,000 placed instances for the base and 32,500
with the drop. Built with one search lane, the smallest the requirements
accept, the base synthesizes to 41,024 cells and ends with 54,089 placed
instances (route-07, ``make size_report`` on the final database). We take
these measured figures as the size of record. The estimate was low mainly on
the flops: 8,940 of them, every one a scan flop with a reset pin, carry 54% of
the cell area, and a flop without a reset needs a tie cell for that pin.

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - area (um2)
   * - logic from synthesis
     - 31,811
     - 327,528
   * - flops, all with scan
     - 8,940
     - 568,397
   * - clock gates
     - 9
     - 278
   * - clock tree (buffers, balancing, taps, dummy loads)
     - 2,312
     - 53,158
   * - hold cells
     - 440
     - 7,185
   * - repair buffers (fanout, wire, port and SRAM-pin buffers)
     - 7,500
     - 70,301
   * - tie cells
     - 3,017
     - 21,896
   * - antenna diodes
     - 60
     - 327
   * - placed instances
     - 54,089
     - 1,049,070

The drop adds 1,823 synthesized cells (+4.4%) and 1,016 flops, for 7.4% more
synthesized area (42,857 cells). With the tree, ties and repair in the base's
proportion to the synthesized cells, it should end near 56,500 placed
instances, and its cell area near 1,127,000 um2, which is 55.9% of the base
outline less the macros.
