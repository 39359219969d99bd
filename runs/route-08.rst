route-08 and pr-02: both revisions from one clean clone
========================================================

A clean clone of 12c8bdf ran ``make signoff`` for the base at 8 threads, from
synthesis to GDS with no stage taken as built. Once the base was placed, the
drop's ECO flow ran beside it in the same build folder (``make pr``, 8
threads, run pr-02), after the clone was brought to 498231b and then dc47287.
Those two commits added the drop's scripts, records and make targets and
changed no input of a base stage: every base stage's checksum stamp stayed as
it was, and nothing of the base was rebuilt. ``make signoff_pr`` then ran the
drop's views, sign-off and own checks.

The base flow took 71 minutes to GDS. Stages are redone on a change of their
inputs' content (checksum stamps since 3df701e). Shown once on a scratch
build: touching ``rtl/tenc_search.sv`` and ``flow/scripts/floorplan.tcl``
rebuilt nothing, and one changed line in ``floorplan.tcl`` redid the
floorplan alone. Sign-off ran beside the drop's flow and
its own sign-off.

Changes against route-07
------------------------

- The arrivals are balanced again at global route on the global-route
  estimate, with an incremental route after each round (67 buffers, core_clk
  2.984 to 3.760 ns before, 3.531 to 3.735 ns after). The tree stage added
  68 balancing buffers as in route-07.
- Hold is repaired with 0.08 ns of margin (0.05 in route-07): 489 hold cells
  after the tree, 44 at global route and 34 in the ECO.
- The post-route ECO changed 46 cells and routed 54 nets again: two SRAM
  inputs got a buffer beside the pin, four tree drivers went one size up,
  and hold repair added 34 cells.

Base results
------------

Verdict of the base::

  SIGNOFF FAIL tenc (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but one. ``antenna`` failed on one net::

  fail nets: 1 nets break an antenna rule: refill_tdata[24] on Metal2 at hold7564/A (ratio 484.77, at most 200.00)

The hold cell ``hold7564`` (sg13g2_dlygate4sd3_1) was added by the post-route
ECO on the net from the ``refill_tdata[24]`` pin, and the Metal2 wire from the
pin to it has no diffusion on it. The ECO's own antenna check found the
violation, its three rounds of diode repair did not clear it, and the stage
went on without stopping. Two faults of the flow follow: the ECO must fail on
an antenna violation it leaves, and a hold cell on an input-port net needs a
diode beside its input (or the hold padding inside the port buffer's far
side). Neither fix has been run, so the miss stands in ``signoff/pending``.
route-07, with 0.05 ns of hold margin, had no such cell and passed.

Worst paths per clock, mode and corner (sign-off, extracted, 5% OCV), against
route-07:

.. list-table::
   :header-rows: 1

   * - clock, mode, corner, check
     - route-07 (ns)
     - route-08 (ns)
     - worst path in route-08 (start, end)
   * - core_clk, func, fast, hold
     - +0.036
     - +0.066
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][0]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][2]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.942
     - +2.892
     - ``ref_in[4]`` to ``u_ref_pipe.stage_one[4]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.141
     - +0.206
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][0]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][2]$_DFFE_PP_``
   * - core_clk, func, slow, setup
     - +0.268
     - +0.194
     - ``u_search.search_owns_tables$_DFFE_PN0P_`` to ``u_prob_store.g_memory[1].u_sram.u_macro``
   * - core_clk, shift, fast, hold
     - +0.036
     - +0.066
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][0]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][2]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.763
     - +8.764
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.141
     - +0.206
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][0]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_extra[0][2]$_DFFE_PP_``
   * - core_clk, shift, slow, setup
     - +4.654
     - +4.682
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.067
     - +0.093
     - ``u_refill_odd.write_word[12]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, fast, setup
     - +3.338
     - +3.330
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.215
     - +0.279
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.166
     - +0.144
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.067
     - +0.093
     - ``u_refill_odd.write_word[12]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, fast, setup
     - +9.538
     - +9.530
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.215
     - +0.279
     - ``u_refill_odd.write_word[23]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.366
     - +6.344
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[0]$_DFFE_PP_``

Setup on fabric_clk lost 22 ps against route-07 on the spill port's input
path, which the change did not touch. It stays 3 ps under route-05's
+0.147 ns. Hold at the fast corner rose from +0.036 to +0.066 ns with the
larger margin, for 127 more hold cells (567 against 440).

Own checks on the base (``make signoff``): the floorplan check (64 checks),
scan shift through the final netlist, four-state, the Liberty models at three
corners (2,012 figures each), the views' abstract and SDC checks and every
damaged case behaved as they must, and the final database was unchanged
after sign-off. ``check_final`` failed on the core_clk skew. Before the ECO
the extraction read 0.267 ns; the ECO then sized up four tree drivers whose
nets were over 0.2 ns, which made their registers earlier (the earliest is
now in encoder 1's fetch stage, 3.351 ns). The ECO should balance again on
its extraction, or split such nets instead of sizing their drivers. That has
not been run, so the miss stands in ``signoff/pending`` with its best figure.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, sign-off extraction)
     - route-07
     - route-08
   * - core_clk register arrivals
     - 3.035 to 3.536 ns
     - 3.351 to 3.778 ns
   * - core_clk skew (at most 0.40 ns)
     - 0.501 ns, FAIL
     - 0.427 ns, FAIL (0.267 ns before the ECO)
   * - fabric_clk skew
     - 0.196 ns
     - 0.185 ns
   * - core_clk insertion (at most 4.0 ns)
     - 3.536 ns
     - 3.778 ns
   * - placed instances
     - 54,089
     - 54,287


