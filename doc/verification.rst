TENC verification
=================

The top-level testbench ``tenc_tb`` drives ``tenc`` at its ports only and
checks every output against a reference model written from the
specification and the interface notes. It plays the token source, the header
writer, the partition consumer and the outside memory controller.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - tb/tenc_model_pkg.sv
     - reference model: counting, branch counts, new probabilities, cost
       table from its formula, savings and decisions, report words, spill
       units and beats, and the boolean encoder of RFC 6386 section 7.3
   * - tb/tenc_stim_pkg.sv
     - record generators: VP8-ordered blocks by macroblock row, table loads,
       the every-node frame
   * - tb/tenc_tb.sv
     - clocks, resets, port drivers and monitors, the controller model, the
       runs

The model takes every record in the cycle the token port accepts it, so
table loads, mode records and updates of earlier frames reach it in the same
order as the block. At each end-of-frame record it runs the search on its own
tables and counts, writes the expected report, updates its table, and codes
each partition's bools with the RFC encoder to give the expected bytes.

We check the model itself at the start of every run, before any traffic:

- the cost table at p = 1, 64, 128 and 255 (2048, 512, 256 and 1);
- the encoder's bytes for no bool (00 00 00 00), one 1 at 128 (80 00 00 00)
  and eight 1s at 128 (fe 02 00 00), worked out by hand from the RFC code;
- a carry through a written 0xff byte;
- new probabilities at 3:1, 0:5 and 0:0, and three savings decisions.

What every run checks
---------------------

- Every header word, with ``hdr_last``, against the model's report.
- Every partition word: its partition, bytes, ``part_bytes`` (3 on every word
  but the last) and ``part_last`` against the model's bytes.
- Every spill beat, TDEST and TLAST against the model's units and beats.
- The AXI4-Stream rules on the header, partition and spill ports: once valid
  is high, valid and payload hold until the handshake (a reset of the port's
  own domain excepted).
- ``ref_out`` equals ``ref_in`` of two ``core_clk`` cycles earlier in every
  cycle, across both resets, with ``ref_in`` random every cycle.
- No control output (``tok_ready``, ``part_valid``, ``hdr_valid``,
  ``spill_tvalid``, ``refill_tready``) is high while its domain is in reset.
  Outputs are judged only after the reset has been low for a full cycle, so
  the bench also runs on netlists started from random flop states.
- After each core reset the first record is waiting when ``tok_ready``
  rises, so it is accepted in the first ready cycle, and ``tok_ready`` stays
  low for at least the 512-cycle sweep. After each fabric reset
  ``refill_tready`` must rise within 16 fabric cycles of the release (the RTL
  takes 7). No refill beat can be offered in that first cycle, because the
  controller has just discarded every frame it held.
- A watchdog ends a run at 4 ms of simulated time or after 40,000 core cycles
  without a transfer.

Inputs are driven from time 0 (``scan_en``, ``test_mode`` and ``scan_in``
at 0). ``core_clk`` takes its period from ``+period_ns`` and ``fabric_clk``
runs at 10 ns with a 3.3 ns offset.

Memory controller
-----------------

The controller stores the spilled beats of each frame by TDEST and returns
them unchanged. It learns each frame's partition count from the model, since
the ports do not carry it. It keeps the rules of the interface notes: no
beat of frame N+1 before the TLAST of every partition of frame N, single
beats alternating between even and odd partitions while both have beats
stored, and runs of at most 128 beats within a pair. Three orders are used:

.. list-table::
   :header-rows: 1

   * - order
     - refill start
     - within a pair
   * - alternating (default)
     - as soon as a beat is stored
     - single beats in turn
   * - serial
     - when every partition of the frame is stored
     - runs of exactly 128 beats
   * - interleaved
     - as soon as a beat is stored, with random gaps
     - random runs of 1 to 128 beats

