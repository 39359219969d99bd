Route-22 and pr-15: the drop's clock skew met by the post-route ECO, both revisions from one clean checkout
=========================================================================================================

The drop pr-12 missed the core_clk register skew target (0.433 ns against
0.40 ns on the own check), and route-19 and pr-12 had been built in steps in
one build folder. This round met the skew in the post-route ECO (319bd6e),
committed the drop's new views (c39a2ab), and built both revisions with one
``make signoff`` from a clean clone of c39a2ab: the base as route-22 and the
drop as pr-15. A trial of a row of spare groups along the core's top edge
(route-23) was built beside it, for the base only.

The ECO change
--------------

Where the core_clk register skew on the extracted wires comes within
0.04 ns of its 0.40 ns limit, the ECO walks the latest register's clock path
up to the first cell that is not a buffer and sizes up the buffer with the
slowest output, ahead of its repair (319bd6e). On pr-12's routed database
the ECO read::

    core_clk registers 3.414 to 3.845 ns, latest g_encoder\[1\].u_bool_encoder.u_fetch.cache_data\[39\]$_DFFE_PP_/CLK
    latest branch: clkbuf_4_15__f_g_encoder\[1\].u_bool_encoder.gated_clk_regs now sg13g2_buf_16 (output slew 0.179 ns)
    cells added or resized: 59

