Route-27 to route-28, pr-19 and pr-20: the base's clock power, the tie nets and the spare reach
==============================================================================================

Route-26 missed the base's power goal (43.62 mW against 43.5 mW), its GDS
had two flop reset inputs over the kit's antenna rule (202.4 and 200.2),
and its worst spare reach was 282.3 um against the listed 274.6 um. This
round found the cause of the clock power rise, mended it and the two other
misses in the flow, and laid both revisions out again from a clean clone.

The cause of the clock power rise
---------------------------------

Route-26 differed from route-22 only in global routing: the SRAM diodes go
in after the clock tree, and its tree database equalled route-22's. Global
routing was therefore replayed on route-26's tree database in sessions of
their own, at 8 threads, once with the global-route script of c39a2ab
(route-22's, no diodes) and once with that of 2024b01 (route-26's). The
second replay gave route-26's global-route log and clock cells exactly.
Counts by ``runs/clock_buffers.py`` on each replay's ``grt.odb``:

.. list-table::
   :header-rows: 1

   * - global route of route-26's tree
     - without diodes (c39a2ab)
     - with diodes (2024b01, as route-26)
     - with diodes, no target (75c7b3e)
   * - clock splits
     - 2
     - 3
     - 3
   * - delay buffers taken off the latest branch, latest register after
     - 10, 3.705 ns
     - 5, 3.745 ns
     - 12, 3.638 ns
   * - registers after the balancing rounds
     - 3.521 to 3.725 ns
     - 3.630 to 3.831 ns
     - 3.434 to 3.638 ns
   * - balancing buffers at global route
     - 214
     - 195
     - 165
   * - tree delay buffers left (all sg13g2_buf_16)
     - 129
     - 131
     - 128
   * - global-route balancing buffers, buf_16 / buf_8 / buf_4
     - 12 / 137 / 66
     - 18 / 132 / 45
     - 6 / 120 / 39
   * - placement balancing buffers, buf_16 / buf_8 / buf_4
     - 7 / 52 / 1
     - 7 / 55 / 1
     - 6 / 52 / 1

The shortening of the latest branch stopped at the first round that took
the latest register under its target of 3.75 ns. With the diodes the fifth
removal reached 3.745 ns; without them the fifth left it at 3.767 ns, and
the rounds went on to ten. So five more delay buffers (sg13g2_buf_16) stayed
on the latest branch, the balancing aimed about 0.1 ns later, and it ended
with larger buffers: six more sg13g2_buf_16 and 21 fewer sg13g2_buf_4. In
route-26's sign-off power report a tree delay buffer drew about 20 uW, a
balancing sg13g2_buf_16 about 20 uW, an sg13g2_buf_8 about 8 uW and an
sg13g2_buf_4 about 2.5 uW (``runs/clock_buffers.py --power``), which puts
the difference near 0.1 mW in cells alone, with the later tree's wires on
top of it. The clock network was not broken down by net, so the split
between cells and wires is not measured.

The mend (75c7b3e): the shortening has no target; it takes delay buffers
beside their driver off the latest path for its 12 rounds, or until the
latest path has none. The same script serves the base and the drop's tree
to GDS. On route-26's tree it removed 12 and left 165 balancing buffers
(third column).

The tree's delay buffers
------------------------

The clock tree builder makes each delay buffer of its latency balancing an
sg13g2_buf_16, its root buffer, though each drives one branch. In route-26
the 131 of them drew 2.575 mW of the 15.050 mW clock network. The first
clean build of 75c7b3e (route-27 and pr-19 below) gave the drop a global
route with six clock splits and 170 balancing buffers against pr-18's 113,
which by the per-cell figures above put its power near 45.85 mW against its
45.5 mW goal. At c8d8782 the tree stage sets the delay buffers back to
sg13g2_buf_8 with the branch buffers, and the slow tree nets take back the
ones that need the larger size (23 in the base, 25 in the drop, counting
branch buffers too).

Tie nets
--------

Placement took the tied flop pins of each constant in band-then-x order in
runs of eight, so a group could run from one band's last pins to the next
band's first. On route-26's placed database the worst load lay 2,242 um
from its tie cell, and 701 loads lay over 60 um from theirs (a count in a
session of its own, not a flow step). The two nets over the antenna rule
were such groups: ``tie_net_19`` joined seven flops of the packer with one
of the spill queue. At 75c7b3e a group also ends at its band's end and where
the next pin lies over 60 um along the row from its first
(``tie_group_span``). The same count gave 1,082 groups against 894 and a
worst load 53 um from its tie cell.

Spare reach
-----------