On a fabric reset the controller discards every frame it holds. On an abort
end beat it finishes every refill partition that it has started or is
offering, up to its TLAST, and discards the rest. The abort end beat closes
its spill partition, so a started refill partition whose spill was cut short
ends with that beat.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``+test=workload``
     - five inter frames of four partitions, 2,000 to 2,800 tokens each and
       about 1.65 bools a token, tokens in bursts at up to one a cycle, light
       stalls on every port
     - prints ``FIGURE search_cycles``, ``FIGURE search_lanes`` and
       ``FIGURE bools_per_cycle`` on frame 2, whose end of frame is sent
       only after frame 1 has left the partition port
     - R3, R13, activity for power
   * - ``+test=key_frame``
     - a default coefficient table load right behind an end-of-frame record,
       a mode record at the release after the next end of frame, and a mode
       record after the first token of a frame
     - each frame keeps the mode it took at its first well-formed token, reports and
       partitions use the right table
     - R1, mode change
   * - ``+test=refill_serial``
     - serial refill order, a two-partition frame between four-partition
       frames, partitions of more than 128 beats
     - prints ``FIGURE bools_per_cycle_two_partitions``
     - R2, R12
   * - ``+test=refill_interleaved``
     - interleaved refill order with gaps, 20% spill stalls
     - as above
     - R2
   * - ``+test=fabric_reset``
     - fabric reset while a frame waits for or runs its search with its last
       beats held in the spill queue; later a fabric reset while one frame
       waits for its refill and the next is being ingested
     - the ingested frame reports 0x8000 and closes each partition with one
       ``part_abort`` word; a partition whose end beat was still in the spill
       queue must end with ``part_abort``, after a prefix of its bytes; later
       frames are coded right after the coefficient table is loaded again
     - R4, R5
   * - ``+test=core_reset``
     - core reset in mid-traffic; later a core reset when a whole frame is
       spilled and its refill has started on partition 0 only; then four
       core resets 0, 1, 2 and 3 cycles after an end-of-frame record was
       accepted
     - held spill beat completed, one abort end beat on each open TDEST (or
       TDEST 0), the 512-cycle sweep, tables reloaded, and nothing of the old
       frame coded into the next; a frame cut off at its end of frame gives
       no report and no partition word
     - R4, R5
   * - ``+test=every_node``
     - flat table with update probability 1 and a frame with every token in
       every context but one, then a frame with no token, then a frame with
       update probability 255; then, at a flat table, a paired frame and four
       frames of short partitions (below)
     - report length against the model and the 672-word bound, the empty
       context reports no flag; in the paired frame neither partition of a
       probability copy finishes before the other has sent half of its bytes
     - R6, R9, R11, copy sharing, flush
   * - ``+test=malformed``
     - every kind of malformed record mixed into a frame, including a
       malformed token as a frame's first record
     - nothing changes: reports, bytes and spill beats equal the model's,
       which drops the records
     - malformed records
   * - ``+test=stalls``
     - 40% stalls on ``part_ready``, which also falls for blocks of 16 to 256
       cycles (a block starts with 1% chance a cycle), 50% on
       ``spill_tready``, interleaved refill, and 1,500 cycles with the spill
       stream stopped in mid-frame; ``hdr_ready`` takes a new pattern with
       each report: 40% stalls, toggling every cycle, and single ready cycles
       with 1 to 15 low cycles between them
     - ``tok_ready`` falls with the spill queue full and no record is lost;
       the byte queues of the encoders fill, so the bool pipelines stall
     - full queues, port stalls

Coding corner frames
~~~~~~~~~~~~~~~~~~~~

The last five frames of ``+test=every_node`` hold only DCT_EOB tokens, taken
in turn from the 66 contexts that can hold one, so neighbouring tokens never
share a probability word. The coefficient table is 128 everywhere and the
update probability 255. No context gets more than 12 tokens in a frame, so the
savings of node 0 (at most 12 x 255) stay below the update cost of 4,095, no
probability changes, and each report is 96 zero flag words.

- The paired frame gives partitions 0 and 2 the same 180 tokens, and
  partitions 1 and 3 another 180. Each bool needs its own probability word,
  so both encoders of a copy ask for a word in nearly every cycle. Under
  round-robin grants they move in step, and the run fails when a partition
  finishes while its partner has sent less than half of its bytes.
- The four short frames give every encoder 7, 8, 15 and 16 tokens in turn.
  These shift out 6, 7, 14 and 15 bits, so the flush starts one or two bits
  short of the first or second byte. Every partition must be four bytes.

Level tenc_m1
-------------

The level ``tenc_m1`` is the base with the no-update bit (specification,
No-update frames). Its bench is this one with a patch
(``eco/tenc_m1/tb.patch``), which ``make m1_source`` applies to the copy of
the sources that carries the level's RTL patch. The base keeps the bench as
it is, so its runs never set bit 4 of a mode record.

The model takes the no-update bit with the partition count when a frame
opens. In a frame with the bit it takes every decision of the search as no
update and counts the entries that would have updated without the bit (held
back). In a frame without the bit it counts the entries that update. After a
core reset the model's mode is one partition with both bits clear, as the
specification states. The base's model keeps its mode across a core reset.

Every frame of the new tests that has tokens also carries 100 tokens in
context 1 of chroma band 7, all ZERO while node 0 of that context is at 128
or above and all DCT_EOB while it is below. They move the node to the other
end of its range and save more than three update costs, so a frame without
the bit always updates something. A run fails with a ``stimulus:`` line when
a frame takes another bit or partition count than its test meant, or when
the bit decides nothing in it (no entry held back with the bit, or none
updated without it).

Runs of tenc_m1
~~~~~~~~~~~~~~~

The sign-off command takes at most 12 runs a bench, so each new run names
several tests (``+test=no_update_frame,no_update_alternate``). Every test
after the first starts from the default traffic settings and a reset of the
whole block. The first nine runs are those of the base.

