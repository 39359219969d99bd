# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-19, whose final database route-22 equals](runs/route-19/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record. It is an ECO of the base with the same outline, pins, macro
places and power grid, which are checked against the base's database.

Release 1.1 recovers power in the slot of release 1.0. It gates 35 more
register groups (44 clock gates in all), no longer selects a count bank for
a read that the same-address bypass replaces, and builds a lighter clock
tree, which cut the base's power on the bench's workload by 21%.

Release 1.2 places 79 spare groups (1,300 cells) in the base, so that a fix
can reach its silicon through new metal masks alone, and the drop carries the
no-update bit (bit 4 of the mode record). It also mends the refill queue,
which after a core reset alone threw away the beat offered right after the
TLAST that closed the last open refill partition.

## Targets and measured results

The figures come from one `make signoff` from a clean checkout of c39a2ab,
which built the base as route-22 and the drop as pr-15, from its sign-off
runs with the record committed at 1ff6103, and from its own checks.
Route-22's placed, tree, routed, ECO and final databases equal route-19's
byte for byte. Timing is from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold. Power is at the typical corner
on the bench's workload. `runs/signoff.csv` holds the figures of the last
recorded runs.

| target | specification | base | drop | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | closed |
| refill restart after a core reset | the beat after the last open partition's TLAST is kept | unit bench case `refill_restart` passes, `make units_bad` fails as it must | same RTL | closed |
| power on the workload | goal 43.5 mW (base), 45.5 mW (drop) | 43.42 mW | 45.455 mW | closed |
| core clock setup / hold | 115 MHz, 50 ps hold uncertainty | +0.295 / +0.091 ns | +0.300 / +0.022 ns | closed |
| register skew (own check) | at most 0.40 ns | core 0.348, fabric 0.239 ns | core 0.397, fabric 0.199 ns | closed |
| insertion delay (own check) | at most 4.0 ns | core 3.786, fabric 2.025 ns | core 3.811, fabric 2.236 ns | closed |
| clock gate enables (own report) | setup at the slow corner | worst +0.941 ns (spill_tready), 44 gates | worst +0.943 ns (core reset to search lane 0), 44 gates | closed |
| static IR drop | 3% per rail | 0.12% | 0.17% | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.51% (51.71% without spares) | 56.32% | closed |
| spare cells | 1 to 2% of the cell area, a whole group within a stated distance | 1.54%, worst reach **286.1 um** against 160 um | kept, 1,300 | open |
| same slot | the base keeps 1.0's outline, pins, macros and grid, and the drop keeps the base's | equal to 1.0's base (`make check_slot`) | equal to the base (sign-off frozen check, `make check_frozen`) | closed |
| size | about 30,000 (base), 32,500 (drop) | 40,103 synthesized, 55,179 placed | 42,044 synthesized, 57,648 placed | closed, the measured size is of record |
| hold cells | reported only | 1,138 (`make hold_cells` on route-19, not part of `make signoff`) | not counted | no target |
| own power figures (`make power_states`) | reported only | idle 18.73 mW, 720p30 21.12 mW | idle 18.75 mW, 720p30 21.63 mW | no target |
| scan shift, four-state, Liberty models, unit benches (own checks) | every chain shifts, no unknown output after reset, models match the flat block | passed | passed (the unit benches are of the base's RTL) | closed |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | committed at 6c1317a, `rebuilt` passed | committed at c39a2ab, `rebuilt` passed | closed |
| release runs | `signoff run --release` against the committed record | PASS, 31 checks (`make release` at 8333e6f, on route-19) | not run on pr-15 (pr-12: PASS, 32 checks) | open |

`make signoff` ended with status 2, because `make spare_report` failed; every
other own check passed, on both revisions. The spare reach below is still
open, so the design is not signed off.

- The worst spare reach is 286.1 um against the stated 160 um (`make
  spare_report`, route-22), which a 200 um grid of spare groups cannot hold.
  A row of spare groups half a pitch below the core's top edge (190fd5e, one
  more group) read 251.2 um in route-24, built by one `make signoff` from a
  clean checkout, whose base passed every sign-off check but `rebuilt`
  (power 42.905 mW, setup +0.346 ns, hold +0.093 ns, skew 0.275 ns). Its
  drop, pr-16, failed its core_clk skew (0.529 ns) and hold (-0.022 ns on
  the flow's extraction) for the reason in the next item, so the row was
  taken out again (`runs/route-24.rst`).
- The drop's skew and hold are fragile. Global routing takes clock nets
  round probability table copy 1, which reaches the core's right edge, and
  where such a net's register pins are slow the post-route ECO sizes its
  driver. The new route then crosses the macro and the branch arrives
  earlier, after the ECO's hold repair. In pr-15 this struck the latest
  branch and left the skew 3 ps under its limit and hold at +22 ps, and in
  pr-16 it struck early branches and broke both. The detours come from
  global routing's 15% reduction of TopMetal1, the only vertical layer over
  the macros, which floors its two or three tracks a gcell to one or two. At
  full capacity (8d16036) no clock net ran more than 150 um beyond its
  pins' box (`make clock_detours`), but detailed routing did not converge
  over copy 1 (route-25 and pr-17), so that change was taken out too. The
  drop's power goal has 0.045 mW to spare, the base's 0.08 mW.
- The gating equivalence with release 1.0 is open. The top level with boxed
  units (`make equiv_top`) fails on the 128 `bank_data` bits between the
  count units and the search, because the two unit proofs assume different
  things about them. The mended refill queue now differs from 1.0, so its
  comparison fails as it must, and the other comparisons were not run again.
- The rows of `tenc_m1` in `signoff/pending` stand from its last run (see
  below).
- The release runs were not run on pr-15. The base's (8333e6f) was on
  route-19, whose final database route-22 equals. The release runs left out
  the kit's extra DRC rules, as the command does over 10,000 cells, and
  density was checked in neither kind of run.

## Not in the build

The metal-only level `tenc_m1`, which makes the no-update bit from the
base's spare cells, is no longer built. Its flow and sign-off configuration
stay in `eco/tenc_m1` and `signoff/tenc_m1.toml` and run at commit 3ae3d36
on route-16, where it failed sign-off (run m1-01). Its RTL and bench patches
still make the drop's sources, and its views remain at 3ae3d36.

The global-routing script of pr-14, which placed a clock split buffer
halfway along a route round a macro, is not in the build. It runs at commit
3bfbcec, with the drop's views of pr-14. The row of spare groups along the
core's top edge runs at commit 190fd5e (route-24 and pr-16), and global
routing with TopMetal1 at full capacity at commit 8d16036 (route-25 and
pr-17, stopped in detailed routing). Neither has committed views.

## Building

The project needs the machine's `signoff` command, which is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. It also needs the
flow tools `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and
`klayout` on `PATH`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, the flow to placement with its stop-on-fault checks, `signoff run --early` on the placed database, the floorplan check, the four-state and scan shift checks, the unit benches but the search bench, and the damaged case of each own check |
| `make units` | every unit bench under `tests/units` (`units_bad` shows the queue bench failing on a refill queue that follows the registered drop decision) |
| `make report picture` | the flow to placement, with timing reports and the layout picture in `build/tenc/` |
| `make global_route` | global route of the placed database, congestion and timing |
| `make four_state` | Icarus four-state run of the RTL: no unknown control output after reset (`four_state_bad` shows it failing on a copy without a reset) |
| `make scan_shift` | shifts a pattern through every scan chain of the placed netlist (`scan_shift_bad` shows it failing on a cut chain) |
| `make cts grt route eco finish` | clock trees, global and detailed routing, the post-route ECO, fillers and GDS |
| `make signoff` | builds the base and the drop to GDS side by side, builds their views, runs both whole `signoff run`s with `--record`, then our own checks on both final databases (floorplan, utilization and clock arrivals, scan shift through the final netlists, four-state, the Liberty models, the frozen-layout and slot comparisons, power states, gate enable paths, port figures, spare report, unit benches) and their damaged cases |
| `make release` | both whole `signoff run`s with the release bars, against the committed record |
| `make pr` | the drop's ECO flow from the base's databases to GDS in `build/tenc_pr` (`pr_source` makes the patched copy of the RTL and testbench) |
| `make views` | the hand-off views of both revisions: GDS, LEF abstract, Liberty at three corners, netlists with and without supplies, SPEF, standalone SDC |
| `make size_report` | the final instances of the base by kind |
| `make gate_paths pr_gate_paths` | each clock gate's enable path at the slow corner, on sign-off's extraction (both also run in `make signoff`) |
| `make hold_cells` | each hold chain of the base with the path it serves, grouped by the clock subtrees of launch and capture |
| `make clock_detours` | clock nets whose global-route guides run more than 150 um beyond the box of their pins, on the final database (`DETOUR_DB=grt.odb` for the global-route stage, `BUILD_DIR=build/tenc_pr` for the drop) |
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
