route-11 and pr-05: shortened late branches, both revisions closed
==================================================================

A clean clone of 2731b2e ran ``make -j2 build/tenc/final.gds pr`` and both
views targets at 8 threads, which are the first three steps of ``make
signoff``. Every stage ran in this build and none was taken as built. The
small views of this build were then committed (83e9ffa), the clone was
brought to 248a9f6, and ``make signoff`` ran there. (A first ``make signoff``
at 83e9ffa ended at once with SIGNOFF ERROR, because the command applies
the release bars only against a committed record. 248a9f6 records without
them and adds ``make release``.) It rebuilt nothing,
since none of those commits changed a stage input (views, the pending list,
documents and the ``signoff`` and ``release`` rules of the Makefile), and it
ran both recorded sign-off runs and every own check. Each revision's record
was committed as soon as its run ended (9383cea for the base, 47c640e for
the drop), the clone was brought to that commit, and that revision's
release run was started by hand with the command of ``make release``. The
base's release run went on beside the drop's recorded run and the own
checks.

Cause and fix
-------------

In route-10 the base's core_clk registers arrived 2.824 to 4.035 ns apart
at global route, and the latest ones sat behind delay buffers that the
balancing on the placement estimate had added. Balancing only delays early
subtrees, so it could not reach below the latest register, and eight rounds
left 0.658 ns of spread. The drop's insertion delay of 4.039 ns came the
same way. From 2731b2e the global-route stage first takes delay buffers out
of the latest register's path while that register is over 3.75 ns, the one
nearest to it each time, and only where it sits within 20 um of its own
driver. Balancing then runs up to 16 rounds to a window of 0.15 ns. The tree
stage no longer mirrors cells, since that step did not repeat from one
database to the next (route-09 against route-10).

.. list-table:: core_clk registers on the global-route estimate, slow corner
   :header-rows: 1

   * - run
     - latest before
     - delay buffers taken out
     - before balancing (ns)
     - after balancing (ns)
     - balancing buffers
   * - route-10
     - 4.035
     - not done
     - 2.824 to 4.035
     - 3.337 to 3.995 (8 rounds, not converged)
     - 104
   * - route-11
     - 3.619
     - 0 (under 3.75 ns)
     - 2.808 to 3.619
     - 3.277 to 3.454 (7 rounds)
     - 154
   * - pr-04
     - 3.959
     - not done
     - not kept
     - 3.761 to 3.959 (7 rounds)
     - not kept
   * - pr-05
     - 3.902
     - 4
     - 2.994 to 3.696
     - 3.501 to 3.696 (7 rounds)
     - 112

Both revisions stopped with leaf nets held, whose own driver copy would add
0.17 to 0.20 ns and pass the latest register, so the window of 0.15 ns was
not reached (0.177 and 0.195 ns).

The run repeats route-10 exactly up to the placed database: ``synth.v``,
``floorplan.odb``, ``scan.odb``, ``pdn.odb``, ``global_place.odb`` and
``placed.odb`` have the same checksums. Whether the later stages repeat was
shown by route-12 and pr-06 (below).

Verdicts of the recorded runs and of the release runs::

  SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults  (release)
  SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults  (release)

The release runs compared their figures with the committed record (the
``record`` check). Their DRC left out the kit's extra rules, as the command
does for a release of over 10,000 cells (590 rules against the 862 of the
recorded runs, which were clean too). Density was checked in neither.

Results of the base
-------------------

Every sign-off check passed, ``rebuilt`` (5 of 5), ``electrical`` (19 of
19) and ``antenna`` among them. Setup WNS +0.344 ns on core_clk and
+0.198 ns on fabric_clk, hold +0.081 ns, 52.6 mW, static IR drop 0.19%
(2.3 mV). The ECO held 252 input port nets and 8 nets that their diodes
alone take over the fanout limit, added 19 hold cells, sized up three clock
drivers (an SRAM tap and two balancing buffers) whose register or SRAM pins
read over 0.18 ns, and its rule check found no marker. Its extraction went
from -0.124 ns to +0.127 ns of setup in the flow's own mode.