.. list-table::
   :header-rows: 1

   * - run
     - test
     - checks
   * - ``+test=no_update_frame,no_update_alternate``
     - ``no_update_frame``
     - The every-node frame at update probability 1 with the bit set must
       report 96 zero flag words, the same tokens without the bit must then
       update exactly the entries held back, and the token port must be held
       no longer for the first frame than for the second and at most
       1,056 / L + 64 cycles, after which the margin frames (below) repeat
       the pair.
   * -
     - ``no_update_alternate``
     - Eight frames back to back, whose bit (1, 0, 1, 1, 0, 0, 1, 0) and
       partition count (4, 4, 2, 4, 1, 4, 4, 2) change from frame to frame,
       each wait in the descriptor queue behind a frame whose refill is held,
       and each must take its own bit.
   * - ``+test=no_update_bad_count,no_update_core_reset``
     - ``no_update_bad_count``
     - Mode records with a partition count of 0, 3, 5, 6 or 7 must be
       dropped with their bit, set or clear, and unused payload bits,
       opcodes 4 to 7, a malformed first token, a mode record after a
       frame's first token and a frame without tokens must leave the bit as
       the mode rule says.
   * -
     - ``no_update_core_reset``
     - Three core resets in mid-frame with the bit set are followed by a
       mode record with the bit set, one with it clear and none at all (one
       partition, bit clear), a fourth comes one cycle after the end of
       frame of a no-update frame, and a fabric reset alone must leave the
       pending bit as it was.
   * - ``+test=no_update_random``
     - ``no_update_random``
     - Sixteen frames with the partition count, both bits and the unused
       payload bits drawn at random, with dropped mode records, mode records
       after a frame's first token, frames without tokens, frames back to
       back and from an idle block, interleaved refill and 10% stalls on the
       partition, header and spill ports, must each take the mode that the
       rule gives.

The margin frames of ``no_update_frame`` start from a flat table of 128.
Node n of margin context k (22 contexts, n = k mod 11) gets 41 tokens on its
0 branch and 77 on its 1 branch, which save 2,052 against an update cost of
2,048 at u = 128 and 2,054 at u = 129. The first 11 contexts keep u = 128
and update, the other 11 get u = 129 and do not, so the lowest bit of every
update probability decides. One more context (type 3, band 6, context 2)
updates nodes 0 and 6 at u = 1, which puts node 6 in the second value of a
report word (q of 85 and 192).

What the bench cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~

While the tests were written we found three changes of the RTL that the
ports cannot show. No test covers them:

- In the frame control, the multiplexer that moves the bit of the second
  queue entry forward, and the source of ``search_no_update``, could take
  the ingest's bit of the last frame (``frame_no_update``) instead. The
  token port is held until each frame's search, so the ports show no
  difference.
- The reset values of ``started_no_update``, ``entry_no_update`` and
  ``search_no_update`` are always overwritten before they are used.
- The bit of a frame without tokens has no effect, because such a frame
  updates nothing anyway. The bench checks only that the model took it.

Revision tenc_pr
----------------

The revision ``tenc_pr`` adds the partition-resilient update mode to
``tenc_m1``, so it carries the no-update bit too. Its bench is this one with
the patch of ``tenc_m1`` and then its own (``eco/tenc_pr/tb.patch``), which
``make pr_source`` applies to the copy of the sources that carries both RTL
patches.

The model takes the resilient bit with the partition count when a frame opens.
Its search works out two decisions for every entry, its own (S > U) and its
group's, from the sums of S and of U over the three contexts of the type,
band and node. The report and the tables follow the frame's own mode. With
the no-update bit also set, the model holds back every decision of the
resilient mode and counts those that would have updated. For each frame the
model also counts what the runs must reach:

- entries that their group carries along or holds back against their own
  decision, carried contexts without tokens, and carried node 0 of the
  contexts that skip the end-of-block branch;
- groups whose savings sum equals their cost sum;
- whether the report depends on the mode at all;
- in each partition, bools coded at entries that took a new probability, and
  at entries whose new probability was written to copy 0 and not taken.

A run fails with a ``stimulus:`` line when one of its frames misses the case
it was built for, so a change of the generators cannot empty a run unseen.

Note that three contexts where no context pays alone and the sum pays cannot
occur, because S_0 + S_1 + S_2 > U_0 + U_1 + U_2 needs S_c > U_c for at least
one c. We use the nearest case instead: one context pays alone, the other two
do not, and all three update.

Runs of tenc_pr
~~~~~~~~~~~~~~~

The first nine runs are those of the base. The three resilient runs of
release 1.1 now carry the no-update tests too, under new names:

