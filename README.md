# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-26](runs/route-26/final_routed.png)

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

The flow on main differs from route-26's in four places: global routing
takes delay buffers off the latest clock branch for all its rounds instead
of stopping at an arrival target, the tree's delay buffers are
sg13g2_buf_8, tie groups end at their band and at 60 um, and the row of
spare groups below the core's top edge is back. Its layout, route-28 (base)
and pr-20 (drop), was built from a clean clone to GDS and views
(`runs/route-28.rst`), and both views are committed. Its sign-off runs
had not ended when this was written, so neither revision of main's flow is
signed off yet. The table below gives route-26 and pr-18, the last layout
with sign-off runs.
Measured on pr-20 so far: 44.327 mW on the bench's workload (sign-off's power check run
alone, goal 45.5 mW), core_clk skew 0.349 ns and insertion delay 3.890 ns on
the flow's extraction (`tests/check_final.tcl`), and no item over the
strict antenna rule (`make pr_antenna_strict`).

The figures come from route-26 (base) and pr-18 (drop), built in steps in
one checkout from the flow of 2024b01, which places antenna diodes beside
the SRAM pins: the stages to GDS, then each revision's views (committed at
793ad6d and a851d4a), its whole `signoff run` with `--record`, and the own
checks of `make signoff`, run by hand with the same target lists. No single
`make signoff` ran on these commits; a clean clone of 2187a7f repeated the
base's databases through detailed routing (`runs/route-26.rst`). Timing is from the
sign-off command on the extracted final database, at the slow corner for
setup and both corners for hold. Power is at the typical corner on the
bench's workload. `runs/signoff.csv` holds the figures of the last recorded
runs; `runs/route-26.rst` is the run record.

| target | specification | base | drop | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **FAIL** on `goals` alone (power), 29 checks passed | PASS, 31 checks | open (base) |
| antenna rule in the GDS (own check, `make antenna_strict`, `make pr_antenna_strict`) | cumulative ratio at most 200, a diode or driver counting from the layer that joins it | **2 flop inputs over** (12 gate polygons): 202.4 (Metal3) and 200.2 (Metal5), both the RESET_B input of a scan flop on a tie-high net; none on an SRAM pin | none over | open (base) |
| refill restart after a core reset | the beat after the last open partition's TLAST is kept | unit bench case `refill_restart` passes, `make units_bad` fails as it must | same RTL | closed |
| power on the workload | goal 43.5 mW (base), 45.5 mW (drop) | **43.62 mW** | 45.379 mW | open (base) |
| core clock setup / hold | 115 MHz, 50 ps hold uncertainty | +0.384 / +0.084 ns | +0.217 / +0.044 ns | closed |
| register skew (own check) | at most 0.40 ns | core 0.288, fabric 0.149 ns | core 0.371, fabric 0.271 ns | closed |
| insertion delay (own check) | at most 4.0 ns | core 3.848, fabric 2.191 ns | core 3.787, fabric 2.244 ns | closed |
| clock gate enables (own report) | setup at the slow corner | worst +0.756 ns (core reset to search lane 0), 44 gates | worst +0.528 ns (core reset to search lane 0), 44 gates | closed |
| static IR drop | 3% per rail | 0.11% | 0.18% | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.8% (52.0% without spares) | 56.7% (goal at most 57%) | closed |
| spare cells | 1 to 2% of the cell area, a whole group within a stated distance | 1.53%, worst reach **282.3 um** against 160 um | kept, 1,300 | open |
| same slot | the base keeps 1.0's outline, pins, macros and grid, and the drop keeps the base's | equal to 1.0's base (`make check_slot`) | equal to the base (sign-off frozen check, `make check_frozen`) | closed |
| size | about 30,000 (base), 32,500 (drop) | 40,103 synthesized, 56,413 placed | 42,044 synthesized, 58,941 placed | closed, the measured size is of record |
| hold cells | reported only | not counted on route-26 (`make hold_cells`, 1,138 on route-19) | not counted | no target |
| own power figures (`make power_states`) | reported only | idle 18.96 mW, 720p30 21.34 mW | idle 18.63 mW, 720p30 21.52 mW | no target |
| scan shift, four-state, Liberty models, unit benches (own checks) | every chain shifts, no unknown output after reset, models match the flat block | passed | passed (the unit benches are of the base's RTL) | closed |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | route-26's at 793ad6d, `rebuilt` passed; replaced by route-28's at 0c030a8 | pr-18's at a851d4a, `rebuilt` passed; replaced by pr-20's at f85ab94 | closed for route-26 and pr-18 |
| release runs | `signoff run --release` against the committed record | not run on route-26 | not run on pr-18 | open |

The base is not signed off, and the spare reach below is still open.

- Route-26's power is 0.12 mW over its goal. Its clock network drew 0.18 mW
  more than route-22's because global routing stopped taking delay buffers
  off the latest branch once it came under 3.75 ns, which the diodes made
  happen five removals early (`runs/route-28.rst`). Main no longer has that
  target.
- The strict antenna check finds two inputs over the rule in route-26, both
  a scan flop's RESET_B on a tie-high net that ran across the core (202.4
  and 200.2). Main ends each tie group at its band and at 60 um. No SRAM pin
  is over the rule in either revision.
- The worst spare reach of route-26 is 282.3 um against the stated 160 um
  (`make spare_report`), which a 200 um grid of spare groups cannot hold.
  Main adds the row of groups below the core's top edge again (one group
  in the base).
- The drop's clock is sensitive to global routing round probability table
  copy 1, which reaches the core's right edge. Global routing reduces
  TopMetal1, the only vertical layer over the macros, by 15%, which floors
  its two or three tracks a gcell to one or two and sends clock nets round
  the macro; where the post-route ECO sizes such a net's driver, its new
  route crosses the macro and the branch arrives earlier, after the ECO's
  hold repair. pr-18 keeps 29 ps of skew and 44 ps of hold margin. At full
  TopMetal1 capacity (8d16036) detailed routing did not converge over copy
  1 (route-25 and pr-17). The drop's power goal has 0.12 mW to spare and
  its utilization goal 0.3 points.
- The gating equivalence with release 1.0 is open. The top level with boxed
  units (`make equiv_top`) fails on the 128 `bank_data` bits between the
  count units and the search, because the two unit proofs assume different
  things about them. The mended refill queue now differs from 1.0, so its
  comparison fails as it must, and the other comparisons were not run again.
- The rows of `tenc_m1` in `signoff/pending` stand from its last run (see
  below).
- The release runs were not run on route-26 or pr-18. The release runs
  left out the kit's extra DRC rules, as the command does over 10,000
  cells, and density was checked in neither kind of run.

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