.. list-table:: Worst paths of the base, sign-off, extracted, 5% OCV
   :header-rows: 1

   * - clock, mode, corner, check
     - route-10 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.069
     - +0.081
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.713
     - +2.897
     - ``ref_in[114]`` to ``u_ref_pipe.stage_one[114]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.268
     - +0.252
     - ``u_search.u_report.word[11]$_DFFE_PN0P_`` to ``u_search.g_lane[0].u_lane.half_data[9]$_DFFE_PP_``
   * - core_clk, func, slow, setup
     - +0.307
     - +0.344
     - ``u_search.g_lane[0].u_lane.g_divide[0].u_stage.quotient_out[5]$_DFF_P_`` to ``u_search.g_lane[0].u_lane.cost_new_zero[2]$_DFF_P_``
   * - core_clk, shift, fast, hold
     - +0.069
     - +0.081
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][27]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.807
     - +8.794
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.269
     - +0.252
     - ``u_search.u_report.word[11]$_DFFE_PN0P_`` to ``u_search.g_lane[0].u_lane.half_data[9]$_DFFE_PP_``
   * - core_clk, shift, slow, setup
     - +4.750
     - +4.723
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.097
     - +0.094
     - ``u_spill_queue.spill_tdata[28]$_SDFFE_PP0P_`` to ``u_spill_queue.buffer_data[1][59]$_DFFE_PP_``
   * - fabric_clk, func, fast, setup
     - +3.335
     - +3.354
     - ``spill_tready`` to ``u_spill_queue.spill_tdest[0]$_DFFE_PN0P_``
   * - fabric_clk, func, slow, hold
     - +0.266
     - +0.304
     - ``u_spill_queue.spill_tdata[28]$_SDFFE_PP0P_`` to ``u_spill_queue.buffer_data[1][59]$_DFFE_PP_``
   * - fabric_clk, func, slow, setup
     - +0.166
     - +0.198
     - ``spill_tready`` to ``u_spill_queue.spill_tdest[0]$_DFFE_PN0P_``
   * - fabric_clk, shift, fast, hold
     - +0.097
     - +0.094
     - ``u_spill_queue.spill_tdata[28]$_SDFFE_PP0P_`` to ``u_spill_queue.buffer_data[1][59]$_DFFE_PP_``
   * - fabric_clk, shift, fast, setup
     - +9.535
     - +9.554
     - ``spill_tready`` to ``u_spill_queue.spill_tdest[0]$_DFFE_PN0P_``
   * - fabric_clk, shift, slow, hold
     - +0.266
     - +0.304
     - ``u_spill_queue.spill_tdata[28]$_SDFFE_PP0P_`` to ``u_spill_queue.buffer_data[1][59]$_DFFE_PP_``
   * - fabric_clk, shift, slow, setup
     - +6.366
     - +6.398
     - ``spill_tready`` to ``u_spill_queue.spill_tdest[0]$_DFFE_PN0P_``

Own checks of the base: ``check_final`` passed every check. core_clk
arrives from 3.209 to 3.473 ns at the slow corner, a skew of 0.263 ns
(route-10 0.649 ns) with 3.473 ns of insertion; fabric_clk 0.181 ns and
2.395 ns. Utilization 52.3%.

Final instances by kind (``make size_report``, which tells the cells added
after synthesis apart by their nets and masters):

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - area (um2)
   * - logic
     - 31,811
     - 327,525
   * - scan flops
     - 8,940
     - 568,397
   * - clock gates
     - 9
     - 278
   * - clock tree and balancing
     - 2,435
     - 56,277
   * - hold cells
     - 552
     - 9,014
   * - repair buffers
     - 7,495
     - 70,150
   * - tie cells
     - 3,017
     - 21,896
   * - antenna diodes
     - 106
     - 577
   * - placed cells
     - 54,365
     - 1,054,114

Results of the drop
-------------------

Every sign-off check passed, ``frozen`` and ``rebuilt`` among them. The
frozen figures: 4,574 cells added, 2,267 removed, 29,132 resized and 42,795
moved against the base, 56,693 nets rerouted, no change to ports, pins or
outline. Utilization outside the macros 56.04% (goal at most 57%), 42,847
synthesized cells (goal at most 45,000), 54.6 mW, IR drop 0.13% (1.6 mV).
The ECO held 252 port nets and 2 diode nets, added 15 hold cells and sized
up two clock drivers.