.. list-table::
   :header-rows: 1

   * - run
     - test
     - checks
   * - ``+test=resilient_groups,no_update_resilient,no_update_frame``
     - ``resilient_groups``
     - Hand-built groups must reach every case of the resilient decision in
       one frame, and the repeat of that frame must update nothing.
   * -
     - ``no_update_resilient``
     - The hand-built groups with both bits set must report 96 zero flag
       words, the same groups with the resilient bit alone must then update
       exactly the entries held back, with the token port held no longer for
       the first frame, and six generated frames follow with the two bits in
       every combination.
   * -
     - ``no_update_frame``
     - As on ``tenc_m1``, with the resilient bit clear.
   * - ``+test=resilient_modes,no_update_alternate,no_update_bad_count``
     - ``resilient_modes``
     - Eight generated frames back to back, with the resilient bit changing
       and mode records where the mode is taken or must not be, must each
       take the expected bit and report differently in the two modes.
   * -
     - ``no_update_alternate``
     - As on ``tenc_m1``.
   * -
     - ``no_update_bad_count``
     - As on ``tenc_m1``.
   * - ``+test=resilient_every_node,no_update_core_reset,no_update_random``
     - ``resilient_every_node``
     - The every-node frame with the resilient bit set must give the
       model's report length, and a core reset must clear the bit.
   * -
     - ``no_update_core_reset``
     - As on ``tenc_m1``.
   * -
     - ``no_update_random``
     - As on ``tenc_m1``, where the resilient bit drawn for a frame now
       decides the frames without the no-update bit.

The resilient tests in detail:

.. list-table::
   :header-rows: 1

   * - test
     - drives
     - checks beyond the common ones
   * - ``resilient_groups``
     - flat table of 128, update probability 128, and groups of ZERO tokens
       built by hand (a context with n of them saves 255 n at nodes 0 and 1
       against 2,048 a context); the same frame twice with the resilient
       bit set, then once with it clear on a fresh table
     - every case above is reached in the first frame: a group that pays
       with two contexts that do not pay alone, a context that pays alone in
       a group that does not, a context without tokens, node 0 of a skipping
       context, a group at exactly its cost and one a token above it; every
       partition codes bools at updated and at restored entries; the second
       frame updates nothing, which holds only if copy 1 took the updates;
       nodes 6, 8 and 10 give the second value of a report word
   * - ``resilient_modes``
     - eight frames of generated traffic back to back with the resilient
       bit set, clear, set, clear, set, set, set, clear and no table load
       between them; a mode record dropped for its partition count, one
       after a frame's first token, a malformed first token, a frame without
       tokens; each generated frame adds 60 tokens to context 1 of chroma
       band 7, all DCT_EOB or all ZERO in turn, so that node 0 of that band
       updates
     - every frame takes the expected bit and partition count, and every
       frame but the empty one reports differently in the two modes; prints
       ``FIGURE search_cycles`` and ``FIGURE search_lanes`` for frame 6 (bit
       set, end of frame sent after frame 5 left the partition port) and
       fails above 1,056 / L + 64
   * - ``resilient_every_node``
     - the every-node frame at update probability 1 with the resilient bit
       set, a frame without tokens, a generated frame at update probability
       255, header stall patterns and 20% ``part_ready`` stalls; then a core
       reset with the bit set and a frame of the hand-built groups with no
       mode record
     - the report of the every-node frame has the model's length, at least
       640 and at most 654 words; the frame after the core reset is searched
       with the bit clear, in one partition

``+test=key_frame`` sends one frame with the resilient bit set, so on
``tenc_pr`` that frame is searched in the resilient mode.

In release 1.1, with the resilient bit set, the three resilient tests and
``+test=key_frame`` failed on the base RTL at the first header word that
differs, as they should. On a scratch copy of the model held to the base
decision, all nine base runs passed on the base RTL, and the three resilient
tests failed only on their ``stimulus:`` lines for the frame modes.

Results of release 1.2
----------------------

We ran the bench, coverage and mutants of the sign-off command on each level
(``signoff run ... --only lock,design,bench,coverage,mutants``), the two ECO
levels on their copies from ``make m1_source`` and ``make pr_source``. The
base's RTL and bench are those of release 1.1, so its coverage and mutants
were not run again.

.. list-table::
   :header-rows: 1

   * - check
     - tenc
     - tenc_m1
     - tenc_pr
   * - bench
     - 9 of 9 runs pass
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - coverage, lines
     - not run
     - 99.45% (1,990 of 2,001)
     - 99.46% (2,041 of 2,052)
   * - coverage, branches
     - not run
     - 98.68% (823 of 834)
     - 98.71% (842 of 853)
   * - mutants, all modules
     - not run
     - 28 of 30 caught, 4 others proved equivalent, 2 set aside
     - 28 of 30 caught, 4 others proved equivalent, 2 set aside
   * - mutants, control logic
     - not run
     - 17 of 20 caught
     - 17 of 20 caught

The workload's stimulus is unchanged on every level, with 11,217 tokens and
3.043 bools a cycle, and every level prints ``FIGURE search_cycles 1068``
with one lane (bound 1,120). In ``no_update_frame`` the token port was held
1,066 cycles for the no-update frame and for the same frame without the bit,
on both ECO levels. The drop's resilient every-node frame reports 654 words.

The five survivors of the standard draw are the base survivors listed under
Mutant survivors, on both ECO levels. None of them is in logic that the
no-update bit or the resilient mode adds. The one in the ingest
(``frame_end`` without reset) is base logic that the patches leave as it
was.

