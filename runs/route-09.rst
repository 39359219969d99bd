route-09 and pr-03: the closure faults fixed at their cause
============================================================

A clean clone of e4ec7e5 ran ``make signoff`` at 8 threads with no stage
taken as built. The base and the drop were built side by side, since the
drop needs only the base's placed database, and their sign-off runs ran
side by side too. Both flows reached GDS in about 80 minutes, on a machine
that was also running a trial of the same flow for part of that time.

Changes against route-08
------------------------

- Input port nets are held during the post-route ECO's repairs, so no hold
  cell lands on the long wire from a pin (route-08's antenna net). The ECO
  fails on any antenna violation it leaves.
- The ECO sizes a clock driver only where register or SRAM clock pins are
  slow (0.18 ns at the slow corner, measured against sign-off's 0.15 ns at
  typical; see the floorplan notes). In route-08 it had sized three tree
  buffers that drive only buffers, which took the core_clk skew from 0.267
  to 0.427 ns.
- The ECO ends with the router's rule check on the whole block
  (``drt::check_drc``). It found the three TopMetal1 markers of pr-02 in the
  final database of pr-02, where the router's own count had read zero.
- SRAM taps never hang on a clock gate's output. The count units' banks,
  whose subtrees arrive later than the target everywhere, now take the tap
  on the gate's drive buffer net (``clock_drive_1_net`` to ``_4_net``).
- Scan stitching is one sourced file for both revisions, and the own checks
  share one PASS/FAIL file.

Two other answers to pr-02's TopMetal1 miss were tried and stopped before
this run: everything on Metal5 and below (core_clk registers arrived from
2.81 to 4.04 ns at global route and eight balancing rounds left 0.45 ns),
and signals on Metal5 with clocks on TopMetal1 (global routing gave 140
signal nets TopMetal1 guides and detailed routing stopped on DRT-0155).

Results
-------

Verdicts::

  SIGNOFF FAIL tenc (not signed off): 27 passed; failed: antenna, electrical, rebuilt; not applicable: frozen, levels, faults, record
  SIGNOFF FAIL tenc_pr (not signed off): 27 passed; failed: routing, drc, electrical, rebuilt; not applicable: levels, faults, record

Antenna, routing and DRC now pass in both revisions. They fail only
because their rows were still in ``signoff/pending``::

  fail pending/nets: nothing fails under the pending row tenc:antenna:nets: remove the row
  fail pending/rules/*: nothing fails under the pending row tenc_pr:routing:rules/*: remove the row
  fail pending/rule/TM1.b: nothing fails under the pending row tenc_pr:drc:rule/TM1.b: remove the row

``rebuilt`` failed because the committed views were still those of route-08
and pr-02. The views of this run were committed after it (e04d02a).

``electrical`` failed in both on one net each::

  fail slew/func/slow_1p08V_125C: 14 pins over; worst g_count[3].u_count_unit.u_clock_gate.u_cell/SCE 2.999 ns (at most 2.507)
  fail slew/func/slow_1p08V_125C: 13 pins over; worst _47137_/S 3.032 ns (at most 2.507)

Before the ECO that net (the clock gates' test enable) was driven by a
``sg13g2_buf_8`` with ten loads, diodes among them, and no slew violation. Antenna diodes added
at global route took it over the fanout limit of 8 in the ECO's session,
which counts them as loads, while sign-off sets them aside. repair_design
then split it with a ``sg13g2_buf_1`` whose new net had no parasitics in
that session, and the routed net read 3.0 ns. The fix (aee613e) holds every
net that its diodes alone take over the limit during repair_design. Run
again on this run's routed databases, the ECO held 9 nets in the base and 5
in the drop, and the extraction after it showed no slew violation in the
base and three pins at 1.12 ns in the drop, against the flow's own 1.0 ns
target and sign-off's 2.507 ns. No sign-off run was made on those
databases.

Own checks of the base: ``check_final`` passed every check, with the
core_clk register skew at 0.286 ns (0.40 ns bar), insertion 3.617 ns,
fabric_clk 0.193 and 2.318 ns, and 52.2% utilization. The floorplan check,
scan shift through the final netlist and the damaged cases passed.

Balancing at global route took core_clk from 2.836 to 3.558 ns to 3.391 to
3.588 ns in seven rounds with 91 buffers (the tree stage added 58). The ECO
still sized up three drivers whose register or SRAM pins read over
0.18 ns: the SRAM tap of ``u_prob_store.g_memory[0]`` and two balancing
buffers of core_clk. The skew held.

.. list-table:: Worst paths of the base, sign-off, extracted, 5% OCV
   :header-rows: 1

   * - clock, mode, corner, check
     - route-08 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.066
     - +0.043
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.892
     - +2.914
     - ``ref_in[41]`` to ``u_ref_pipe.stage_one[41]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.206
     - +0.285
     - ``u_search.u_report.word[12]$_DFFE_PN0P_`` to ``u_search.g_lane[0].u_lane.half_data[8]$_DFFE_PP_``
   * - core_clk, func, slow, setup
     - +0.194
     - +0.310
     - ``u_search.search_owns_tables$_DFFE_PN0P_`` to ``u_prob_store.g_memory[1].u_sram.u_macro``
   * - core_clk, shift, fast, hold
     - +0.066
     - +0.043
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.764
     - +8.757
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.206
     - +0.285
     - ``u_search.u_report.word[12]$_DFFE_PN0P_`` to ``u_search.g_lane[0].u_lane.half_data[8]$_DFFE_PP_``
   * - core_clk, shift, slow, setup
     - +4.682
     - +4.595
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.093
     - +0.098
     - ``u_refill_odd.write_addr[0]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, fast, setup
     - +3.330
     - +3.348
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.279
     - +0.307
     - ``u_refill_odd.write_word[0]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.144
     - +0.191
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.093
     - +0.098
     - ``u_refill_odd.write_addr[0]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, fast, setup
     - +9.530
     - +9.548
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.279
     - +0.307
     - ``u_refill_odd.write_word[0]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.344
     - +6.391
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``

Setup rose against route-08 on both clocks of the base (core_clk +0.310,
fabric_clk +0.191 ns). Hold at the fast corner fell to +0.043 ns, under the
+0.059 ns kept before. The post-route ECO added 18 hold cells.

.. list-table:: Worst paths of the drop
   :header-rows: 1

   * - clock, mode, corner, check
     - pr-02 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.086
     - +0.061
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.852
     - +2.901
     - ``ref_in[111]`` to ``u_ref_pipe.stage_one[111]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.263
     - +0.227
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, func, slow, setup
     - +0.164
     - +0.291
     - ``u_search.search_owns_tables$_DFFE_PN0P_`` to ``u_prob_store.g_memory[1].u_sram.u_macro``
   * - core_clk, shift, fast, hold
     - +0.086
     - +0.061
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.653
     - +8.633
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.263
     - +0.227
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, shift, slow, setup
     - +4.344
     - +4.265
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.103
     - +0.100
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, fast, setup
     - +3.398
     - +3.424
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.297
     - +0.277
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.161
     - +0.235
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.103
     - +0.100
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, fast, setup
     - +9.598
     - +9.624
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.297
     - +0.277
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.361
     - +6.435
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``

The drop's frozen figures (sign-off): 4,580 cells added, 2,247 removed,
29,107 resized, 42,766 moved. Utilization outside the macros 56.0% (goal at
most 57%), 56,637 placed cells against 54,339 in the base, power 54.8 mW
against 52.1 mW, IR drop 0.13% against 0.20%.
