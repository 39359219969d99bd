Route-24 to route-25, pr-16 and pr-17: the top-edge spare row, and clock nets kept over the macros
==================================================================================================

The spare reach of route-22 was 286.1 um against the listed 274.6 um, and
the drop's core_clk register skew passed by 3 ps only because the post-route
ECO sized one buffer whose net it then routed again. This round added a row
of spare groups along the core's top edge (190fd5e) and built both
revisions with one ``make signoff`` from a clean clone of it (route-24 and
pr-16). The drop failed its skew and hold there, for the reason behind the
thin margin of pr-15. Its cause was found in global routing's capacity on
TopMetal1 and mended (8d16036), and both revisions were built again in
steps from route-24's and pr-16's tree databases (route-25 and pr-17), whose
detailed routing did not converge over copy 1. Both changes were taken out
again, so the layout of record stays route-22 and pr-15.

Top-edge spare row
------------------

The worst spare reach of route-22 lay in the band above the last row of
grid points, 181 um below the core's top edge, left of count bank 0.
At 190fd5e, global placement adds a row of points half a pitch below the
top edge where the band is deeper than half a pitch, and a column along the
right edge likewise. Each point is moved to the rows like a grid point and
dropped within half a pitch (Manhattan) of another. In the base this adds
one group, at
410.1, 1192.8 um, which makes 80 groups and 1,316 cells. Route-24 placed
exactly the group and the cell count of the trial route-23.

Route-24 and pr-16, one ``make signoff`` from a clean checkout
--------------------------------------------------------------

A clean clone of 190fd5e was built into an empty folder from 18:36 (UTC),
with release 1.0's base for the slot comparison built beside it. The base
reached GDS at 21:09 and the drop at 21:03.

The base, route-24, passed every check of its sign-off run but ``rebuilt``,
because the committed views are those of route-22::

    SIGNOFF FAIL tenc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (base)
     - route-22
     - route-24
   * - spare groups, cells
     - 79, 1,300
     - 80, 1,316
   * - worst spare reach (``make spare_report``)
     - 286.1 um
     - 251.2 um (``fanout5718``), mean 90.4 um
   * - power on the workload (sign-off, goal 43.5 mW)
     - 43.42 mW
     - 42.905 mW
   * - setup / hold slack (sign-off)
     - +0.295 / +0.091 ns
     - +0.346 / +0.093 ns
   * - core_clk register skew, insertion delay (``make check_final``)
     - 0.348, 3.786 ns
     - 0.275, 3.729 ns
   * - utilization (``make check_final``)
     - 52.5%
     - 52.4%

Every own check of the base in that ``make signoff`` passed but ``make
spare_report``, on the 160 um target.

The drop failed. Its global-route database had seven clock nets whose
guides run more than 150 um beyond the box of their pins (``make
clock_detours DETOUR_DB=grt.odb``), five of them round the left end of
probability table copy 1, which reaches the core's right edge::

    428.2 um  clknet_4_15__leaf_g_encoder\[1\].u_bool_encoder.gated_clk_regs  pins 2293,516-2389,671  guides 1865,410-2390,706
    402.7 um  clock_balance_core_61_net  pins 2296,516-2395,675  guides 1894,403-2398,706
    400.3 um  clock_balance_core_11_net  pins 2279,512-2457,724  guides 1879,418-2462,727

