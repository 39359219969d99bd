Runs
====

Every run of the flow that decided something is in the table, failed ones
too. Placed timing is at the slow corner (setup) and the fast corner (hold),
with placement parasitics, ideal clocks, 5% derates and the specification's
uncertainty, and hold is unrepaired there, because hold repair belongs after
the clock tree. For runs that reached GDS the figures are those of the whole
sign-off run, on the extracted final database. Overflow is that of global routing where it was
run, otherwise the final density overflow of global placement (marked gpl).
The trial route-01 was not made from a commit. From route-02 on, every run
that reached GDS had the whole sign-off run, except the trial route-23 and
pr-16, whose run was stopped, and the commit column says how each was built.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - instances
     - cell area (um2)
     - utilization
     - core_clk WNS / TNS (ns)
     - fabric_clk WNS / TNS (ns)
     - hold WNS core / fabric (ns)
     - overflow
     - DRC
   * - place-01
     - none (two lanes, working copy)
     - placement
     - 58,428
     - not kept
     - not kept
     - -1.80 / not kept
     - not kept
     - not kept
     - not kept
     - not run
   * - place-02
     - none (two lanes, working copy)
     - placement
     - 55,862
     - not kept
     - not kept
     - -2.18 / not kept
     - not kept
     - not kept
     - not kept
     - not run
   * - place-03
     - 57eb34b
     - placement
     - 44,050
     - 888,049
     - 49.1%
     - -0.909 / -2.592
     - -1.304 / -1.304
     - -0.249 / -0.280
     - 0.0997 (gpl)
     - not run
   * - place-04
     - 60b0386
     - placement
     - 44,482
     - 903,101
     - 50.0%
     - -0.991 / -5.556
     - +0.429 / 0
     - -0.253 / -0.274
     - not kept
     - not run
   * - place-05
     - c684709
     - placement, global route
     - 44,595
     - 908,339
     - 50.3%
     - -0.134 / -0.829
     - +0.556 / 0
     - -0.248 / -0.276
     - 0 (global route)
     - not run
   * - place-06
     - a91520d
     - placement, global route
     - 48,559
     - 954,344
     - 52.8%
     - 0.000 / 0
     - +0.184 / 0
     - -0.248 / -0.276
     - 0 (global route)
     - not run
   * - route-01
     - none (working tree, see record)
     - detailed route, GDS, partial sign-off
     - 58,230
     - 1,047,600
     - not kept
     - -1.422 / -21.06 (extracted, worst of both clocks)
     - not kept
     - +0.015 (extracted, repaired)
     - 0 (global route)
     - 0 (router); DRC deck not run
   * - route-02
     - ff20190
     - GDS, whole sign-off
     - 51,471 (final)
     - 1,015,955
     - 56.2% (final)
     - -2.223 / -38.09 (sign-off)
     - passed in sign-off
     - passed in sign-off
     - 0 (global route)
     - 244,453 (M1.b, M1.e: rails under the macros); LVS failed
   * - route-03
     - 06c32b5, ECO stage of 6e9b777
     - GDS, whole sign-off
     - 54,074 (final)
     - 1,046,589
     - 51.9% (final)
     - +0.170 (sign-off, worst of both clocks and modes)
     - passed in sign-off
     - +0.057 (sign-off)
     - 0 (global route)
     - 56,907 (min area after extraction, one M2.b); LVS passed
   * - route-04
     - 7167103
     - GDS, whole sign-off
     - 54,099 (final)
     - 1,047,179
     - 51.9% (final)
     - +0.100 (sign-off)
     - passed in sign-off
     - +0.059 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-06
     - ec6abe1 (clean clone, new machine)
     - GDS, no sign-off (clock arrivals measured)
     - 54,067 (routed)
     - 1,046,691
     - 51.9% (final)
     - +0.124 (flow, after the tree)
     - not measured
     - +0.084 slow (flow, after the tree)
     - 0 (global route)
     - 0 (router)
   * - route-07
     - 2190887 (clean clone, make signoff)
     - GDS, whole sign-off: SIGNOFF PASS; own check of core_clk skew failed (0.501 ns)
     - 54,089 (final)
     - 1,049,070
     - 52.0% (final)
     - +0.166 (sign-off)
     - passed in sign-off
     - +0.036 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - pr-01
     - working tree on 3df701e, drop patches of 757d92c, base of route-06
     - GDS of tenc_pr, partial sign-off
     - 56,355 (final)
     - 1,125,400
     - 55.8% (final)
     - +0.421 (sign-off, partial)
     - passed in sign-off
     - +0.060 (sign-off, partial)
     - 0 (global route)
     - 0; LVS passed
   * - route-05
     - bc46c13 (ECO stage on route-04's routed database)
     - GDS, whole sign-off: SIGNOFF PASS
     - 54,110 (final)
     - 1,047,625
     - 51.9% (final)
     - +0.147 (sign-off)
     - passed in sign-off
     - +0.059 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-08
     - 12c8bdf (clean clone, make signoff)
     - GDS, whole sign-off: SIGNOFF FAIL on antenna (one net); own check of core_clk skew failed (0.427 ns)
     - 54,287 (final)
     - 1,052,561
     - 52.2% (final)
     - +0.194 (sign-off)
     - +0.144 (sign-off)
     - +0.066 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - pr-02
     - the drop in route-08's build, at dc47287
     - GDS of tenc_pr, whole sign-off: SIGNOFF FAIL on routing and DRC (one TopMetal1 spacing place)
     - 56,508 (final)
     - 1,128,014
     - 55.9% (final)
     - +0.164 (sign-off)
     - +0.161 (sign-off)
     - +0.086 (sign-off)
     - 0 (global route)
     - 1 (TM1.b); LVS passed
   * - route-09
     - e4ec7e5 (clean clone, make signoff, both revisions)
     - GDS, whole sign-off: SIGNOFF FAIL on electrical (one net split by the ECO, 3.0 ns), rebuilt (views committed after the run) and three stale pending rows; every own check of the base passed, core_clk skew 0.286 ns
     - 54,339 (final)
     - 1,052,916
     - 52.2% (final)
     - +0.310 (sign-off)
     - +0.191 (sign-off)
     - +0.043 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - pr-03
     - e4ec7e5, beside route-09
     - GDS of tenc_pr, whole sign-off: SIGNOFF FAIL on electrical (one net, 3.0 ns), rebuilt and two stale pending rows
     - 56,637 (final)
     - 1,129,916
     - 56.0% (final)
     - +0.291 (sign-off)
     - +0.235 (sign-off)
     - +0.061 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-10
     - e04d02a brought to aee613e before the ECO stage, signed off at 59f4ea6 (views of this build)
     - GDS, whole sign-off: SIGNOFF PASS; own check of core_clk skew failed (0.649 ns)
     - 54,376 (final)
     - 1,054,322
     - 52.3% (final)
     - +0.307 (sign-off)
     - +0.166 (sign-off)
     - +0.069 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - pr-04
     - beside route-10, the same commits
     - GDS of tenc_pr, whole sign-off: SIGNOFF PASS; own check of core_clk insertion failed (4.039 ns)
     - 56,623 (final)
     - 1,129,831
     - 56.0% (final)
     - +0.291 (sign-off)
     - +0.221 (sign-off)
     - +0.061 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-11
     - clean clone of 2731b2e, signed off at 248a9f6 (views of this build), release run at 9383cea
     - GDS, whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with the release bars; every own check passed, core_clk skew 0.263 ns
     - 54,365 (final)
     - 1,054,114
     - 52.3% (final)
     - +0.344 (sign-off)
     - +0.198 (sign-off)
     - +0.081 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - pr-05
     - beside route-11, the same commits, release run at 47c640e
     - GDS of tenc_pr, whole sign-off: SIGNOFF PASS, and SIGNOFF PASS with the release bars; every own check passed, core_clk insertion 3.684 ns
     - 56,639 (final)
     - 1,130,221
     - 56.0% (final)
     - +0.354 (sign-off)
     - +0.254 (sign-off)
     - +0.086 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-12 and pr-06
     - clean clone of c80e1cf, one ``make signoff``
     - repeat of route-11 and pr-05: SIGNOFF PASS on both, every own check passed, the same databases and views (see ``route-11.rst``)
     - 54,365 / 56,639 (final)
     - as route-11 and pr-05
     - as route-11 and pr-05
     - +0.344 / +0.354 (sign-off)
     - +0.198 / +0.254 (sign-off)
     - +0.081 / +0.086 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-13 and pr-07
     - clean clone of 5ecfa49 (release 1.1 RTL, lighter tree)
     - base GDS, setup +0.112 ns after the ECO on the extracted wires; the drop's ECO stopped on an antenna fault of a hold cell at an input pin (see ``route-14.rst``)
     - not kept
     - not kept
     - 47.8% / 51.6% (placed)
     - +0.112 / not reached (ECO extraction)
     - not kept
     - not kept
     - 0 (global route)
     - not run
   * - route-14 and pr-08
     - the same clone at aa9e40a, from the tree stage; sign-off at ea0c7dc
     - release 1.1: SIGNOFF PASS on both, every own check passed, 41.5 mW and 43.6 mW (see ``route-14.rst``)
     - 53,459 / not kept (final)
     - 1,036,322 / 1,115,300
     - 51.4% / 55.3% (final)
     - +0.329 / +0.285 (sign-off)
     - +0.338 / +0.493 (sign-off)
     - +0.092 / +0.096 (sign-off)
     - 0 (global route)
     - 0; LVS passed
   * - route-16 and pr-10
     - clone of 9083aa0 brought to the scripts of 55bb562 in steps, stages redone where inputs changed (not a clean checkout); sign-off at e99a98b
     - release 1.2 in progress: SIGNOFF PASS on both; own checks mostly not run, spare reach failed (see ``route-16.rst``)
     - 54,835 / 57,375 (final)
     - 1,054,077 / not read
     - 52.3% / 56.2% (final)
     - +0.349 / +0.304 (sign-off, worst of both clocks)
     - included in the worst
     - +0.094 / +0.095 (sign-off)
     - not read
     - 0; LVS passed
   * - m1-01
     - the same build folder, map.tcl of e99a98b on route-16's final database
     - tenc_m1 GDS, whole sign-off: FAIL on frozen (Via4 to TopMetal1 changed), equiv, rtl and gatesim (five copied registers wrong); timing, power, LVS passed
     - route-16's cells, 15 spares used
     - as route-16
     - as route-16
     - passed (sign-off slack check)
     - passed
     - passed
     - not run (ECO)
     - 0; LVS passed
   * - route-17
     - clone of 7921b13 (after two stops at 18f9660 and f4a5c4b, see ``route-17.rst``)
     - detailed routing: did not converge over probability table copy 1, stopped at iteration 18 (532 violations)
     - not read
     - not read
     - not read
     - +0.020 (global route, after repair)
     - included in the worst
     - -0.024 (global route, before the ECO)
     - 0 (global route)
     - 532 (detailed routing, iteration 17)
   * - pr-11
     - the same folder, scripts of 7921b13, from route-17's placed database
     - drop GDS and views; not signed off (no base final database)
     - not read
     - not read
     - not read
     - +0.109 (flow extraction after the ECO)
     - included in the worst
     - +0.059 fast (flow extraction after the ECO)
     - 0 (global route)
     - 0 (detailed routing and antenna)
   * - route-18
     - clone of 92e4db0 and 012ac7b with route-17's databases up to the tree
     - global route trials of a Metal4 region adjustment and a Metal4 obstruction over the macros; guides unchanged over copy 1, stopped
     - as route-17
     - as route-17
     - as route-17
     - +0.020 (global route, after repair, region adjustment)
     - included in the worst
     - -0.024
     - 0 (global route)
     - not run
   * - route-19
     - the same folder at 0322600, route-17's databases up to the tree, Metal2 to Metal4 blocked over the macros at global route; ``make signoff`` at 6c1317a
     - GDS, views, SIGNOFF PASS (30 checks)
     - 55,179 placed
     - 1,059,122
     - 52.5%
     - +0.295 (all clocks)
     - included in the worst
     - +0.091 fast
     - 0 (global route)
     - 0
   * - pr-12
     - the same folder, pr-11's databases up to the tree, from route-17's placed database; ``make signoff`` at 6c1317a
     - drop GDS, views, SIGNOFF PASS (31 checks); own check of the core_clk register skew failed (0.433 ns)
     - 57,648 placed
     - 1,135,823
     - 56.3%
     - +0.299 (all clocks)
     - included in the worst
     - +0.094 fast
     - 0 (global route)
     - 0
   * - route-20
     - clean clone of c77659d (spare grid centred on the core), pulled to 53625ac before global route
     - detailed routing, stopped at iteration 12 with 332 violations at copy 1's pin edge
     - not kept
     - not kept
     - not kept
     - -0.015 (all clocks, global route)
     - included in the worst
     - not run
     - 0 (global route)
     - 332 (router)
   * - pr-13
     - the same folder, from route-20's placed database
     - detailed routing, stopped at iteration 20 with 85 violations at copy 1's pin edge
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 0 (global route)
     - 85 (router)
   * - route-21
     - clean clone of ad78153 built to the tree, then 53625ac and 7e5c1b1 from global route; ``make signoff`` at 3bfbcec
     - GDS, views, SIGNOFF PASS (30 checks); final database equal to route-19's
     - 55,179 placed
     - 1,059,122
     - 52.5%
     - +0.295 (all clocks)
     - included in the worst
     - +0.091 fast
     - 0 (global route)
     - 0
   * - pr-14
     - the same folder, from route-21's placed database, built from the tree with the clock splits halfway round the macros; ``make signoff`` at 3bfbcec
     - drop GDS, views, SIGNOFF FAIL on goals (power 45.597 mW against 45.5 mW, 30 checks passed); own check of the core_clk register skew 0.398 ns on the flow's extraction
     - 57,624 placed
     - 1,135,929
     - 56.3%
     - +0.243 (all clocks)
     - included in the worst
     - +0.095 fast
     - 0 (global route)
     - 0
   * - route-22
     - clean clone of c39a2ab, one ``make signoff``
     - GDS, views, SIGNOFF PASS (30 checks); every database from placement to the final one equal to route-19's
     - 55,179 placed
     - 1,059,122
     - 52.5%
     - +0.295 (all clocks)
     - included in the worst
     - +0.091 fast
     - 0 (global route)
     - 0
   * - pr-15
     - the same folder, from route-22's placed database; databases up to routing equal to pr-12's, then the ECO's latest-branch sizing
     - drop GDS, views, SIGNOFF PASS (31 checks); own check of the core_clk register skew 0.397 ns
     - 57,648 placed
     - 1,135,834
     - 56.3%
     - +0.300 (all clocks)
     - included in the worst
     - +0.022 fast
     - 0 (global route)
     - 0
   * - route-23
     - clone of c39a2ab with a row of spare groups along the core's top edge, route-19's synthesis, floorplan and grid; base only, not committed
     - GDS; spare reach 251.2 um, core_clk skew 0.275 ns (flow's extraction); not signed off
     - not read
     - 1,057,392
     - 52.4%
     - +0.099 (flow's extraction after the ECO)
     - included in the worst
     - +0.075 fast (flow's extraction after the ECO)
     - 0 (global route)
     - 0
   * - route-24
     - clean clone of 190fd5e (row of spare groups along the top edge), one ``make signoff``
     - GDS, views; SIGNOFF FAIL on ``rebuilt`` alone (29 checks passed), spare reach 251.2 um
     - not read
     - 1,057,392
     - 52.4%
     - +0.346 (all clocks)
     - included in the worst
     - +0.093 fast
     - 0 (global route)
     - 0
   * - pr-16
     - the same folder, from route-24's placed database
     - drop GDS, views; failed: core_clk skew 0.529 ns, hold -0.022 ns (flow's extraction); sign-off run stopped
     - not read
     - not read
     - not read
     - -0.100 (flow's extraction after the ECO)
     - included in the worst
     - -0.022 slow (flow's extraction after the ECO)
     - 0 (global route)
     - not run
   * - route-25
     - 8d16036 (TopMetal1 at full capacity in global routing), built in steps from route-24's tree database
     - detailed routing, stopped at 798 violations (tenth iteration)
     - not read
     - not read
     - not read
     - -0.045 (global route)
     - included in the worst
     - +0.239 slow (global route)
     - 0 (global route)
     - not run
   * - pr-17
     - the same, from pr-16's tree database
     - detailed routing, stopped at 523 violations (ninth iteration)
     - not read
     - not read
     - not read
     - -0.062 (global route)
     - included in the worst
     - +0.256 slow (global route)
     - 0 (global route)
     - not run
   * - route-26
     - 2024b01 (antenna diodes beside the SRAM pins), built in steps in one checkout; views 793ad6d
     - GDS, views; SIGNOFF FAIL on ``goals`` alone (power 43.62 mW against 43.5), 29 checks passed
     - 56,413 (sign-off's placed cells)
     - 1,065,359
     - 52.8%
     - +0.384 (all clocks)
     - included in the worst
     - +0.084 fast
     - 0 (global route)
     - 0
   * - pr-18
     - the same folder, from route-26's placed database; views a851d4a
     - drop GDS, views; SIGNOFF PASS, 31 checks
     - 58,941 (sign-off's placed cells)
     - 1,142,691
     - 56.7%
     - +0.217 (all clocks)
     - included in the worst
     - +0.044 fast
     - 0 (global route)
     - 0
   * - route-27
     - clean clone of 75c7b3e (shortening without a target, tie groups ending at 60 um, top-edge spare row), ``make signoff``
     - detailed routing, stopped at its second iteration (the drop's global route drew too many balancing buffers)
     - not read
     - not read
     - not read
     - -0.017 (global route)
     - included in the worst
     - +0.075 fast (global route)
     - 0 (global route)
     - not run
   * - pr-19
     - the same folder, from route-27's placed database
     - detailed routing, stopped at its start; 170 balancing buffers at global route
     - not read
     - not read
     - not read
     - -0.052 (global route)
     - included in the worst
     - +0.075 fast (global route)
     - 0 (global route)
     - not run
   * - route-28
     - the same folder at c8d8782 (the tree's delay buffers at sg13g2_buf_8), ``make signoff`` from the tree on
     - GDS, views 0c030a8; SIGNOFF PASS (30 checks), power 41.841 mW; detailed routing left 6 violations over copy 1, cleared by the ECO's route
     - 56,520 (sign-off's placed cells)
     - 1,061,582
     - 52.6%
     - +0.369 (all clocks)
     - included in the worst
     - +0.068 fast
     - 0 (global route)
     - 0
   * - pr-20
     - the same folder, from route-28's placed database; views f85ab94
     - drop GDS, views; SIGNOFF PASS (31 checks), power 44.327 mW
     - 59,181 (sign-off's placed cells)
     - 1,142,446
     - 56.6%
     - +0.307 (all clocks)
     - included in the worst
     - +0.096 fast
     - 0 (global route)
     - 0

Records
-------

- ``synth-01.rst``: the first synthesis counts and the choice of one search
  lane.
- ``place-03.rst``: the first placement at full size with one lane, and the
  three RTL fixes it called for.
- ``place-05.rst``: placement after those fixes, within 5% of the period on
  both clocks, and the first global route.
- ``place-06.rst``: placement met after the fetch rework, scan enable and
  tie-offs repaired, the chain-swap netlist fault found by the scan shift
  check, and the lane paths that global routing now shows.
- ``route-01.rst``: the first trial of the clock tree, routing and GDS, not
  from a commit, with a partial sign-off and its three failing checks.
- ``route-02.rst``: the first whole sign-off run, on the flow of ff20190,
  with its DRC and LVS faults from the rails under the macros.
- ``route-03.rst``: the whole sign-off run after RTL freeze on the derived
  outline, with setup and hold met and four checks failing.
- ``route-04.rst``: the whole sign-off run with the incremental ECO and the
  clock splits: DRC, LVS and timing pass, one SRAM pin and one clock pin miss
  their slew limits.
- ``route-05.rst``: the ECO stage of bc46c13 on route-04's routed database,
  whose whole sign-off run gave SIGNOFF PASS.
- ``route-06.rst``: the flow of ec6abe1 on a new machine, with the clock
  arrivals per clock gate that located the core_clk register skew.
- ``route-07.rst``: balanced clock arrivals and SRAM inputs buffered at global
  route, SIGNOFF PASS with the skew at 0.501 ns.
- ``pr-01.rst``: the first full run of the drop's ECO flow.
- ``route-08.rst``: both revisions from one clean clone (route-08 and pr-02),
  with the worst paths per clock, mode and corner, and the three misses that
  remain.
- ``route-09.rst``: both revisions after the closure faults were fixed at
  their cause, with the ECO's fanout split that it showed.
- ``route-10.rst``: both revisions with the ECO's fanout fix, the committed
  views, and the run-to-run difference that cost the base its skew.
- ``route-11.rst``: both revisions with the latest clock branch shortened at
  global route, every own check passing, and the release runs.
- ``route-14.rst``: release 1.1, its first build that stopped on an antenna
  fault at a hold cell, the fix, the lighter tree and the figures before and
  after.
- ``route-15.rst``: release 1.1 in one ``make signoff`` from a clean
  checkout of 7c4ee6c, equal to route-14 and pr-08 in every view and
  recorded figure, with the cause of the doubled hold cells and of the
  workload's moved stimulus.
- ``route-16.rst`` (picture, tenc_m1's spare map, mask comparison and sign-off
  lines in ``route-16/``): release 1.2 built in steps, the base with spare cells
  (route-16) and the drop (pr-10) signed off, the faults met on the way,
  and ``tenc_m1`` (m1-01) at GDS with its mask comparison failing above
  Metal4.
- ``route-17.rst``: the mended refill queue laid out again. Two spare-cell
  faults at global placement and global route, detailed routing that did
  not converge over probability table copy 1, the global-route blockage over
  the macros that it led to (route-18 and route-19), the drop (pr-11, then
  pr-12), and the sign-off of route-19 and pr-12. ``route-17/`` holds the violation counts per
  pass and the congestion reports with and without the blockage.
- ``route-20.rst``: the drop's clock skew mended at its cause (the clock
  split placed halfway along a route round a macro, and the latest branch
  sized up by the ECO), the centred spare grid whose placement did not
  finish detailed routing (route-20, pr-13), and the sign-off of route-21
  and pr-14.
- ``route-22.rst``: the drop's clock skew met by the post-route ECO's
  latest-branch sizing (pr-15), both revisions built by one ``make
  signoff`` from a clean checkout (route-22 and pr-15, SIGNOFF PASS on
  both), and a row of spare groups along the top edge tried on the base
  alone (route-23).
- ``route-24.rst``: the row of spare groups along the top edge built by one
  ``make signoff`` from a clean checkout (route-24 and pr-16), the drop's
  skew and hold broken by the ECO's reroute of two tree nets round
  probability table copy 1, global routing's TopMetal1 capacity as the
  cause, and its mend, whose detailed routing did not converge (route-25
  and pr-17). Both changes were taken out again.
- ``route-26.rst``: antenna diodes beside the SRAM inputs and the gates
  that SRAMs drive, placed before global routing (route-26 and pr-18), the
  strict antenna check of both GDS, and the base's power goal missed by
  0.12 mW.
- ``route-28.rst``: the cause of route-26's clock power rise (global
  routing's shortening stopped at an arrival target), its mend, the tree's
  delay buffers at sg13g2_buf_8, tie groups ending at 60 um and the
  top-edge spare row again, built from a clean clone (route-27 and pr-19
  stopped, route-28 and pr-20, both SIGNOFF PASS).