.. list-table:: Worst paths of the drop
   :header-rows: 1

   * - clock, mode, corner, check
     - pr-04 (ns)
     - slack (ns)
     - worst path (start, end)
   * - core_clk, func, fast, hold
     - +0.061
     - +0.086
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.901
     - +2.862
     - ``ref_in[42]`` to ``u_ref_pipe.stage_one[42]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.229
     - +0.280
     - ``u_search.bank_addr[32]$_DFF_PN0_`` to ``g_count[3].u_count_unit.read_addr[5]$_DFF_P_``
   * - core_clk, func, slow, setup
     - +0.291
     - +0.354
     - ``u_search.g_lane[0].u_lane.g_divide[0].u_stage.quotient_out[5]$_DFF_P_`` to ``u_search.g_lane[0].u_lane.cost_new_zero[2]$_DFF_P_``
   * - core_clk, shift, fast, hold
     - +0.061
     - +0.086
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][51]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][51]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.624
     - +8.677
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.229
     - +0.280
     - ``u_search.bank_addr[32]$_DFF_PN0_`` to ``g_count[3].u_count_unit.read_addr[5]$_DFF_P_``
   * - core_clk, shift, slow, setup
     - +4.229
     - +4.347
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.100
     - +0.098
     - ``u_refill_even.g_region_sync[0].u_read_pointer_sync.first_stage[7]$_DFF_PN0_`` to ``u_refill_even.g_region_sync[0].u_read_pointer_sync.sync_out[7]$_DFF_PN0_``
   * - fabric_clk, func, fast, setup
     - +3.419
     - +3.430
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[1]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.277
     - +0.286
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.221
     - +0.254
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[1]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.100
     - +0.098
     - ``u_refill_even.g_region_sync[0].u_read_pointer_sync.first_stage[7]$_DFF_PN0_`` to ``u_refill_even.g_region_sync[0].u_read_pointer_sync.sync_out[7]$_DFF_PN0_``
   * - fabric_clk, shift, fast, setup
     - +9.619
     - +9.630
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[1]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.277
     - +0.286
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.421
     - +6.454
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[1]$_DFFE_PP_``

Against the base of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-11)
     - drop (pr-05)
   * - synthesized cells
     - 41,024
     - 42,847
   * - placed cells (own check)
     - 54,365
     - 56,639
   * - setup WNS core_clk / fabric_clk (ns)
     - +0.344 / +0.198
     - +0.354 / +0.254
   * - hold WNS, fast corner (ns)
     - +0.081
     - +0.086
   * - core_clk skew / insertion (ns, own check)
     - 0.263 / 3.473
     - 0.287 / 3.684
   * - power (mW)
     - 52.6
     - 54.6

Own checks of the drop: ``check_final`` passed every check: core_clk 3.397
to 3.684 ns, a skew of 0.287 ns (pr-04 0.382 ns) and 3.684 ns of insertion
(pr-04 4.039 ns); fabric_clk 0.137 ns and 2.322 ns; utilization 56.0%.

Own checks of both revisions (``make signoff``): the floorplan check (64
checks), scan shift through both final netlists (every chain, in exactly
its length), four-state on both RTLs, the Liberty models at three corners
(2,012 figures each), the abstract and SDC checks, the frozen-layout
comparison (outline, 593 pins, 10 macros, the grid on Metal1, Metal5 and
TopMetal1 and its vias), and every damaged case behaved as it must. Neither
final database changed during sign-off.

Repeat: route-12 and pr-06
--------------------------

A second clean clone, of c80e1cf (this record's commit, whose stage inputs
equal 2731b2e's), ran one ``make signoff`` from an empty build folder at 8
threads. Every database of the base, from ``synth.v`` to ``final.odb``, and
of the drop, from its ``synth.v`` to ``final.odb``, has the same
checksum as in route-11 and pr-05, with two exceptions that carry no design
data. The drop's ``grt.odb`` differs in 40 bytes of internal numbering while
its DEF, route guides and log are equal, and its ``routed.odb`` and every
later database are equal again. Each ``final.gds`` differs only in the dates
that GDS records in its library and structure headers. All ten committed
views equal the rebuilt ones byte for byte.

Its make ended with status 0, with every own check passing, the same skew
and insertion figures as above, and a ``runs/signoff.csv`` equal to the
committed one::

  SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

Open items
----------

- The release runs were not repeated in the second clone.
- Balancing stopped with leaf nets held (0.177 and 0.195 ns on the
  global-route estimate), so its 0.15 ns window was not reached.
- ``eco.tcl`` writes the fanout limit of 8 as a number rather than the
  ``tie_fanout`` setting, and holds port nets and diode nets in two blocks
  that could be one proc.
- ``latest_clock_sink`` in ``open.tcl`` walks the clock tree again for the
  latest register, where ``subtree_span`` already walks it for the latest
  arrival and could return the pin as well. Merging them changes a stage
  input, so it waits for the next run.