The new tests were not run on a netlist by hand. The sign-off run of each
level runs the bench on its own netlist.

Extra mutant draws
~~~~~~~~~~~~~~~~~~

To reach more of the changed lane logic we also ran the mutant draws with
bench seeds 2, 3 and 4, on the drop in release 1.1 and on ``tenc_m1`` in
release 1.2.

On the drop, seed 4 left a survivor in ``tenc_search_report`` (the second
value of a word taken from half 1 with bit 0 stuck at 1), which the value
groups of ``resilient_groups`` now catch. Two survivors of seed 4 remain in
the search lane:

- ``decide_valid && !resilient`` stuck at 1 as the enable of the
  per-context flag write. In the resilient mode the joint write rewrites all
  33 flags of a type before its band word goes out, and the lane does not
  return to that type until the next band. We held a copy of the flags as the
  fault writes them against the real ones at every flag write, by an
  assertion over all 12 runs of release 1.1 on a copy of the RTL. They never
  differed, and the assertion fails when the copy is damaged.
- ``upper_full`` loaded in every phase. The flag only marks a sum past
  2^24 - 1, which no frame of the bench reaches.

The other survivors of those draws are in logic that the drop of release
1.1 did not change (count bypass, frame control, spill queue, reset
synchronizers, queue link, token fetch, refill port), and are not answered
here.

On ``tenc_m1`` the draws left two survivors in the search lane that no test
covers. ``upper_full`` loaded in every phase needs a count above 2^24, as on
the drop. ``decide_valid`` stuck at 1 as the condition of the flag write only
rewrites flags that are stale. Seed 3 also left bit 8 of the lane's
``update_word`` stuck at 1, and seed 4 the same report survivor as on the
drop. The margin frames and the node 6 context of ``no_update_frame`` aim at
these two, but they were added after the three draws, which were not
repeated. The other survivors are in units that the level does not change.

Checks of our own
-----------------

The sign-off command judges the bench, coverage, mutants, equivalence,
crossings, timing, the layout and the decks. Our own scripts cover what it
does not measure, and each has a damaged input on which it must fail.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - what it holds
     - failing case
   * - floorplan
     - ``check_floorplan``
     - utilization with the tree allowance, outline floor, macro rows and
       orientations, stack gap, keep-outs, pin sides, routing layers, chains
     - ``check_floorplan_bad``: copy 0 turned and the update table lowered
       onto it
   * - four-state
     - ``four_state``
     - no control output unknown after reset (Icarus, RTL as Yosys
       elaborates it)
     - ``four_state_bad``: the count unit without its ``count_ready`` reset
   * - scan shift
     - ``scan_shift``, ``scan_shift_final``
     - a pattern shifts through every chain in exactly its length, on the
       placed and on the final netlist
     - ``scan_shift_bad``: one link of chain 3 cut
   * - final utilization and clocks
     - ``check_final``
     - utilization of the final database at most 60%, and for each clock the
       spread of register clock arrivals at most 0.40 ns and the latest
       arrival at most 4.0 ns, at the slow corner with the sign-off
       extraction
     - ``check_final_bad``: fill cells swapped for decap cells and eight
       delay cells ahead of one register's clock pin

   * - unit benches
     - ``units``
     - each unit bench under ``tests/units`` (count unit, packer, queues,
       front end, coder, search, probability store) ends with its pass
       line; the queue bench's case ``refill_restart`` sends the next
       frame's first refill beat 0 or 1 fabric cycles after the TLAST that
       closes the last refill partition left open by a core reset, and
       every word of that frame must reach its region
     - ``units_bad``: the refill queue with its room flags, input beat
       register and reserve pointers on the registered drop decision; the
       two runs without an idle cycle must fail

``make signoff`` runs the command and then these checks on the final
database. CI runs the unit benches but the search bench, whose two builds
take about 13 minutes. TENC is one flat level, so its flat timing is its own timing, and
no timing across a hierarchy is left to check. The drop's idle and 720p30
power (``make pr_power_states``) also runs in ``make signoff`` now, on the
drop's own final netlist.

Mutant survivors
----------------

The mutant check of the sign-off command left the survivors below. Four are
now caught by the checks added for them. The other three change nothing that
the ports show in functional mode, for the reasons given after the table.

