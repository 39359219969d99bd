route-16, m1-01 and pr-10: release 1.2, spare cells and the no-update bit
=========================================================================

A clone of 9083aa0 was brought step by step to the scripts of release 1.2
and built the base (route-16), the drop (pr-10) and the metal-only level
(m1-01) in one build folder. Stages were redone where their inputs changed,
so this build is not a clean checkout. The faults met on the way, and the
fix of each, were these.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage and message
     - cause
     - fix
   * - global placement, ``DFT-0005 Cell 'spare_15_11' doesn't have a
       valid clock connected`` for all 91 spare flops
     - The spare script tied every input pin of type SIGNAL, and the flops'
       clock pin is of type CLOCK, so it was left open.
     - Every input but the supplies is connected. All 91 flops are then
       stitched into the core_clk chains.
   * - global placement, ``ODB-0369 Attempt to connect iterm of dont_touch
       instance spare_0_0``
     - dont_touch was set before the ties were connected.
     - dont_touch is set last.
   * - tree stage, ``spare cell spare_56_11 is sg13g2_sdfrbpq_2, no spare
       master`` (the spare count)
     - Repair sized up a spare flop that drives a long scan hop.
     - A spare flop may be of any size of its master.
   * - placement, ``RSZ-3006 Failed to insert buffer before loads for net
       u_output_arbiter.spare_valid`` after ``ODB-1211 ... spare_76_13/SCD
       is dont_touch``
     - The spare flops were made dont_touch through repair, and repair
       stops where a dont_touch scan input needs a buffer in front.
     - The spare flops are never dont_touch.
   * - placement, flow check: ``spare_78_18/VDD is on no supply net`` (2,418
       pins)
     - ``global_connect`` skips dont_touch cells (``ODB-0383``).
     - The spares' supplies are joined before they become dont_touch.
   * - drop placement, ``DPL-0033``: ``spare_1_11 (sg13g2_sdfrbpq_2)
       overlaps spare_1_10 (sg13g2_buf_2)``
     - A fixed spare flop was sized up in place.
     - Only the spare gates are fixed, and the flops stay placed.
   * - drop global route, ``RSZ-0074 Failed to build tree from global
       routes for pin 'spare_66_11/Q' and net 'scan_out[0]'``
     - A chain ended on a spare flop without an output net, so the
       stitcher hung it on the scan_out net that the RTL ties low, which
       then had two drivers.
     - The drop's import gives each spare flop an output net, and the flow
       check fails on a net with two drivers. Run on the faulty drop's
       placed database, it printed ``net scan_out[0] has 2 drivers``.
   * - post-route ECO, ``1 nets break the antenna rule after 3 rounds``:
       ``net5170``, ``fanout5176/A (sg13g2_buf_2)``, Metal2 ratio 318
       against 200
     - Six diodes went onto the net, but none beside the gate, where spare
       group 20 fills the rows. A jumper round, a diode round with
       congestion allowed and a reroute of the net each left the ratio at
       318.
     - A buffer whose input still breaks the rule takes sg13g2_buf_8. The
       trial on the stage's database ended with no violation.
   * - tenc_m1 routing, ``DRT-0155 Guide in net _00001_ uses layer Metal5
       ... outside the allowed routing range [Metal2, Metal4]``
     - The detailed router was given the ECO's layer range, and the kept
       nets' guides reach above it.
     - Global routing of the changed nets keeps Metal2 to Metal4, and the
       detailed router takes the whole range again.
   * - tenc_m1 routing, ``DRT-1231 Pin u_ingest.head_record[1]$_DFF_P_/SCD
       does not have access point`` (3,235 violations after the first pass)
     - A jumper round of ``repair_antennas`` on the global routes, run for
       every net, had rewritten the kept nets' guides. Without it the
       router ended with no violation (a trial in a scratch folder).
     - The jumper round is gone. A first fix that also routed again the
       other nets of every cell on a changed net (153 nets) failed in the
       same way on ``spare_67_12/SCD``, and was taken out.
   * - tenc_m1 routing, ``search_no_update`` breaks the antenna rule at
       ``spare_29_8/A1``, Metal3 ratio 699 against 200
     - The search's copy of the bit runs about 800 um from the frame
       control to the lane, into small spare inputs, and no diode can be
       added.
     - The net takes the inputs of the four nearest free spare inverters
       (``spare_30_0``, ``spare_30_1``, ``spare_43_0``, ``spare_43_1``,
       outputs open) and is routed again, which ended with no violation.

Results
-------

