route-10 and pr-04: both revisions with the ECO's fanout fix
=============================================================

A clean clone of e04d02a ran ``make signoff`` at 8 threads. Before its
post-route ECO stage started, the clone was brought to aee613e, whose only
change to a stage input is the ECO's fanout fix (``eco.tcl``). Every stage
ran in this build and none was taken as built. Once the flows and views were
done, the make was stopped as the first sign-off run started, the views of
this build were committed (59f4ea6), the clone was brought to that commit,
and ``make signoff`` was run again. It rebuilt nothing, since no stage input
had changed, and ran both sign-off runs and every own check. So the sign-off
runs read the commit that holds this build's views, and ``rebuilt``
compares views built in the same folder.

The flow does not repeat exactly. route-09 and route-10 had the same
inputs up to the tree stage and equal databases up to ``placed.odb``. In the
tree stage ``optimize_mirroring`` mirrored 22,861 cells in route-09 and
22,862 in route-10, and everything after differs. The views of a fresh
build therefore differ in detail from the committed ones, which the
``rebuilt`` check of such a build would show.

Verdicts::

  SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

Results of the base
-------------------

Every sign-off check passed, including ``rebuilt`` (5 of 5),
``electrical`` (19 of 19) and ``antenna``. The ECO held 252 input port nets
and 5 nets that their diodes alone take over the fanout limit, added 30
hold cells, sized up four clock drivers whose register or SRAM pins read
over 0.18 ns, and its rule check found no marker. The extraction after it
read no slew over 1.01 ns.

.. list-table:: Worst paths of the base, sign-off, extracted, 5% OCV
   :header-rows: 1

   * - clock, mode, corner, check
     - route-09 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.043
     - +0.069
     - ``g_encoder[3].u_bool_encoder.u_packer.word_last$_DFFE_PN0P_`` to ``g_encoder[3].u_bool_encoder.u_packer.word_bytes[0]$_DFFE_PN0P_``
   * - core_clk, func, fast, setup
     - +2.914
     - +2.713
     - ``ref_in[9]`` to ``u_ref_pipe.stage_one[9]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.285
     - +0.268
     - ``g_encoder[3].u_bool_encoder.u_packer.word_last$_DFFE_PN0P_`` to ``g_encoder[3].u_bool_encoder.u_packer.word_bytes[0]$_DFFE_PN0P_``
   * - core_clk, func, slow, setup
     - +0.310
     - +0.307
     - ``part_ready`` to ``u_output_arbiter.spare_data[5]$_DFFE_PN0P_``
   * - core_clk, shift, fast, hold
     - +0.043
     - +0.069
     - ``g_encoder[3].u_bool_encoder.u_packer.word_last$_DFFE_PN0P_`` to ``g_encoder[3].u_bool_encoder.u_packer.word_bytes[0]$_DFFE_PN0P_``
   * - core_clk, shift, fast, setup
     - +8.757
     - +8.807
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.285
     - +0.269
     - ``g_encoder[3].u_bool_encoder.u_packer.word_last$_DFFE_PN0P_`` to ``g_encoder[3].u_bool_encoder.u_packer.word_bytes[0]$_DFFE_PN0P_``
   * - core_clk, shift, slow, setup
     - +4.595
     - +4.750
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.098
     - +0.097
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, fast, setup
     - +3.348
     - +3.335
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.307
     - +0.266
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.191
     - +0.166
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.098
     - +0.097
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, fast, setup
     - +9.548
     - +9.535
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.307
     - +0.266
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.391
     - +6.366
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``

Own checks of the base: ``check_final`` failed on the core_clk register
skew, 0.649 ns against 0.40 ns (route-09 0.286 ns), with the latest
register at 3.992 ns. Utilization 52.3%, fabric_clk skew 0.196 ns.

Cause. At global route the core_clk registers arrived from 2.824 to
4.035 ns before balancing, against 2.836 to 3.558 ns in route-09. The
latest registers were those of the probability store's read data and the
search's table ports (3.99 ns on the sign-off extraction, against 3.62 ns
for route-09's latest). Balancing only delays early subtrees, one stage per
round, so after its eight rounds 0.658 ns were left at global route. The
single mirrored cell changed the global route of the clock, and one subtree
came out about 0.4 ns later. A fix would speed up the late subtree at its
root before balancing, or add rounds with the insertion bar in view. Neither
has been run.

Final instances by kind (``make size_report``): logic 31,811, scan flops
8,940, clock gates 9, tree and balancing 2,387, hold 608, repair 7,520, tie
3,017, antenna diodes 84, 54,376 placed in all.

Results of the drop
-------------------

Every sign-off check passed, ``frozen`` and ``rebuilt`` among them. The
frozen figures: 4,551 cells added, 2,297 removed, 29,132 resized and 42,775
moved against the base. Utilization outside the macros 56.0% (goal at most
57%), 56,623 placed cells, 54.8 mW, IR drop 0.13%. The ECO held 252 port nets
and 5 diode nets, added 18 hold cells and sized up four clock drivers.

.. list-table:: Worst paths of the drop
   :header-rows: 1

   * - clock, mode, corner, check
     - pr-03 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.061
     - +0.061
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.901
     - +2.901
     - ``ref_in[111]`` to ``u_ref_pipe.stage_one[111]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.227
     - +0.229
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, func, slow, setup
     - +0.291
     - +0.291
     - ``u_search.search_owns_tables$_DFFE_PN0P_`` to ``u_prob_store.g_memory[1].u_sram.u_macro``
   * - core_clk, shift, fast, hold
     - +0.061
     - +0.061
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.633
     - +8.624
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.227
     - +0.229
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, shift, slow, setup
     - +4.265
     - +4.229
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.100
     - +0.100
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, fast, setup
     - +3.424
     - +3.419
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.277
     - +0.277
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.235
     - +0.221
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.100
     - +0.100
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, fast, setup
     - +9.624
     - +9.619
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.277
     - +0.277
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.435
     - +6.421
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``

Against the base of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-10)
     - drop (pr-04)
   * - synthesized cells
     - 41,024
     - 42,847
   * - placed cells
     - 54,376
     - 56,623
   * - setup WNS core_clk / fabric_clk (ns)
     - +0.307 / +0.166
     - +0.291 / +0.221
   * - hold WNS, fast corner (ns)
     - +0.069
     - +0.061
   * - core_clk skew / insertion (ns, own check)
     - 0.649 / 3.992
     - 0.382 / 4.039
   * - power (mW)
     - 52.3
     - 54.8

Own check of the drop: ``check_final`` failed on the core_clk insertion
delay, 4.039 ns against our 4.0 ns (as in pr-03); the skew passed at
0.382 ns.

Own checks of both revisions (the second ``make signoff``): the floorplan
check (64 checks), scan shift through both final netlists, four-state on
both RTLs, the Liberty models at three corners (2,012 figures each), the
abstract and SDC checks, the frozen-layout comparison, and every damaged
case behaved as they must, and neither final database changed during
sign-off. ``check_final`` failed on the base's skew and the drop's insertion
delay, as above.

Not run: ``signoff run --release`` on either revision.

``route-10/placed_units.png`` shows the placed cells of this run coloured by
unit: red the ingest and count units, blue the search, green the
probability store, orange the packer and queues, purple the encoders and
output ports, cyan the through bus, grey unassigned, and the macros
hatched. Route-11 repeats this placed database exactly.