.. list-table::
   :header-rows: 1

   * - survivor
     - answered by
   * - ``tenc_header_port``: ``hdr_last`` not loaded from the spare entry
     - single ``hdr_ready`` cycles in ``+test=stalls``, which send the last
       word of a report through the spare entry
   * - ``tenc_prob_store``: ``favor[1]`` stuck at 0, so encoder 1 wins every
       tie with encoder 3
     - the paired frame of ``+test=every_node``
   * - ``tenc_range_coder``: ``bytes_made`` of encoder 3 also counts a byte
       at the flush bool
     - the short frames of ``+test=every_node``
   * - ``tenc_range_coder``: ``split_shift`` of encoder 0 loads while the
       byte queue is full
     - ``part_ready`` blocks in ``+test=stalls``
   * - ``tenc_queue_link``: ``fabric_idle_seen`` set instead of cleared when
       the core side starts
     - not visible
   * - ``tenc_ingest``: ``frame_end`` without reset
     - not visible
   * - ``tenc_token_fetch``: ``flight1_valid`` of encoder 2 inverted in
       ``fetch_busy``
     - not visible
   * - ``tenc_pkg``: bit 0 of the token stuck at 0 in ``has_extra``
       (``token >= TOKEN_CAT1``), in encoder 3's fetch
     - not visible: clearing bit 0 maps 6 and 7 to 6 and every token below 6
       to a token below 6, so the comparison never changes
   * - ``tenc_token_fetch``: the load condition of ``queued_entry`` (a later
       draw, after the fetch was restructured)
     - the coder unit bench, whose store stalls grants; the top-level bench's
       grants rarely stall, so it still misses this one

- ``fabric_idle_seen`` is read only together with ``core_idle``. The two
  ways in which ``core_idle`` is set, the core reset and the fabric-idle
  branch, also write the flag, with the same value in both versions. The
  value written when the core side starts is therefore never read. A Yosys
  induction proof of the module alone (``sat -tempinduct``, one clock)
  agrees.
- A flop without reset keeps loading ``pop & is_eof`` during a core reset.
  The record buffer is in reset, so ``pop`` is low and ``frame_end`` clears
  at the first ``core_clk`` edge of the reset. The internal reset lasts at
  least two edges because it is released through the synchronizer, so the
  frame control is still in reset at that edge. Only a reset pulse shorter
  than one cycle with ``test_mode`` high would show it. The resets after an
  end-of-frame record in ``+test=core_reset`` cover the legal case.
- ``fetch_busy`` only enables the encoder's clock gate. Whenever
  ``flight1_valid`` is high the encoder also has a partition in flight, so
  the fault only opens the gate more often, while the encoder is idle. On
  such an edge an idle encoder changes only pipeline data that is loaded
  again before it is used. We checked the first point with an assertion
  over all runs on a copy of the RTL.

Limits of the bench
-------------------

- With update probability 1 every change of probability is sent, but node 0
  of the 27 contexts that skip the end-of-block branch never has a branch
  count and type 0 band 0 never has a token, so the largest report that a
  legal frame can give is 627 words. The every-node frame, which also leaves
  one context empty, reaches 621.
- Whether a frame caught in flight by a fabric reset was searched depends on
  timing, so its report may be the abort word or the full report, and the
  bench accepts both. A partition that had all its beats spilled may also
  finish normally. The coefficient table is loaded again before the next
  frame in either case.
- The bench cannot see whether the count banks were swept, only that
  ``tok_ready`` stays low for 512 cycles and that later frames are right.
- Token records are generated with unused extra bits and the sign of EOB
  and ZERO at zero. The specification now says that the units carry them as
  received, and the bench does not yet drive other values.

Clock gating of release 1.1
---------------------------

Release 1.1 puts a ``tenc_clock_gate`` on each register group that loads
under one enable, and no longer selects a count bank for a token read whose
count the same-address bypass replaces. Every register keeps its 1.0 name.
Three checks show that nothing else changed: a formal comparison of each
changed module with its 1.0 RTL, a scan clock test, and a lockstep
simulation of both releases under the locked testbench.

Equivalence with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv`` compares every RTL module whose file differs from release
1.0 (commit 47c640e) with its 1.0 RTL, each flattened below it. The table
below is that of release 1.1. The refill queue has since been mended (a
beat right after the last open refill partition's TLAST after a core
reset), so it now differs from 1.0 by more than its gates, and ``make
equiv`` must fail on it. Only that module's comparison was run again
(``make equiv_tenc_tenc_refill_queue`` at e13da7f): it failed with 20
unproven points, all on ``beat_space``, ``input_valid_n``,
``input_second_n`` and ``reserve_pointer_n``, the room flag, input beat
register and reserve pointers that the mend changed. The other modules and
the flat top level were not run again. Both sides
are elaborated by ``read_slang`` with ``tenc_clock_gate`` as a black box.
``tests/equiv/gate_to_enable.py`` then turns every flop clocked by a gate's
``gated_clk`` into a flop on the gate's ``clk`` with the gate's enable as
load enable. Nested gates are followed to their root clock and their enables
are ANDed. This is the gate's function with ``test_mode`` at 0, where the
latch holds the enable of the low phase. Yosys then runs ``equiv_make``
(registers and wires matched by name), ``equiv_simple -seq 4``,
``equiv_induct -seq 4`` and ``equiv_status -assert``. An unproven point, a
time-out (one hour) or a comparison that does not run is a failure.

The SRAM wrappers are replaced on both sides by the models in
``tests/equiv/sram_models.sv``, which must not differ from 1.0 themselves:

- Every write (strobe, address, masked data and byte mask) and the address
  in every cycle are compared as outputs.