That buffer drives the tree net that global routing took round probability
table copy 1 to ``clock_split_5``. Its pins changed, so the ECO routed the
net again, and the new route crosses the macro on TopMetal1 instead of
running round it on Metal5::

    before: guide Metal5 1965,504-2390,511 ... 1908,698-1972,705 ... 1965,705-2275,712 (round the macro's left end)
    after:  guide TopMetal1 2268,496-2275,712 (straight over the macro)
    *D_NET *54645 0.191013   (eco_before_fast.spef)
    *D_NET *54645 0.0483383  (eco_after_fast.spef)

The latest register of pr-12, ``cache_data[39]``, arrived at 3.845 ns at the
slow corner before the ECO, at 3.779 ns with sg13g2_buf_16 on the old wires
(a session of its own on pr-12's routed database and extraction), and at
3.596 ns on the new route. Most of the gain is therefore the shorter wire,
not the size. The skew is now set by other registers of encoder 1
(``entry_probs[2][32]``, 3.811 ns) and of encoder 0 (``in_flight``,
3.414 ns). Route-19's base reads 0.348 ns and does not reach the margin, and
its ECO database stays equal to route-19's byte for byte.

Those registers launch earlier too, and the ECO's hold repair, which works
on the extraction from before the new route, did not see it. The worst hold
path of the flow's extraction after the ECO is the scan hop from
``cache_data[25]`` to ``entry_probs[2][25]`` at the fast corner, +0.004 ns.
Sign-off reads the drop's worst hold at +0.022 ns (fast corner, both modes),
against +0.094 ns in pr-12.

The ECO stage was first run on a copy of route-19's and pr-12's databases,
whose stamps left every stage up to routing as it was. The drop's ECO
database equalled that of the trial outside the flow recorded in
``route-20.rst``. A partial sign-off of that copy (``--only
slack,power,goals,clocks,parasitics``) read power 45.455 mW, setup
+0.300 ns, hold +0.022 ns and sign-off's clock skew 0.372 ns, and the own
check on sign-off's extraction read 0.397 ns. The drop's views were built
from that copy and committed (c39a2ab) before the clean run's sign-off read
them.

One ``make signoff`` from a clean checkout
------------------------------------------

A clean clone of c39a2ab was built into an empty folder, and ``make
signoff`` ran there from 13:28 (UTC). Release 1.0's base for the slot
comparison was built in the same folder by ``make release_1_0_base``, which
started about 40 minutes earlier and ended at 15:22. Nothing was copied in.

Every database up to the final one was compared with the earlier builds
(``cmp``):

.. list-table::
   :header-rows: 1

   * - database
     - route-22 (base)
     - pr-15 (drop)
   * - placed, tree
     - equal to route-19's
     - equal to pr-12's (netlist, import and placement too)
   * - global-route guides, routed
     - equal to route-19's
     - equal to pr-12's
   * - ECO, final
     - equal to route-19's
     - equal to the ECO trial's above
   * - committed views (LEF, SDC, three Liberty models)
     - equal to those of 6c1317a
     - equal to those of c39a2ab

The two flows reached their final GDS at 15:21 and 15:31, the views were
written by 15:34 and 15:36, and the two sign-off runs ended at 16:46 and
16:59 (DRC 4,188 s and 4,365 s). The own checks ended by 17:49::

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

The record (1ff6103) left the base's figures unchanged and moved the
drop's:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - pr-12
     - pr-15
   * - power (mW, goal 45.5)
     - 45.458
     - 45.455
   * - clock network power (mW)
     - 15.137
     - 15.134
   * - setup slack (ns)
     - +0.299
     - +0.300
   * - hold slack (ns)
     - +0.094
     - +0.022
   * - sign-off's clock skew figure (ns)
     - 0.411
     - 0.372
   * - static IR drop
     - 0.17%
     - 0.17%

The own checks then ran in the same ``make signoff``. All passed but
``make spare_report``, so ``make signoff`` ended with status 2. From its
log, ``check_final`` of route-22, ``spare_report``, ``spare_report_bad``,
``pr_check_final`` of pr-15 and ``pr_power_states``, in that order::

    PASS core_clk skew 0.348 ns at most 0.40 ns
    reach: mean 91.1 um, worst 286.1 um at ANTENNA_110
    FAIL every cell has a free group within 160 um
    FAIL spare cells: 1285 found, 1300 placed
    PASS core_clk skew 0.397 ns at most 0.40 ns
    PASS core_clk insertion delay 3.811 ns at most 4.0 ns
    POWER idle total_mw 18.750
    POWER traffic total_mw 21.625

The damaged cases failed as they must, the scan shift, four-state, Liberty
model, slot, frozen-layout, gate-path, power-state and unit-bench checks
passed on both revisions, and both final databases were still the ones
that sign-off read. ``make spare_report_bad`` was here seen to fail on a
damaged copy of the database, 15 cells short, for the first time. The
drop's port figures changed only on the spill and refill rows (at most
4 ps), and its Liberty models agree with the flat block as before (2,012
figures a corner).

The test command ``bash .ci/run`` passed (exit 0) on a clean clone of
c39a2ab with an empty HOME, beside the run.

Top edge row of spare groups (route-23)
---------------------------------------

The worst spare reach of route-19 (and route-22) lies in the band above the
last row of grid points, which stands 181 um below the core's top edge,
left of count bank 0. A trial in a clone of its own adds a row of points
half a pitch below the top edge, where the band is more than half a pitch
deep, each moved to a row like a grid point and dropped if it lands within
half a pitch of another point (and the same for the right edge, where the
band is 62 um and nothing is added). In the base this adds one group, at
410.1, 1192.8 um. The trial, route-23, took route-19's synthesis, floorplan
and grid and ran from global placement to GDS at the lowest priority beside
the clean run, at 8 threads. It is not committed and was not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - route-19 / route-22
     - route-23
   * - spare groups, cells
     - 79, 1,300
     - 80, 1,316
   * - worst spare reach (``make spare_report``)
     - 286.1 um
     - 251.2 um (``fanout5718``)
   * - core_clk balancing buffers at global route
     - 214
     - 125
   * - detailed-routing violations, by iteration (antenna rounds after the first 0)
     - 15,781, 2,381, 1,932, 66, 39, 34, 34, 2, 2, 1, 1, 1, 1, 0, then 357 ... 0 and 59, 5, 0
     - 15,500, 2,460, 2,147, 97, 26, 23, 22, 22, 0, then 327, 43, 33, 0, 71, 6, 0 and 111, 3, 0
   * - core_clk register skew (own check, flow's extraction)
     - 0.348 ns
     - 0.275 ns
   * - setup / hold after the ECO (flow's extraction)
     - +0.050 / +0.055 ns (fast)
     - +0.099 / +0.075 ns (fast)

The extra group changed the base's placement and tree (the base now has
four clock splits at global route instead of two), so the drop would have
to be laid out again on it. Its reach, 251.2 um, is under the 274.6 um of
route-16 and over the stated 160 um.

Not done
--------

- The drop's margins are thin: the skew passes by 3 ps and hold by 22 ps.
  The ECO's hold repair runs on the extraction from before its own routing,
  so a net that the ECO routes again is not seen by it.
- The cause is mended only after routing. Global routing still takes clock
  nets round macros where a route over them on TopMetal1 was free: in the
  routed guides of route-19 and pr-12, three clock nets of the base and four
  of the drop run more than 150 um beyond their pins' box (the guides'
  bounding box less one gcell, against the pins' box, read in a session
  whose script is not in the tree). The ECO reroutes
  one of them, and only because it sized its driver.
- Route-23 was not signed off and the drop was not laid out on it, so the
  spare reach stays listed at route-22's 286.1 um.
- No release run was made on pr-15.