The row of spare groups half a pitch below the core's top edge (190fd5e,
taken out at 33dfc91) is back at 75c7b3e. It adds one group at 410.1,
1192.8 um in the band above the last grid row, west of count bank 0, where
route-26's worst cells lay (``fanout5840`` at 453, 1273 um, 282.3 um from
group 55 at 335, 1109 um).

How the runs were made
----------------------

A clean clone of ee59dd5 was made into an empty build folder at 02:27
(UTC), and ``make release_1_0_base`` built release 1.0's base beside it for
the slot comparison (done at 03:40). The clone then took each commit by a
fast-forward pull, so it never held a change of its own:

- 75c7b3e, ``make signoff`` from 02:51 (route-27 and pr-19). It built
  synthesis to placement, both trees and both global routes, and was
  stopped at 03:45 in detailed routing, after the drop's global route
  showed the balancing buffers above.
- c8d8782, ``make signoff`` again from 03:45 (route-28 and pr-20). The
  stamps of synthesis to placement were equal, so only the tree stage and
  the later ones were redone, at 8 threads each.

The drop reached GDS at 05:10. ``make views_tenc_pr`` (committed at
f85ab94), ``make pr_antenna_strict``, ``make pr_power_states``, the unit
benches and the four-state runs then ran in the clone beside the base's
detailed routing, and so did sign-off's power check of the drop alone
(``signoff run signoff/tenc_pr.toml --only power,goals`` into a folder of
its own; its ``goals`` fails there on the figures that such a run does not
measure).

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - route-26
     - route-28
     - pr-18
     - pr-20
   * - tie cells after grouping (``place.log``)
     - 3,017
     - 3,184
     - 3,143
     - 3,317
   * - clock splits at global route
     - 3
     - 1
     - 4
     - 4
   * - delay buffers taken off, latest register after
     - 5, 3.745 ns
     - 12, 3.742 ns
     - 8, 3.703 ns
     - 12, 3.770 ns
   * - balancing buffers at global route
     - 195
     - 153
     - 113
     - 151
   * - setup after repair at global route (flow's estimate)
     - -0.008 ns
     - -0.035 ns
     - -0.028 ns
     - +0.021 ns
   * - SRAM diodes, first pass and second pass
     - 1,172 and 98
     - 1,172 and 77
     - 1,172 and 147
     - 1,172 and 155

The drop's detailed routing reached 0 violations after eight iterations,
and its antenna rounds ended clean. The base's did not converge over
probability table copy 1, as in route-26: 15,866 violations at the first
iteration, 406 at the tenth, 125 at the thirtieth and between 4 and 8 from
the fortieth on, all Metal5 shorts with the SRAM's supply straps and
TopMetal1 spacing over the macro (x 2,295 to 2,339 um, y 533 to 645 um).

The drop, pr-20
---------------

On the flow's extraction after the ECO (``eco_after.log``,
``tests/check_final.tcl`` with ``CHECK_SPEF`` on the ECO's slow
extraction)::

    worst slack max 0.093
    PASS final utilization 56.6%, 5.6 points over the 51% outline, at most 60%
    PASS core_clk skew 0.349 ns at most 0.40 ns
    PASS core_clk insertion delay 3.890 ns at most 4.0 ns
    PASS fabric_clk skew 0.213 ns at most 0.40 ns

Sign-off's power check alone gave 44.327 mW against the goal of 45.5 mW
(pr-18: 45.379 mW). Its clock network drew 13.979 mW against pr-18's
15.040 mW. The 117 delay buffers at sg13g2_buf_8 drew 1.334 mW, where
pr-18's 119 at sg13g2_buf_16 had drawn 2.402 mW
(``runs/clock_buffers.py --power``). The strict antenna check found no
item in pr-20's GDS::

    PASS strict antenna: no gate polygon breaks a rule

The base, route-28
------------------

The base's detailed routing did not converge on its own: its 64
iterations ended with 4 violations and its three antenna rounds with 6,
at 07:35. The post-route ECO's own route of the nets it changed cleared
them (384, 97, 107, 12, 4, 4, 0), and its routing check then found no
marker between two shapes. On the flow's extraction the ECO took setup from
-0.147 ns to +0.112 ns, with slow-corner hold at +0.188 ns. The base reached
GDS and views at 07:49 (views committed at 0c030a8).

Sign-off
--------