- The output register loads a fresh read value on each read and holds
  otherwise, as the macro's DOUT does. The read value is one free input
  shared by both sides, which is sound because the address and every write
  are equal.
- The selects and the output registers themselves are never matched, so a
  read that 1.1 drops passes only if no compared register or output ever
  uses its data.

The count unit needs more than this, because several of its registers load
in every cycle whether their stage is valid or not. ``tests/equiv/apart.txt``
lists them with reasons. ``read_data`` and its flags, and the sum wires, are
left unmatched. ``write_data``, ``older_data`` and ``oldest_data`` are
compared only while their valid is high, which gives the induction that
condition. The ``search_data`` output of the module is compared only while
``search_data_valid`` is high.

.. list-table::
   :header-rows: 1

   * - module
     - result
   * - tenc_bool_encoder, tenc_byte_packer, tenc_header_port, tenc_ingest,
       tenc_output_arbiter, tenc_packer, tenc_prob_store, tenc_refill_queue,
       tenc_search, tenc_search_report, tenc_token_fetch
     - proved
   * - tenc_count_unit
     - proved, with the registers of ``apart.txt`` left apart
   * - tenc_spill_queue
     - failed on the first gated RTL (64 unproven points, every bit of
       ``spill_tdata``), proved once ``spill_tdata`` got its own gate
   * - tenc
     - failed: stopped after 25 minutes in ``equiv_simple``, undecided

``tenc_spill_queue`` differed at its port. In the first gated RTL the gate of ``spill_tlast``,
``spill_tdest`` and ``spill_tdata`` opens in fabric reset (``~fabric_rst_n``
in its enable), so that the reset of the first two reaches them in a
two-state simulation. ``spill_tdata`` has no reset and shares that gate, so in
1.1 it loads ``buffer_data[buffer_read]`` during every fabric reset, where
1.0 held its last beat. The port then shows a different TDATA from the
reset until the next beat or abort, always while ``spill_tvalid`` is low.
The AXI4-Stream rules make this a don't-care, but it is a change in a port
value, so the check failed. The lockstep run ``+test=fabric_reset`` showed
the same case (below). The RTL now gives ``spill_tdata`` a gate of its own
without the reset term, and the module proves.

The flat top level cannot be decided in the time given. It also cannot
prove as it stands, because it contains the spill queue and because the lane
registers of the search load stale bank data, as the lockstep run shows. The
comparison with boxed units below keeps the top small.

``make equiv_pair`` runs the same method on a small pair in
``tests/cases/`` (nested gates and a prefetch read that is dropped), and it
proves. ``make equiv_bad`` must see each damaged input fail: the pair with
an enable term dropped, with an enable inverted, and with a read dropped
whose data is used, then the 1.1 token fetch with one term of its entry gate
dropped, and the 1.1 count unit with a bypass test that compares only eight
address bits, so that it drops a read that is needed. All five fail (8 to
100 unproven points each), the last one at the write data of the bank.

Top level with boxed units
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv_top`` compares the top level with the 13 changed units of the
table above as black boxes on both sides. Three of them sit inside others
(the token fetch and byte packer in the encoder, the report in the search),
so 17 instances remain at the top, and they become ports:

- Every input of a unit is compared as an output of the top, except
  ``test_mode``, which every unit proof reads low.
- Every output of a unit is an input of the top, one value shared by both
  sides, because the unit proof shows that both versions give the same
  outputs for the same inputs.
- An output that ``apart.txt`` qualifies (``search_data`` of the count unit)
  takes a value of its own on each side while its valid is low.
- Both sides must list the same instances with the same parameters.

The comparison therefore covers the logic and wiring between the units,
with the unchanged modules of the top (reset synchronizers, reference pipe,
frame control, refill port) flattened into it. It does not look inside a
unit, so it stands for the block only together with the unit proofs, which
``make equiv_top`` runs as well. The four encoders differ by ``INDEX``, so
their unit is also proved at INDEX 1 to 3.

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - the 13 unit proofs
     - proved
   * - tenc_bool_encoder at INDEX 1, 2 and 3
     - proved, about 220 s each
   * - tenc with boxed units
     - failed, 3,621 of 3,877 points proved and 256 unproven, in about 10 s
   * - the same with the ``fill_pop`` connections of the two refill queues
       swapped (``make equiv_top_bad``)
     - failed as it must, at the ``fill_pop`` inputs of both queues (260
       points unproven)

The 256 unproven points are the 128 bits of ``bank_data`` between the four
count units and the search, counted once at the top's wire and once at the
search's input. The count unit's proof compares ``search_data`` only while
``search_data_valid`` is high, so each side gets its own ``bank_data`` while
the valid is low. The search's proof, however, takes ``bank_data`` as equal
in every cycle. Closing the gap needs an assumption on the environment, that
``bank_data_valid`` follows the search's reads, and an invariant that the
lane flushes the stale data. Nothing proves either today, so ``make
equiv_top`` fails and stays a listed miss.

Scan clocks
~~~~~~~~~~~

