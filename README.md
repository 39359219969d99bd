# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-28](runs/route-28/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record. It is an ECO of the base with the same outline, pins, macro
places and power grid, which are checked against the base's database.

Release 1.1 recovers power in the slot of release 1.0. It gates 35 more
register groups (44 clock gates in all), no longer selects a count bank for
a read that the same-address bypass replaces, and builds a lighter clock
tree, which cut the base's power on the bench's workload by 21%.

Release 1.2 places 80 spare groups (1,316 cells) in the base, so that a fix
can reach its silicon through new metal masks alone, and the drop carries the
no-update bit (bit 4 of the mode record). It also mends the refill queue,
which after a core reset alone threw away the beat offered right after the
TLAST that closed the last open refill partition.

## Targets and measured results

The figures come from route-28 (base) and pr-20 (drop), built from a clean
clone with the flow of c8d8782 (`runs/route-28.rst`). The clone was built
by `make signoff` in three calls. The first, at 75c7b3e, was stopped in
detailed routing. The second, at c8d8782, redid the stages from the clock
tree on and was stopped as its first sign-off run began, with route-26's
base views still committed. The third, at 0c030a8 with both new views
committed, found every stage and view up to date, and ran both sign-off
runs with `--record` and then the own checks. Timing is from the sign-off
command on the extracted final database, at the slow corner for setup and
both corners for hold. Power is at the typical corner on the bench's
workload. `runs/signoff.csv` holds the figures of the recorded runs.

| target | specification | base (run route-28, flow of c8d8782, views 0c030a8) | drop (run pr-20, flow of c8d8782, views f85ab94) | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | closed |
| antenna rule in the GDS (own check, `make antenna_strict`, `make pr_antenna_strict`) | cumulative ratio at most 200, a diode or driver counting from the layer that joins it; up to 220 may stand, listed | **2 gate inputs over**: 201.9 (from Metal4, an sg13g2_mux2_1 input) and 200.5 (from Metal5, an sg13g2_nor2b_1 input), listed in `signoff/pending`; none on an SRAM pin or a gate that an SRAM drives | none over | open (base, listed) |
| refill restart after a core reset | the beat after the last open partition's TLAST is kept | unit bench case `refill_restart` passes, `make units_bad` fails as it must | same RTL | closed |
| power on the workload | goal 43.5 mW (base), 45.5 mW (drop) | 41.841 mW (clock network 13.366 mW) | 44.327 mW (clock network 13.979 mW) | closed |
| core clock setup / hold | 115 MHz, 50 ps hold uncertainty | +0.369 / +0.068 ns | +0.307 / +0.096 ns | closed |
| static IR drop | 3% per rail | 0.12% | 0.16% | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.64% (51.82% without spares) | 56.6% (goal at most 57%) | closed |
| spare cells | 1 to 2% of the cell area, a whole group within a stated distance | 80 groups, 1,316 cells, 1.55%; worst reach **251.2 um** against 160 um (`make spare_report`) | kept | open (listed) |
| size | about 30,000 (base), 32,500 (drop) | 40,103 synthesized, 56,520 placed | 42,044 synthesized, 59,181 placed | closed, the measured size is of record |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | committed at 0c030a8, `rebuilt` passed | committed at f85ab94, `rebuilt` passed | closed |
| own checks of `make signoff` | floorplan, clock arrivals, scan shift, four-state, Liberty models, slot and frozen layout, power states, gate enables, port figures, unit benches, each with its damaged case | passed but `spare_report` and `antenna_strict` (listed above): core_clk skew 0.374 ns and insertion delay 3.770 ns, fabric_clk 0.190 and 2.042 ns; models agree on 2,012 figures a corner; slot equal to 1.0's; idle 17.40 mW and 720p30 19.76 mW; worst gate enable +1.024 ns (44 gates) | all passed: frozen layout equal to the base, core_clk skew 0.349 ns and insertion delay 3.890 ns, fabric_clk 0.213 and 2.078 ns on sign-off's extraction, models agree on 2,012 figures a corner, strict antenna, idle 17.51 mW and 720p30 20.39 mW, worst gate enable +0.696 ns (44 gates) | closed; `make signoff` exits with an error on the base's two listed checks |
| hold cells | reported only | not counted on route-28 (`make hold_cells`, 1,138 on route-19) | not counted | no target |
| release runs | `signoff run --release` against the committed record | not run on route-28 | not run on pr-20 | open |

Both revisions are signed off. What stays open:

- The strict antenna check finds two gate inputs of route-28 just over the
  rule (201.9 and 200.5), both on logic nets that the flow's own antenna
  check passes with its 10% margin, because it counts a driver from every
  layer. They are within the 220 that may stand and are listed.
- The worst spare reach is 251.2 um against the stated 160 um, which a
  200 um grid of spare groups cannot hold; it is listed.
- The base's detailed routing does not converge over probability table
  copy 1 on its own. In route-28 it left 6 violations (Metal5 shorts with
  the straps over the SRAM), which the post-route ECO's route cleared.
- The drop's clock is sensitive to global routing round copy 1, which
  reaches the core's right edge. Global routing reduces TopMetal1, the only
  vertical layer over the macros, by 15%, which sends some clock nets round
  the macro. pr-20 keeps 51 ps of skew margin on the flow's extraction.
- The gating equivalence with release 1.0 is open. The top level with boxed
  units (`make equiv_top`) fails on the 128 `bank_data` bits between the
  count units and the search, because the two unit proofs assume different
  things about them. The mended refill queue now differs from 1.0, so its
  comparison fails as it must, and the other comparisons were not run again.