.. list-table:: Sign-off of route-16 and pr-10 (slow corner setup, fast corner hold)
   :header-rows: 1

   * - figure
     - route-16 (1.2 base)
     - pr-10 (1.2 drop)
     - route-14 (1.1 base)
     - pr-08 (1.1 drop)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - PASS, 30
     - PASS, 31
   * - setup / hold (ns)
     - +0.349 / +0.094
     - +0.304 / +0.095
     - +0.329 / +0.092
     - +0.285 / +0.096
   * - power on the workload (mW)
     - 42.51 (goal 43.5)
     - 45.35 (goal 45.5)
     - 41.47
     - 43.60
   * - clock network power (mW)
     - 14.01
     - 14.98
     - 13.43
     - 13.70
   * - core_clk skew / insertion, sign-off figures (ns)
     - 0.354 / 3.332
     - 0.332 / 3.358
     -
     -
   * - static IR drop
     - 0.17%
     - 0.12%
     - 0.17%
     - 0.19%
   * - placed cells, spares included
     - 54,835
     - 57,375
     - 53,459
     -
   * - utilization outside the macros
     - 52.26% (51.46% without spares)
     - 56.17% (goal 57%)
     - 51.4%
     - 55.3%

The base carries 79 spare groups (1,300 cells, 16,264 um2, 1.54% of the
standard-cell area), and the drop keeps them. The sign-off of route-16 and
pr-10 was recorded at e99a98b, and that of m1-01 at f8f4c95.

Setup and hold kept the margins of 1.1. Power rose by 1.04 mW in the base
and 1.75 mW in the drop, mostly in the clock network (+0.58 and +1.28 mW):
the 91 spare flops are on the ungated core_clk tree, and the drop now also
clocks the no-update bit's six registers. Both stay under their goals.

tenc_m1 (m1-01)
---------------

The mapping used 15 spares (6 flops, 9 multiplexers) and 4 spare inverters
as antenna loads, and connected or cut 46 nets. It reached GDS with no
routing violation and no antenna violation, and no cell of the base was
added, moved, resized or removed. ``make masks`` then failed:

.. code-block:: text

   masks made again: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopVia1, Via1, Via2, Via3, Via4
   masks kept: Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, pSD, prBoundary
   FAIL mask Metal5 changed
   FAIL mask TopMetal1 changed
   FAIL mask TopVia1 changed
   FAIL mask Via4 changed

Every front-end mask is the base's, so the change is metal-only, but the
router moved some kept wires above Metal4 (63 shapes on Metal5, 6 on
TopMetal1, 30 vias on Via4, 4 on TopVia1). The routed nets are kept only as
wires of ordinary nets, which the router may rip up where it repairs the
changed nets. The closing notes name the fix, which was not tried here:
route the changed nets in a scratch session in which every kept net is
special, and splice their wires back.

The sign-off run of tenc_m1 ran most of its checks before this record was
written (it had not ended). Timing (slack, corners, electrical), power,
bench on the RTL, coverage, mutants, antenna, routing, IR and LVS passed.
It fails on:

.. code-block:: text

   FAIL  frozen   6 of 10 items passed   (Via4 7, Metal5 8, TopVia1 2, TopMetal1 2 changes)
   FAIL  equiv    5 of 8952 registers' next states differ from the synthesised netlist:
                  frame_no_update, u_frame_ctrl.entry_no_update[0], u_frame_ctrl.entry_no_update[1],
                  u_ingest.pending_no_update, u_ingest.started_no_update
   FAIL  gatesim  18 of 24 items: test=key_frame, frame 1: header word 3 is 0000, expected 0013
   FAIL  rtl      4 of 6 items

The mapped netlist is therefore functionally wrong: five of the six copied
registers do not follow the patched RTL, and on the netlist a frame's
updates are cleared where they must not be. The copies of the sibling
multiplexer chains are the suspects (``map.tcl``), which the sign-off
equivalence was meant to catch, and did. The cause was not found in this
session. Not run for tenc_m1: its own
checks (``M1_OWN_CHECKS``), ``make masks_bad``, and the worst paths before
and after the change. The abstract of tenc_m1 equals the base's but for
its header line.

Not run in route-16: ``make release``, ``check_slot`` (release 1.0's base
was being rebuilt), the own checks of ``make signoff`` other than
``flow_checks``, ``check_floorplan``, ``check_floorplan_bad``,
``scan_shift`` (placed netlist, all eight chains pass with the spare
flops), ``spare_report`` and ``spare_report_bad`` (the reach fails, see the
floorplan notes), and ``size_report``.