Two of them left register clock pins at 0.335 ns and 0.305 ns of slew
(slow corner, extracted), so the ECO sized their drivers up. Their pins
changed, so the ECO routed both nets again, and the new routes cross the
macro instead of running round it (neither is among the four nets that
``make clock_detours`` lists on pr-16's final database). The registers
below them then launched about 0.5 ns earlier. The ECO's hold repair had already run on the old
extraction and did not see this. On the flow's extraction after the ECO::

    worst slack max -0.100   (search lane 0, part_one[18])
    worst hold slack slow -0.022   (cache_data[25] to entry_probs[2][25], launch clock at 2.939 ns)
    core_clk flop clock pins 9083: arrival 3.203 to 3.732 ns   (slow Liberty model's log)

That is a register skew of 0.529 ns against 0.40 ns. The drop's sign-off
run was stopped after 34 minutes, once the cause was known. By then it had
failed ``slack`` on hold, at the same scan hop, and ``rebuilt``, and had
passed 25 other checks, among them parasitics, electrical, clocks, power,
routing and LVS::

    fail hold/func/fast_1p32V_m40C: -0.01792 ns (at least 0), g_encoder[1].u_bool_encoder.u_fetch.cache_data[25]$_DFFE_PP_/Q to g_encoder[1].u_bool_encoder.u_fetch.entry_probs[2][25]$_DFFE_PP_/SCD; 1 of 20651 endpoints miss, by 0.01792 ns in all

``make pr_check_final`` then read the skew on that run's extraction::

    FAIL core_clk skew 0.530 ns at most 0.40 ns

Pr-15 met its skew by the same mechanism acting on the latest branch
instead of an early one.

Cause: TopMetal1 capacity in global routing
-------------------------------------------

Over the macros, Metal2 to Metal4 are blocked, so TopMetal1 is the only
vertical layer that can cross them. Its 3.28 um pitch leaves two or three
tracks in a 7.2 um gcell, and the 15% reduction applied to Metal4 through
TopMetal1 floored that to one or two. Global routing therefore saw half
or less of the real vertical capacity over copy 1, though TopMetal1 carried
2.2% of its resource over the whole block, and routed clock and signal nets
round the macro's end. The ECO's incremental route, whose congestion
report after reading the database's guides shows no demand at all, put the
two sized nets of pr-16 straight over the macro, and detailed routing
finished them there.

The mend (8d16036) keeps Metal4 and Metal5 at the 15% reduction and
TopMetal1 at none, in global routing and in the ECO's route. The straps
are blockages already. On pr-16's tree database, in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure at global route (drop)
     - pr-16
     - mend
   * - TopMetal1 resource / demand
     - 124,181 / 2,722
     - 188,621 / 6,789
   * - worst setup slack of the first route
     - -4.862 ns
     - -0.808 ns
   * - clock split buffers
     - 5
     - 0
   * - core_clk registers before balancing
     - 2.817 to 3.816 ns
     - 3.256 to 3.656 ns
   * - balancing buffers
     - 190
     - 87

Two other ideas were judged at global route. Keeping signal nets off TopMetal1
altogether made the first balancing round wider (2.732 to 3.907 ns), and
it was stopped. After route-25 stalled, the same was tried with TopMetal1
at full capacity for the clock nets. On pr-16's tree database it gave
eight clock splits and a first-route worst setup slack of -4.396 ns, as
without the capacity change, and it was stopped. Forcing an incremental
global route of five detoured nets from the saved database, by moving or
resizing their drivers, rerouted none of them (``GRT-0009 rerouting 0 nets``). Why those edits did not mark
the nets was not found.

Route-25 and pr-17, built in steps
----------------------------------

Route-24's and pr-16's build folders were copied, and the stamps redid
global routing and every stage after it, for both revisions.

Global routing of the mend gave no clock net more than 150 um beyond its
pins' box in either revision (``make clock_detours DETOUR_DB=grt.odb``), the
base needed two clock splits instead of four, and the worst setup slack
after repair was -0.045 ns (base) and -0.062 ns (drop), against -0.022 ns
and -0.065 ns in route-24 and pr-16.

Detailed routing then stalled. Violations by iteration::

    route-25: 15,703  2,792  2,622  904  873  870  848  822  811  798
    pr-17:    17,412  3,014  2,846  697  630  609  567  540  523
    route-24: 15,500  2,460  2,147   97   26   23   22   22    0

Nearly all markers of the fifth iteration lie over copy 1 (x 2,200 to
2,400 um, y 500 to 700 um). In route-25 there are 565 on Metal4 (397
shorts between nets, 49 shorts and 59 spacing faults against the macro),
144 on Metal5 and 126 on TopMetal1. Why the router could not fit the extra
crossings that global routing now allowed was not analysed further. Both
runs were stopped at about 23:10.

Not done
--------

- The spare reach stays at 286.1 um in the layout of record. The top-edge
  row (190fd5e) runs at that commit, outside the build. It gave 251.2 um
  and a base that passed every sign-off check but ``rebuilt``, but its drop
  needs a mend of the ECO first.
- The capacity mend (8d16036) runs at that commit, outside the build.
  Neither form that kept signal nets off TopMetal1 helped, and a form that
  limits the extra capacity to the clock nets some other way was not
  found.
- The drop's flaw stands in route-22 and pr-15 too. Where the ECO sizes the
  driver of a tree net that runs round a macro, the new route crosses the
  macro and the branch arrives earlier, after the ECO's hold repair. In
  pr-15 this struck the latest branch and helped, and in pr-16 it struck
  early branches and broke the skew and hold.
- Every own check of pr-16 but ``pr_check_final`` passed, and their logs
  were not read further. Its sign-off run was stopped before it wrote
  a report, so its figures (power among them) were not kept.
- No views were built from route-25 or pr-17, and no sign-off ran on them.
- The test command ``bash .ci/run`` passed (exit 0, empty HOME) on a clean
  clone of 47b8cbd, which holds the top-edge row, and on one of fb492b4,
  which holds neither change.
