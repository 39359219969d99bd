route-20 to route-21, pr-13 and pr-14: the drop's clock skew and the spare reach
================================================================================

The drop pr-12 missed the core_clk register skew target (0.433 ns against
0.40 ns), and the base route-19 left the spare reach at 286.1 um. This round
mended the first at its cause in global routing and the post-route ECO,
which met the skew but cost the drop its power goal, and tried a centred
spare grid for the second, whose placement did not finish detailed routing.
The layout of record stays route-19 and pr-12, both signed off, and both
misses stay listed (931f52f).

Cause of the skew
-----------------

The latest registers of pr-12 hung under ``clock_split_5``, the buffer that
global routing puts on a slow net of encoder 1's gated tree. Its driver sat
below probability table copy 1 and its four leaves above it. Copy 1 reaches
the core's right edge, so the route ran left round the macro through the
channel beside copy 0, and the buffer, placed at the centre of the sinks,
left the driver carrying the whole detour (0.222 pF).

Global routing was changed to place such a buffer halfway along the net's
route from the driver, when the straight line from driver to sinks crosses a macro and
the route runs more than 100 um beyond the straight distance (53625ac). The
route is read from the net's guides as a set of gcells. On pr-12's tree
database it moved three splits of the drop and neither of the base's::

    clock_split_2: ... 0.323 ns, halfway along a route of 1202 um round u_prob_store.g_memory\[1\].u_sram.u_macro (1882.8, 507.6)
    clock_split_4: ... 0.277 ns, at the centre of its sinks, across u_prob_store.g_memory\[1\].u_sram.u_macro with a detour of 5 um (2229.0, 534.0)
    clock_split_5: ... 0.378 ns, halfway along a route of 1346 um round u_prob_store.g_memory\[1\].u_sram.u_macro (1875.6, 493.2)
    clock_split_6: ... 0.206 ns, halfway along a route of 993 um round u_prob_store.g_memory\[0\].u_sram.u_macro (1724.4, 471.6)

This alone was not enough. On pr-14's routed database the skew read 0.400
ns (own check on the flow's extraction), with the same latest register,
because the split buffer now drove half the detour and its four leaves with
a 0.16 ns output slew, and the leaf after it took 0.254 ns::

    1    0.132    0.124    0.176    2.919 ^ clkbuf_4_15__f_g_encoder[1].u_bool_encoder.gated_clk_regs/X (sg13g2_buf_8)
    4    0.176    0.160    0.243    3.163 ^ clock_split_5/X (sg13g2_buf_8)
    4    0.020    0.062    0.254    3.417 ^ clkbuf_leaf_33_g_encoder[1].u_bool_encoder.gated_clk_regs/X (sg13g2_buf_4)

The post-route ECO was therefore changed to size up the buffer with the
slowest output on the latest register's path when the skew comes within 0.04 ns of its limit
(7e5c1b1). In pr-14 that was ``clock_split_5``, to sg13g2_buf_16. Route-19's
routed base reads 0.348 ns and was not touched.

Centred spare grid (route-20, pr-13)
------------------------------------

The grid of spare groups began half a pitch in from the core's lower left
corner, so its top row stood 181 um below the top edge, and the worst cells
(``ANTENNA_110`` and its neighbours, left of count bank 0) were 286 um from
a free group. A grid centred on the core, with as many points per axis as
cover it (c77659d), gave 65 grid groups instead of 67 and, on route-19's
cell positions, a worst reach of about 199 um.

Route-20 was built from a clean clone of c77659d, pulled to 53625ac before
global routing, and pr-13 from its placed database. The new placement did
not finish detailed routing at copy 1's pin edge:

.. list-table::
   :header-rows: 1

   * - run
     - violations by iteration
   * - route-19
     - 15,781, 2,381, 1,932, 66, 39, 34, 34, 2, ..., 0 (iteration 14)
   * - route-20
     - 16,132, 2,549, 2,374, 487, 427, 416, 415, 410, 391, 390, 382, 332 (iteration 12, stopped)
   * - pr-13
     - 17,876, 2,808, 2,194, 260, ..., 68, 136, 86, 85 (iteration 20, stopped)

All 382 markers of route-20's tenth report lay between x 2,200 and 2,400
um and y 500 and 700 um: Metal4 shorts between encoder 1's nets (for
example ``prob_data[27]``) and the macro's supply pins, inside copy 1's
edge. Both runs were stopped, and the grid went back (7c6d553). The spare
reach stays listed.

Route-21 and pr-14
------------------

Route-21 is route-19's base built again with the two mends. A clean clone
of ad78153 was built to the tree; its placed and tree databases equal
route-19's byte for byte. The global-route commit was then applied and the
base built on from global routing, and the drop (pr-14) from its own tree
database. The base's global route wrote the same DEF and guides as
route-19's (its database differs in 16 bytes outside them), and its
routed database equals route-19's byte for byte.

``make signoff`` ran in that folder at 3bfbcec, with the drop's views of
pr-14 committed there::

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL tenc_pr (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

Route-21 gave route-19's figures to the last digit, and its record left
``runs/signoff.csv`` unchanged. The drop met the skew and missed the power
goal:

.. list-table::
   :header-rows: 1

   * - figure
     - pr-12
     - pr-14
   * - core_clk register skew (own check, flow's extraction, ns)
     - 0.433
     - 0.398
   * - latest register arrival (ns)
     - 3.847
     - 3.838
   * - balancing buffers at global route
     - 115
     - 135
   * - sign-off power (mW, goal 45.5)
     - 45.458
     - 45.597
   * - clock network power (mW)
     - 15.137
     - 15.253
   * - setup / hold (ns)
     - +0.299 / +0.094
     - +0.243 / +0.095

The skew fell mostly because the earliest registers came later (3.414 to
3.440 ns): with the split buffers moved, global routing's balancing aimed
at a later branch and added 20 buffers, and those drew the extra clock
power. Sizing up ``clock_split_5`` moved the latest register by only 2 ps,
since other branches of encoder 1's gated tree arrive within a few
picoseconds of it.

Not done
--------

- The skew fix without the extra balancing was not built in the flow. As a
  trial in a scratch folder, the ECO script of 7e5c1b1 ran on pr-12's routed
  database. It sized up the driver of ``clock_split_5``
  (``clkbuf_4_15__f_g_encoder[1].u_bool_encoder.gated_clk_regs``, output
  slew 0.179 ns) to sg13g2_buf_16, and the own check on its extraction read
  a core_clk skew of 0.397 ns (3.414 to 3.811 ns), with setup +0.084 ns and
  hold +0.107 ns on the flow's estimate. Sign-off, power and the other own
  checks were not run on it. It is the next candidate, built by the drop's
  ECO stage with sign-off and own checks.
- The own checks of ``make signoff`` on route-21 and pr-14 were still
  running when the scripts went back, and their results are not part of
  this record.
- The release runs were not made on route-21 or pr-14.