Drop results (pr-02)
--------------------

The drop's ECO flow imported the patched netlist into the base's placement:
8,934 cells kept in place by name and 9,839 by structure, 23,812 added and
21,989 removed, and after placement 15,353 kept cells were still in place and
3,420 had moved (0.42 um on average, 15.6 um at most). Placed utilization went
from 48.6% to 52.1% on the same outline.

Verdict of the drop::

  SIGNOFF FAIL tenc_pr (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

``routing`` failed on three TopMetal1 spacing markers between a VDD strap
and ``clock_split_4_net`` (x 2,180.08 um, y 542 to 554 um). That net is a
split made at global route, and the router took it up to TopMetal1 beside a
strap. It stands in ``signoff/pending``. The frozen check passed on ports,
pins and outline.

.. list-table::
   :header-rows: 1

   * - clock, mode, corner, check
     - route-08 (base) (ns)
     - pr-02 (ns)
     - worst path in pr-02 (start, end)
   * - core_clk, func, fast, hold
     - +0.066
     - +0.086
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][26]$_DFFE_PP_``
   * - core_clk, func, fast, setup
     - +2.892
     - +2.852
     - ``ref_in[128]`` to ``u_ref_pipe.stage_one[128]$_DFF_P_``
   * - core_clk, func, slow, hold
     - +0.206
     - +0.263
     - ``g_count[3].u_count_unit.write_data[19]$_DFF_P_`` to ``g_count[3].u_count_unit.u_bank.u_macro``
   * - core_clk, func, slow, setup
     - +0.194
     - +0.164
     - ``u_search.g_lane[0].u_lane.g_divide[0].u_stage.quotient_out[7]$_DFF_P_`` to ``u_search.g_lane[0].u_lane.cost_new_zero[2]$_DFF_P_``
   * - core_clk, shift, fast, hold
     - +0.066
     - +0.086
     - ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][26]$_DFFE_PP_`` to ``g_encoder[1].u_bool_encoder.u_fetch.entry_probs[3][26]$_DFFE_PP_``
   * - core_clk, shift, fast, setup
     - +8.764
     - +8.653
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - core_clk, shift, slow, hold
     - +0.206
     - +0.263
     - ``g_count[3].u_count_unit.write_data[19]$_DFF_P_`` to ``g_count[3].u_count_unit.u_bank.u_macro``
   * - core_clk, shift, slow, setup
     - +4.682
     - +4.344
     - ``core_rst_n`` to ``u_search.g_lane[0].u_clock_gate.u_cell``
   * - fabric_clk, func, fast, hold
     - +0.093
     - +0.103
     - ``u_refill_even.write_done[12]$_DFF_PN0_`` to ``u_refill_even.write_pointer[11]$_DFFE_PN0P_``
   * - fabric_clk, func, fast, setup
     - +3.330
     - +3.398
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, func, slow, hold
     - +0.279
     - +0.297
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, func, slow, setup
     - +0.144
     - +0.161
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, fast, hold
     - +0.093
     - +0.103
     - ``u_refill_even.write_done[12]$_DFF_PN0_`` to ``u_refill_even.write_pointer[11]$_DFFE_PN0P_``
   * - fabric_clk, shift, fast, setup
     - +9.530
     - +9.598
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``
   * - fabric_clk, shift, slow, hold
     - +0.279
     - +0.297
     - ``u_refill_odd.write_word[1]$_DFF_P_`` to ``u_refill_odd.u_queue.u_macro``
   * - fabric_clk, shift, slow, setup
     - +6.344
     - +6.361
     - ``spill_tready`` to ``u_spill_queue.spill_tdata[33]$_DFFE_PP_``

Own checks on the drop (``make signoff_pr``): ``check_frozen`` found all seven
groups equal to the base (outline, 593 pin shapes, 10 macros, the Metal1,
Metal5 and TopMetal1 grid and its vias) and failed on its damaged copy;
``check_final`` read utilization 55.9%, core_clk skew 0.301 ns, insertion
3.957 ns and fabric_clk skew 0.180 ns, all within their bars; the Liberty
models agree with the flat block at three corners.

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-08)
     - drop (pr-02)
   * - synthesized cells
     - 41,024
     - 42,847
   * - placed instances
     - 54,287
     - 56,508 (about 56,500 expected)
   * - cell area (um2)
     - 1,052,561
     - 1,128,014
   * - utilization outside the macros
     - 52.2%
     - 55.9%
   * - power on the workload
     - 52.0 mW
     - 54.6 mW
   * - static IR drop
     - 0.19%
     - 0.13%
   * - frozen figures
     -
     - 4,504 cells added, 2,256 removed, 29,125 resized, 42,713 moved, 56,519 nets routed again

The frozen figures count against the base's final database, so the whole
tree, repair and routing of the drop show as changed, as expected of a new
placement of the changed logic. Not run on the drop: the four-state
simulation and the scan shift through its final netlist.

