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
     - each frame keeps the mode it took at its first token, reports and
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
       spilled and its refill has started on partition 0 only
     - held spill beat completed, one abort end beat on each open TDEST (or
       TDEST 0), the 512-cycle sweep, tables reloaded, and nothing of the old
       frame coded into the next
     - R4, R5
   * - ``+test=every_node``
     - flat table with update probability 1 and a frame with every token in
       every context but one, then a frame with no token, then a frame with
       update probability 255
     - report length against the model and the 672-word bound, the empty
       context reports no flag
     - R6, R9, R11
   * - ``+test=malformed``
     - every kind of malformed record mixed into a frame, including a
       malformed token as a frame's first record
     - nothing changes: reports, bytes and spill beats equal the model's,
       which drops the records
     - malformed records
   * - ``+test=stalls``
     - 40% stalls on ``part_ready`` and ``hdr_ready``, 50% on
       ``spill_tready``, interleaved refill, and 1,500 cycles with the spill
       stream stopped in mid-frame
     - ``tok_ready`` falls with the spill queue full and no record is lost
     - full queues, port stalls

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
  and ZERO at zero, because the specification does not say whether the
  units carry them.
