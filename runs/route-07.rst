route-07: balanced clock arrivals, SRAM inputs buffered at global route
=======================================================================

``make signoff`` from a clean clone of 2190887, 8 threads, on the new
machine: flow to GDS in 63 minutes, sign-off in 52 (DRC 3,127 s of it).

Changes against route-06 (the flow of ec6abe1), each from a fault of
route-04 or route-06:

- Clock arrivals balanced after the tree on the placement estimate (0.25 ns
  window), and once more after the global-route splits.
- Each clock gate and clock port drives only an sg13g2_buf_8 beside it, and
  each SRAM tap stands beside its driver.
- Tree nets over 0.15 ns on the placement estimate get a stronger driver at
  the tree stage.
- SRAM inputs over 0.40 ns on the global-route estimate get a buffer beside
  the pin before the second global route.
- The flow's own SDC mode times the reset bypass as shift mode does.

Verdict::

  SIGNOFF PASS tenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup WNS +0.166 ns (slow corner), hold WNS +0.036 ns (fast
corner, both modes), 1,049,070 um2 of cells, 54,089 placed cells, IR drop
0.20%, 51.8 mW on the workload.

Own checks: ``check_final`` now read the sign-off SPEF without a warning.
route-05's failure came from the way that run was made: the own checks run in
a sub-make, which does not inherit ``-o``, so it rebuilt the final database
after sign-off had extracted the earlier one. ``make signoff`` now records
the checksums of ``final.odb`` and ``final.gds`` before sign-off and fails if
they changed before the own checks end. Floorplan, scan shift through the
final netlist, four-state and every damaged case behaved as they must. One
own check failed:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, sign-off extraction)
     - route-06 (ECO extraction)
     - route-07
   * - core_clk register arrivals
     - 2.517 to 3.367 ns
     - 3.035 to 3.536 ns
   * - core_clk skew (at most 0.40 ns)
     - 0.850 ns
     - 0.501 ns, FAIL
   * - fabric_clk skew
     - 0.316 ns
     - 0.196 ns
   * - core_clk insertion (at most 4.0 ns)
     - 3.367 ns
     - 3.536 ns
   * - hold cells (tree, global route, ECO)
     - 522
     - 440 (372, 58, 10)
   * - ECO changes
     - not kept
     - 32 cells, 59 nets routed again

The core_clk spread was 0.25 ns on the placement estimate after balancing at
the global-route stage, 0.49 ns on the global-route estimate of the same
database and 0.62 ns extracted before the ECO (0.50 ns after it). Measured per
clock gate, the ungated tree came out 0.15 to 0.2 ns later than the gated
subtrees once routed: its long nets run round the macros, which the placement
estimate misses. The next run balances on the global-route estimate, with an
incremental global route after each round. A trial of that on route-07's tree
database gave 0.305 ns extracted before the ECO, insertion 3.790 ns.

The post-route ECO still changed 32 cells: three SRAM data inputs over
0.45 ns got a buffer beside the pin (down from nine in route-05), seven tree
drivers went one size up, and hold repair added ten cells.

Hold at sign-off (+0.036 ns at the fast corner) came out below the +0.059 ns
of route-05, with the flow's hold margin of 0.05 ns. The next run repairs
hold with 0.08 ns.