- The rows of `tenc_m1` in `signoff/pending` stand from its last run (see
  below).
- The release runs were not run on route-28 or pr-20. The release runs
  left out the kit's extra DRC rules, as the command does over 10,000
  cells, and density was checked in neither kind of run.
- The late-branch comment in `flow/scripts/open.tcl` still speaks of an
  arrival target that the procedure no longer has; open.tcl is among every
  stage's settings, so its mend waits for the next layout.

## Not in the build

The metal-only level `tenc_m1`, which makes the no-update bit from the
base's spare cells, is no longer built. Its flow and sign-off configuration
stay in `eco/tenc_m1` and `signoff/tenc_m1.toml` and run at commit 3ae3d36
on route-16, where it failed sign-off (run m1-01). Its RTL and bench patches
still make the drop's sources, and its views remain at 3ae3d36.

The global-routing script of pr-14, which placed a clock split buffer
halfway along a route round a macro, is not in the build. It runs at commit
3bfbcec, with the drop's views of pr-14. Global routing with TopMetal1 at full
capacity runs at commit 8d16036 (route-25 and pr-17, stopped in detailed
routing), with no committed views.

## Building

The project needs the machine's `signoff` command, which is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. It also needs the
flow tools `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and
`klayout` on `PATH`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, the flow to placement with its stop-on-fault checks, `signoff run --early` on the placed database, the floorplan check, the four-state and scan shift checks, the unit benches but the search bench, and the damaged case of each own check, the strict antenna check's among them |
| `make units` | every unit bench under `tests/units` (`units_bad` shows the queue bench failing on a refill queue that follows the registered drop decision) |
| `make report picture` | the flow to placement, with timing reports and the layout picture in `build/tenc/` |
| `make global_route` | global route of the placed database, congestion and timing |
| `make four_state` | Icarus four-state run of the RTL: no unknown control output after reset (`four_state_bad` shows it failing on a copy without a reset) |
| `make scan_shift` | shifts a pattern through every scan chain of the placed netlist (`scan_shift_bad` shows it failing on a cut chain) |
| `make cts grt route eco finish` | clock trees, global and detailed routing, the post-route ECO, fillers and GDS |
| `make signoff` | builds the base and the drop to GDS side by side, builds their views, runs both whole `signoff run`s with `--record`, then our own checks on both final databases (floorplan, utilization and clock arrivals, scan shift through the final netlists, four-state, the Liberty models, the frozen-layout and slot comparisons, power states, gate enable paths, port figures, spare report, unit benches, the strict antenna check of the GDS) and their damaged cases |
| `make release` | both whole `signoff run`s with the release bars, against the committed record |
| `make pr` | the drop's ECO flow from the base's databases to GDS in `build/tenc_pr` (`pr_source` makes the patched copy of the RTL and testbench) |
| `make views` | the hand-off views of both revisions: GDS, LEF abstract, Liberty at three corners, netlists with and without supplies, SPEF, standalone SDC |
| `make size_report` | the final instances of the base by kind |
| `make gate_paths pr_gate_paths` | each clock gate's enable path at the slow corner, on sign-off's extraction (both also run in `make signoff`) |
| `make hold_cells` | each hold chain of the base with the path it serves, grouped by the clock subtrees of launch and capture |
| `make clock_detours` | clock nets whose global-route guides run more than 150 um beyond the box of their pins, on the final database (`DETOUR_DB=grt.odb` for the global-route stage, `BUILD_DIR=build/tenc_pr` for the drop) |
| `make antenna_strict pr_antenna_strict` | the kit's antenna deck on the final GDS, with a diode or driver counted only from the metal layer that joins it to the gate; about 16 minutes each (`antenna_strict_bad` shows it failing on an inverter gate under a Metal2 plate, and passing once a diode joins the plate) |
| `make port_cells pr_port_cells` | the cell behind every signal port (`port_cells_bad` shows it failing on a port that shares its cell) |
| `make stimulus_seed` | the locked bench's workload on the 1.0 and 1.1 RTL, and why its stimulus moved (`stimulus_seed_bad` shows the order check failing on two bench seeds) |
| `make release_1_0_base check_slot` | release 1.0's base rebuilt from its commit, and the slot comparison against it |
| `make picture final_picture` | the placed cells coloured by unit, and the routed signal wires |

A stage is redone when the content of its inputs changes, not their dates:
each stage keeps checksums of its scripts, settings and upstream database in
`build/tenc/stamps`.

`build/` is a link to a folder outside the checkout, made by hand; a fresh
clone builds into a plain `build/` folder.

## Documents

- `doc/specification.rst`: the plan of record, with the frame sequence, formats, search, coding and resets.
- `doc/interface.rst`: ports, handshakes, the memory controller's rules and where requests meet.
- `doc/units.rst`: the units and the signals between them.
- `doc/floorplan.rst`: floorplan, outline derivation, power grid and scan chains.
- `doc/verification.rst`: the testbench and its runs, and the checks of the clock gating.
- `doc/power.rst`: power of both releases, the load enables, the tree by level, the goal, and the idle and 720p30 figures.
- `doc/design_review.rst`: the review findings and what covers each, for the base and the drop.
- `doc/eco_flow.rst`: the drop's ECO flow from the base's database.
- `doc/integration.rst`: notes for the chip top: pins, supplies, clocks, budgets, resets, scan and both revisions.
- `views/README.rst`: the committed hand-off views.
- `runs/README.rst`: the table of runs and the run records.
