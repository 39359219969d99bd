Design review
=============

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second reading of
the plan added the cases S1 to S5. Each row gives the failing case, its
severity, the fix in the specification, and the test or run that covers
it. The runs named here are those of the top-level testbench (see the
verification notes) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A key frame's default table load arrives right after the end of the
       previous inter frame. The encoders are idle, so a load gated only on
       coding would overwrite the copies before the previous frame's report
       pass and coding.
     - serious
     - A count of frames in flight (end of frame to end of coding); every
       table load waits until it is zero. The mode is latched per frame.
     - bench run ``table_load``
   * - R2
     - Partition 0 of frame N-1 is short and partition 2 long. The controller
       starts frame N's partition 0, fills region 0 and holds the shared ready
       low, so partition 2 of N-1 never arrives.
     - serious
     - Controller rules in the interface notes: no refill beat of frame N+1
       before every TLAST of frame N, runs of at most 128 beats; ready follows
       the TDEST's region.
     - bench runs ``refill_serial`` and ``refill_interleaved``
   * - R3
     - One 32-bit record a queue word gives each encoder about 0.76 bool a
       cycle on an ordinary inter frame.
     - serious
     - 16-bit units, two a word and four a beat.
     - ``FIGURE bools_per_cycle`` of the workload run
   * - R4
     - A reset of one domain alone leaves an encoder waiting for a TLAST that
       never comes, or drops TVALID before its handshake.
     - serious
     - The reset outcomes of the specification: abort words, aborted frames
       not searched, held spill beat, abort end beats, refill remainder
       dropped, resets crossing only through synchronizers.
     - bench runs ``fabric_reset`` and ``core_reset``
   * - R5
     - A reset of the through bus turns the reference writes of a long TENC
       reset into zeros.
     - serious
     - The two register stages take no reset.
     - the bench compares ``ref_out`` with ``ref_in`` two cycles earlier in
       every cycle of every run
   * - R6
     - Holding the partition-resilient mode's deferred state in flops costs
       about 1,100 flops a lane.
     - serious
     - New values go to copy 0 at once; only 11 savings sums per open band are
       kept. The base report pass merges the copies by the flags.
     - the drop's cell count and utilization against the base (ECO flows,
       Revision tenc_pr)
   * - R7
     - Three 2P macros and two 60 um channels do not fit a 2:1 core at 0.55
       mm2 of logic.
     - serious
     - Channels sized from the pins they carry (about 20 um north, 40 um
       south); the outline is checked against the floor.
     - outline derivation at RTL freeze (specification, Outline), floorplan
       check in CI; result below
   * - R8
     - The back-to-back 1P stack cannot abut because of the Metal2 spacing at
       the array edge.
     - minor
     - At least 2 um between the two macros.
     - floorplan check in CI; DRC at sign-off; result below
   * - R9
     - The report bound assumed packing across contexts.
     - minor
     - Two values a word within a context; at most 672 words a frame.
     - bench run ``all_update``
   * - R10
     - Three lanes cannot reach 1,056 / 3 cycles.
     - minor
     - Three lanes are not supported. One lane is built, because two lanes
       came to about 49,000 cells against the planned 30,000.
     - the search goal of the limits: 1,068 cycles with one lane (fill 12)
   * - R11
     - A node with no branch counts had an undefined new probability.
     - minor
     - It keeps its old probability.
     - bench run ``all_update`` (a band with one empty context)
   * - R12
     - Two-partition streams used one refill queue and one copy.
     - minor
     - Partitions p and p+2 share a queue and a copy.
     - bench run ``refill_interleaved`` in two-partition mode
   * - R13
     - Two encoders in runs of zeros can ask their copy for more than one
       word a cycle.
     - minor
     - Prefetch and a one-word cache; the sustained rate is stated.
     - ``FIGURE bools_per_cycle``
   * - R14
     - SRAM input hold at the slow corner needs padding on about 700 pins.
     - minor
     - About 1,000 delay cells in the area estimate; early macro clocks first.
     - hold slack at both corners in sign-off and the hold-cell count;
       result below
   * - S1
     - After a core reset alone, the controller goes on refilling the stored
       partitions of the old frame, which are then coded as the next frame.
     - serious
     - A core reset that is not merged with an overlapping or earlier reset
       sends at least one abort end beat. On it the controller discards every
       stored frame and finishes every refill partition that it has started,
       whose rest the block drops. The next frame's first beat may follow the
       last of those beats at once.
     - bench run ``core_reset``; the refill queue's unit bench for the beat
       right after the last open partition's TLAST
   * - S2
     - A fabric reset between a frame's end of frame and its coding loses its
       last beats; the frame never finishes and the next search waits for
       ever.
     - serious
     - Every frame past its end of frame and not yet coded is aborted, closes
       its partitions with abort words and counts as coded.
     - bench run ``fabric_reset``
   * - S3
     - Refill in runs of 128 beats to one queue feeds four encoders at about
       0.7 bool a cycle.
     - serious
     - The controller alternates single beats between even and odd
       partitions; each refill queue has a one-beat input register, so both
       queues write a word every fabric cycle.
     - ``FIGURE bools_per_cycle`` of the workload run
   * - S4
     - A mode record sent before the end of frame gives the packer and the
       encoders different partition counts, and the next search waits for
       ever.
     - serious
     - A frame takes its mode once, at its first well-formed token, and that
       copy travels with it.
     - bench run ``table_load``
   * - S5
     - After an aborted frame the block's tables can differ from the
       decoder's, which never saw the frame's updates.
     - serious
     - After a partition with ``part_abort`` the user loads the table that
       the decoder holds before the next frame (specification, Resets).
     - bench runs ``fabric_reset`` and ``core_reset`` reload the tables