``make signoff`` built the base's views and started the base's sign-off
run with the route-26 views still committed, so it was stopped at once.
With route-28's views committed and pulled (0c030a8, whose flow equals
c8d8782's), ``make signoff`` ran again from 07:59 in the same clone. It
found every stage and view up to date and ran both sign-off runs with
``--record`` (runs/signoff.csv) and then the own checks::

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-26
     - route-28
     - pr-18
     - pr-20
   * - power (mW, goals 43.5 and 45.5)
     - 43.620
     - 41.841
     - 45.379
     - 44.327
   * - clock network power (mW)
     - 15.050
     - 13.366
     - 15.040
     - 13.979
   * - tree delay buffers: count, power (mW)
     - 131, 2.575
     - 127, 1.391
     - 119, 2.402
     - 118, 1.381
   * - sequential / combinational / macro power (mW)
     - 18.564 / 6.624 / 3.381
     - 18.562 / 6.532 / 3.381
     - 20.177 / 6.779 / 3.382
     - 20.207 / 6.727 / 3.414
   * - setup / hold slack (ns)
     - +0.384 / +0.084
     - +0.369 / +0.068
     - +0.217 / +0.044
     - +0.307 / +0.096
   * - cell area (um2), placed cells
     - 1,065,359, 56,413
     - 1,061,582, 56,520
     - 1,142,691, 58,941
     - 1,142,446, 59,181
   * - static IR drop
     - 0.11%
     - 0.12%
     - 0.18%
     - 0.16%

The sign-off command's ``goals`` check, which failed route-26 on
``power_mw`` (43.62 against at most 43.5), passed route-28 at 41.841 mW.

Own checks
----------

``make spare_report`` on route-28 (run by hand before the own checks of
``make signoff``, which run it again)::

    spare groups 80, 0 with a cell in use
    spare area 16460 um2, 1.55% of the standard-cell area 1061582 um2
    utilization 52.64% with the spares, 51.82% without
    reach: mean 90.0 um, worst 251.2 um at fanout5718
    FAIL every cell has a free group within 160 um

``make antenna_strict`` on route-28 (run by hand beside the sign-off runs)
found two gate inputs over the rule, neither on an SRAM pin nor on a gate
that an SRAM drives; ``make pr_antenna_strict`` found none on pr-20::

    /work/clone/build/own_checks/antenna/tenc/antenna.lyrdb: 4 gate polygons break a rule (14 items)
      Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 in tenc: worst cumulative ratio 201.9, gate (1817.545,799.64;...)
      Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2 in tenc: worst cumulative ratio 200.5, gate (2136.57,811.37;...)
    FAIL strict antenna

The polygons are inputs of ``_42631_`` (sg13g2_mux2_1) and ``_46492_``
(sg13g2_nor2b_1), on logic nets driven by buffers and flops. The flow's
own check (``check_antennas``, 10% margin) passes them, because it counts
a driver from every layer. Both are within the 220 that may stand and are
listed in ``signoff/pending``.

The base's own checks of ``make signoff`` passed but ``spare_report``
and ``antenna_strict`` (above), each damaged case failing as it must:
floorplan, scan shift through the final netlist, four-state, the Liberty
models (2,012 figures agree with the flat block at each corner), the slot
comparison with release 1.0 (all groups equal), power states (idle 17.395
mW, traffic 19.763 mW), gate enables (worst +1.024 ns, from
``spill_tready`` to the spill queue's data gate, 44 gates) and the unit
benches, with the damaged strict-antenna case, the size report and the
port figures. The drop's list passed whole: the frozen-layout check (all groups
equal to route-28's), ``pr_check_final`` on sign-off's extraction (core_clk
skew 0.349 ns, insertion delay 3.890 ns; fabric_clk 0.213 and 2.078 ns),
the Liberty models, scan shift, four-state, gate enables (worst +0.696 ns,
44 gates), power states and the strict antenna check. ``make signoff``
ended at 09:45 with an error, from the base's ``spare_report`` and
``antenna_strict`` alone, and both final databases were still those that
sign-off had read.
``check_final`` on route-28::

    PASS final utilization 52.6%, 1.6 points over the 51% outline, at most 60%
    PASS core_clk skew 0.374 ns at most 0.40 ns
    PASS core_clk insertion delay 3.770 ns at most 4.0 ns
    PASS fabric_clk skew 0.190 ns at most 0.40 ns
    PASS fabric_clk insertion delay 2.042 ns at most 4.0 ns

Not done
--------

- No single ``make signoff`` built and signed off both revisions: three
  calls in one clean clone did, as above, and the first two were stopped.
- The cause of the stalled detailed routing over copy 1 (shorts between
  signal wires and the Metal5 straps over the SRAM) is not mended; the
  ECO's route cleared what the detailed route left.
- The late-branch comment in ``flow/scripts/open.tcl`` still speaks of a
  target; its fix (a3b893c) was taken back at 0c030a8, because open.tcl is
  among every stage's settings and the edit would have rebuilt the layout.
- The clock power was not broken down by net, so the share of wires in the
  route-26 rise is not measured.
- ``make hold_cells`` and the release runs were not run on route-28 or
  pr-20.