``make gating_scan`` runs ``tenc`` (Verilator) with ``test_mode`` high and
the block idle after reset, with a model of the kit's gate cell that counts
its edges. Over 64 ``core_clk`` cycles every gate must pass every edge of
its clock, and the number of gates that report must equal the number of
``tenc_clock_gate`` instances that Yosys finds. The result on 1.1 is 44 of
44 gates, none failed, and no gate had its enable high throughout, so the
test pin opened every one of them. ``make gating_bad`` ties the test pin low
in the token fetch's entry gate and in the search lane's gate, and the test
must fail on each.

Lockstep with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make gating_lockstep`` runs the locked testbench on a wrapper that holds
both releases, each flattened by Yosys, and drives the ports from 1.1. At
the falling edge of each clock it compares every register that both
releases have, by name, on that clock's domain. This checks, on real
traffic and on the kit's latch-based gate model, that a gated register holds
while its enable is low and loads when it is high, in the first cycle after
each reset too. The registers of ``apart.txt`` are treated as in the formal
comparison. ``make gating_bad`` drops one term of the token fetch's entry
gate, and the workload run must then report a register of the fetch. It
does (``queue_count``, ``read_index`` and others of encoder 3), and the
testbench fails too.

Every run of the locked testbench passes on 1.1 in the lockstep build, and
995 registers are compared (887 on ``core_clk``, 108 on ``fabric_clk``).
``+test=every_node`` shows no difference in 56,942 checks. The other eight
runs show two kinds of difference, and no register outside them ever
differs:

.. list-table::
   :header-rows: 1

   * - registers
     - runs
     - checks that differ
     - cause
   * - ``u_spill_queue.spill_tdata``
     - fabric_reset
     - 4,892
     - loaded during fabric reset in the first gated RTL (see the equivalence above)
   * - search lane pipeline, from ``current``, ``previous``, ``pair`` and
       ``above`` through the divider stages to ``decide_update``
     - all eight
     - 12,941 for ``above``, at most 3,096 for any other
     - the lane loads ``bank_data`` in every cycle of its clock, which
       opens at ``begin_search``, and the count unit's ``read_data`` is
       stale there in both releases but holds a different stale count in
       1.1 after a bypassed read

On the RTL with the separate ``spill_tdata`` gate we repeated
``+test=fabric_reset`` and ``+test=workload``. Both pass the testbench, and
only the search lane registers still differ (72 registers in the fabric
reset run). The other seven runs were not repeated on that RTL.

The lane differences fill the pipeline ahead of the first count of a search
and are flushed before any report word or table write, since every report,
partition and table that the bench checks is right. We have not proved
this. It rests on the bench runs alone, because the flat top-level
comparison did not finish and the boxed one stops at ``bank_data``.

Mutants on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tenc.toml --only lock,design,bench,coverage,mutants``
on 1.1 passes: the standard draw caught 28 of 30 and the control draw 17 of
20. The five survivors are those of release 1.0 in the section on mutant
survivors above (``fabric_idle_seen``, bit 0 of the token in
``has_extra``, the load condition of ``queued_entry``, ``frame_end``
without reset, and ``flight1_valid`` in ``fetch_busy``), and the answers
given there still hold. In 1.1 ``fetch_busy`` still feeds only the
encoder's gate, and the gates nested under it have their own enables.

Six mutants were replaced by the command, four as proved to change no
output and two as set aside. Two of them touch the gating:

- The test pin of the search lane's gate stuck at 0 was set aside, because
  it shows only in test mode. The scan clock test catches it
  (``make gating_bad``).
- ``!pop`` stuck at 1 in the enable of the header port's spare gate was
  proved to change no output, because the extra loads of the spare entry
  are never read. The lockstep test compares the spare registers
  themselves, so it would see such a fault where the ports cannot.

The other four are ``run_closing`` of the byte packer without reset,
``abort_pending[1]`` of the spill queue stuck at 1 while ``spill_tvalid``
is low, a read-pointer synchronizer stage without reset (all three proved),
and a read of probability copy 1 while idle (set aside as RAM pins while
idle).

On the drop (``make pr_source``, then the same groups on
``signoff/tenc_pr.toml``) the check also passes, with 28 of 30 and 17 of
20, and the same five survivors.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The top level ``tenc`` has no passing formal result. The flat comparison
  does not finish, and the comparison with boxed units fails on the 128 bits
  of ``bank_data`` (``make equiv_top``, a listed miss).
- The formal comparison takes both clocks as one, because the register
  correspondence that it proves does not depend on their phase. The
  crossings themselves are judged by the sign-off command.
- The drop ``tenc_pr`` was compared with its 1.0 drop only for
  ``tenc_search``, which holds every module that its patch changes, and it
  proves (``make equiv_tenc_pr_tenc_search`` after ``make pr_source``).
  The other modules of the drop are those of the base, and the whole list
  of ``make equiv_pr`` was not run.
- Memories inferred from RTL arrays are not compared in the lockstep test,
  only in the formal one.