Results of the flow runs
------------------------

.. list-table::
   :header-rows: 1

   * - id
     - run
     - result
   * - R7
     - RTL freeze, route-04
     - The base netlist places 968,403 um2 of cells, 1.03 mm2 with the tree
       allowance, against the floor of about 0.54 mm2, so the rows keep three
       macros each. The core (floorplan notes, Outline) is 2.0:1, and the
       floorplan check passes in CI.
   * - R8
     - route-04
     - The update table stands 2.5 um above copy 0, and the kit's DRC deck
       passes on the whole block.
   * - R14
     - route-04
     - Hold passes at both corners in every mode, worst +0.059 ns. The flow
       inserted 259 hold cells (175 after the tree, 58 at global route, 26
       in the ECO), against the 1,000 of the estimate, because the SRAMs are
       clocked about 0.6 to 0.8 ns ahead of their registers.

Revision tenc_pr
----------------

The plan of the partition-resilient update mode was reviewed in the same way,
by working the cases below through the specification of the revision. Rows
F1 to F3 are the faults found, and rows C1 to C7 the cases that were worked
through without a fault. The runs are those of the revision's bench (see the
verification notes, Revision tenc_pr).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - One lane, either mode. Read as one type after another, "takes the
       four types in turn" gives a lane a single bank. Each DCT_EOB word
       then waits a cycle on that bank's read port, so a context takes 12
       cycles and the search 1,152, above 1,056 + 64. The drop's search time
       ("exactly as in the base") and its pair walk also contradicted each
       other.
     - medium
     - Text only. The one-lane RTL already takes the four types in rotation,
       one context every 11 cycles (1,061 cycles in the search unit bench).
       The specification gives the walk for each lane count in both
       revisions and derives 1,056 / L plus fill.
     - run ``resilient_modes`` (``FIGURE search_cycles 1068``, one lane,
       bit set, bound 1,120); in the base, the workload run against the
       search fill goal of the limits
   * - F2
     - Two lanes, bit set. The drop paired types 0 and 1 in a lane, while
       Search gives lane 0 types 0 and 2. "Two bands are open" beside "22
       sums" would need 44 sums if two bands of a pair overlapped.
     - medium
     - Text only. With one lane, ``tenc_pr`` takes types 0 and 1, then 2
       and 3, in each band. With two lanes each lane pairs its own two types,
       as in the base. The lane keeps the 22 sums of its current pair in one
       band, and "two bands are open" is removed.
     - one lane: run ``resilient_groups`` against the model, and the lane's
       assertion, in every run on ``tenc_pr``, that a group sum is clear at
       context 0; two lanes with the bit set: not covered, because the bench
       is built with one lane and the search unit bench runs only the base
       RTL
   * - F3
     - Mode (count 4, bit 0), a token with context 3, mode (count 1, bit 1),
       a good token, end of frame. Frame sequence gave count 4 with the bit
       clear, the drop's section count 1 with the bit set.
     - low
     - Frame sequence takes the mode at the first well-formed token
       record, or at the end-of-frame record if there is none, as the ingest
       does.
     - run ``resilient_modes`` (malformed first token between two mode
       records, and a frame without tokens)
   * - C1
     - Only the sum pays. This cannot occur, because
       S_0 + S_1 + S_2 > U_0 + U_1 + U_2 needs S_c > U_c in at least one
       context. With c0 = 10 in each context at o = 128 and u = 252, the sum
       of S is 7,650 against 10,734, so nothing updates, the three flags
       are 0 and both copies end at 128. No fault, and no text implies
       otherwise.
     - none
     - none needed
     - the nearest case in run ``resilient_groups``: a group that pays with
       two contexts that do not pay alone
   * - C2
     - One context pays alone (S = 3,825 against U = 3,578) and the other
       two are empty. The sum of S is 3,825 against 10,734, so the group
       holds, where the base would update that context. No fault.
     - none
     - none needed
     - run ``resilient_groups`` (a context that pays alone in a group that
       does not)
   * - C3
     - An empty context, and node 0 of a skipping context, in a group that
       updates. Each sends its flag and its old value, which the header
       allows for all 1,056 entries and which changes nothing in the
       decoder. No fault.
     - none
     - none needed
     - run ``resilient_groups`` (context without tokens, node 0 of a
       skipping context); run ``resilient_modes`` (node 0 of chroma band 7)
   * - C4
     - The bit set, clear and set on consecutive frames. The copies are level
       after every report pass, the bit travels in the frame descriptor, a
       mode record in mid-frame affects the next frame, a core reset clears
       the bit and a bad count drops it. No fault.
     - none
     - none needed
     - run ``resilient_modes`` (eight frames without a table load, dropped
       and late mode records); run ``resilient_every_node`` (core reset with
       the bit set); run ``resilient_groups`` (same frame with the bit set
       twice, then clear)
   * - C5
     - Report pass and two-copy write. Flagged bytes come from copy 0 and
       all others from copy 1, the result goes to both, and the search
       rewrites the flags of every band. A report has at most
       96 x 7 = 672 words, a legal base frame 627 and a legal resilient frame
       3 + 93 x 7 = 654. No fault.
     - none
     - none needed
     - run ``resilient_groups`` (the second frame updates nothing, which
       needs copy 1 to hold the updates); run ``resilient_every_node``
       (654 words)
   * - C6
     - Search time for each lane count. Two lanes take 48 x 11 = 528 cycles
       a lane against 592, and one lane 1,056 + fill against 1,120. Three
       lanes are not supported, so they have no goal. No fault beyond the
       text of F1 and F2.
     - none
     - none needed
     - one lane: run ``resilient_modes`` (1,068 cycles); two lanes with the
       bit set: not covered, as for F2
   * - C7
     - Arithmetic width. A context gives S_c between -2^36 and 2^36, and
       the sum over three contexts with U stays below 2^38, so 39 bits
       signed are exact.
       The lane keeps bits 38 to 20, the low 20 bits and their carry. U_c is
       1 to 4,095 and its sum at most 12,285. No fault.
     - none
     - none needed
     - run ``resilient_groups`` (a group at exactly its cost and one a token
       above it); the top of the range is not covered, because no bench
       frame brings a branch count near 2^24 - 1

