place-03: first placement at full size with one lane
====================================================

Commit 57eb34b, flow through detailed placement with repair, 8 threads.
44,050 instances, 888,049 um2 of cells, 49.1% of the core less the macros.
Setup was 0.9 ns short on core_clk and 1.3 ns short on fabric_clk, against
the 0.43 ns (5% of the period) that placement must reach before routing.

What the reports showed
-----------------------

The worst core_clk path ran through the search lane's savings and decision
in one cycle, about 35 levels::

  Startpoint: u_search.g_lane[0].u_lane.product_update[3]$_DFF_P_
  Endpoint: u_search.g_lane[0].u_lane.decide_update$_DFF_P_
                                       -0.909   slack (VIOLATED)

A divider stage waited for the incoming remainder's sign at the head of its
26-bit carry chain (-0.124 ns), and the count unit's 32-bit increment was
mapped as a ripple (-0.121 ns). On fabric_clk the refill port's input went
through about 25 levels of region logic and a 0.19 pF wire to the register
behind ``refill_tready`` (-1.304 ns).

Fixes
-----

- The search lane registers the savings as two short sums and compares with
  the update cost in the next stage. The divider stage forms the add and the
  subtract in parallel and selects by the registered sign.
- The refill port takes every beat into a two-beat input buffer and sets
  ``refill_tready`` from registered state only.
- The count increment carries byte by byte from registered all-ones flags,
  so no carry crosses more than one byte in a cycle.

Every fix kept the bench's nine runs passing, and the search still takes
1,068 cycles at the token port.

.. list-table::
   :header-rows: 1

   * - path
     - place-03 (ns)
     - place-05 (ns)
   * - lane savings to decision
     - -0.909
     - +1.97
   * - lane divider stage
     - -0.124
     - -0.06
   * - refill_tready
     - -1.304
     - +2.98 (place-04)
   * - count write_data
     - -0.121
     - +1.37 (place-04)
   * - core_clk WNS
     - -0.909
     - -0.134
   * - fabric_clk WNS
     - -1.304
     - +0.556

Hold at the fast corner (about -0.25 ns on both clocks) was not repaired in
this or any later run; it waits for the clock tree.