Power change
------------

The plan of the power change (the power notes, Plan of release 1.1) was
reviewed in the same way before any RTL change, by working through scan
shift and capture, the enables after each reset, the two domains' queues, the
enable timing against the gates' early clock pins, hold at the fast corner,
the skew and insertion bars, the gate's break-even width, the SRAM change and
the equivalence method.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With ``test_mode`` on every gate's SCE, the gate is open in shift and
       at capture, so a stuck-at fault on a gate's enable pin, or in logic
       that feeds only enables, is never observed by scan.
     - medium
     - None in the design. The specification's Test section puts
       ``test_mode`` on the test enable, so the gap is listed as open.
     - not covered; the enables are exercised only functionally (locked
       testbench, ``make gating_lockstep``)
   * - P2
     - An enable built from the other domain's reset state (for example a
       refill ready that drops while the core side is in reset) can change
       inside the latch's setup window and give a runt clock.
     - medium
     - Enables come only from registers, synchronizer outputs or input ports
       of the gate's own domain.
     - ``make equiv`` (every gated register loads in exactly the cycles of
       its 1.0 register) and the sign-off crossing check
   * - P3
     - Queues: an enable taken from the other domain, a gated Gray pointer or
       a gated synchronizer flop would break the crossing. No fault in the
       plan, whose own-domain rule forbids all three.
     - none
     - Pointers and synchronizer flops stay ungated.
     - sign-off crossing check; ``make equiv``
   * - P4
     - An enable that reached a hold multiplexer with little slack loses the
       gate's subtree delay (0.3 to 0.6 ns) against its early clock pin, so
       a path with under about 0.27 ns of slack before gating can fail.
     - medium
     - Every gate's enable path is timed at the slow corner and listed with
       its slack in the run record.
     - sign-off timing (clock gating checks); enable path table of the run
       record
   * - P5
     - Hold on the gated subtrees and on the enable pins. No fault found with
       common path pessimism removed.
     - none
     - none needed
     - sign-off timing at the fast corner
   * - P6
     - Nested gates (the encoders' token and byte queues) put their
       registers one gate stage below the encoder's other registers, 0.1 to
       0.5 ns later unless balanced, against the 0.40 ns skew and 4.0 ns
       insertion bars.
     - medium
     - The nested gates are kept and the arrivals are balanced by the flow.
     - ``make check_final`` (skew and insertion per clock, gated subtrees
       included)
   * - P7
     - The break-even width used 3.8 uW per flop and an always-on drive
       buffer, with no enable fraction.
     - low
     - The power notes take 5.0 uW per flop from route-11, the drive buffer
       scaled by the enable, and the enable fraction of each group.
     - savings table of the power notes
   * - P8
     - A dropped SRAM read changes the macro's select, so a unit
       equivalence against 1.0 can't prove it, and one workload is no proof
       that the data is unused.
     - medium
     - The read is dropped only on a logic condition (the bypass hit terms
       one stage earlier). The comparison keeps the count bank's select
       apart and proves the rest.
     - ``make equiv`` with the select kept apart; locked testbench;
       ``make gating_lockstep``
   * - P9
     - A rewrite of the gated registers as load enables, made by hand,
       proves a copy and not the shipped RTL, and 1.0 and 1.1 differ with
       ``test_mode`` high.
     - medium
     - The rewrite is made by a script on the elaborated RTL, and
       ``test_mode`` is held low in the comparison.
     - ``make equiv`` and ``make equiv_bad``

Spare cells and no-update bit
-----------------------------

The plan of the spare cells (floorplan notes, Spare cells), of the metal-only
change (ECO flows, Level tenc_m1) and the no-update bit in the specification
were reviewed by working through the bit's meaning across mode records,
resets, queued frames and the drop, the timing, reset, clock and scan of the
spare flops, and what a metal-only route can and cannot reach. The bit's
meaning held in every case worked through (which mode record a frame takes
it from, a bad partition count, a core reset in mid-frame, two queued
frames with different bits, the bit with the resilient bit, the header
report, the probabilities and the token-port hold). The rows below are the
faults found, and the two found while the bench and the documents were
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The comment in the mapping file put entry 1 of the descriptor queue in
       bits 1 to 3 of ``entry_count``, which contradicts the siblings that
       the mapping names. If a named data net does not reach the sibling's
       register, the copy would silently take the sibling's bit.
     - medium
     - The comment gives the flattened layout (entry 1 in bits 0 to 2,
       entry 0, the head, in bits 3 to 5). The mapping stops when a
       substituted net does not reach the sibling's data input through its
       multiplexers.
     - ``make m1`` (mapping step); sign-off equivalence of ``tenc_m1``,
       which fails in m1-01 on five of the six copied registers (run record
       of route-16)
   * - N2
     - The clear of the decision register puts a multiplexer and a detour
       to a spare in front of ``decide_update``, and the copied multiplexer
       chains leave out any hold cell of the sibling's path. Nothing in the
       plan can resize or buffer.
     - medium
     - The base's slack at ``decide_update`` was read before the change
       (4.77 ns at placement), and every new path is timed at both corners by
       the sign-off run of ``tenc_m1``. The spare buffers in every group
       remain for hold.
     - sign-off timing of ``tenc_m1`` (m1-01, run record of route-16)
   * - N3
     - An antenna violation on a rerouted net stops the step, though layer
       jumps up to Metal4 are allowed.
     - low
     - The global routes of the changed nets take jumpers before detailed
       routing, and a violation left after them still stops the step.
     - ``make m1`` (antenna check after routing)
   * - N4
     - The size table and the drop's utilization leave out the spares.
     - low
     - The size report counts them as a kind of their own, and the
       utilization is given with and without them.
     - ``make size_report``, ``make spare_report``
   * - N5
     - The requirements ask that every cell serve the function, and the 1,316
       spares serve none in the base.
     - low
     - The spares are the means of the metal-only change and serve its
       function in ``tenc_m1``. The reason is in the floorplan notes (Spare
       cells).
     - ``make spare_report``
   * - N6
     - In the drop, the lane's joint group decision does not read the
       no-update bit. It is right only because the search clears its
       resilient mode for such a frame, so any later change to that gating
       must keep the override.
     - low
     - Kept, with the override stated in the specification.
     - drop bench run ``no_update_resilient``
   * - N7
     - The base testbench's model leaves the frame mode as it was after a
       core reset, so a reset test of the bit fails on the model alone.
     - low
     - The bench patch of ``tenc_m1`` sets one partition and both bits clear
       after a core reset in the model.
     - bench run ``no_update_core_reset``
