# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-19](runs/route-19/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record, and is an ECO of the base: same outline, pins, macro places
and power grid, checked against the base's database.

Release 1.1 recovers power in the slot of release 1.0. It gates 35 more
register groups (44 clock gates in all), no longer selects a count bank for a
read that the same-address bypass replaces, and builds a lighter clock tree.
On the bench's workload the base draws 41.5 mW instead of 52.6 mW (21% less),
and at the 720p30 token rate of the power notes 19.3 mW instead of 30.3 mW.
The analysis, the goal and the figures are in `doc/power.rst`.

## Release 1.2 with the mended refill queue (route-19, pr-12)

After a core reset alone, the refill queue took and threw away the beat
offered in the fabric cycle right after the TLAST that closed the last
refill partition left open by the reset, so the next frame's first partition
was coded without its first tokens, unflagged. The queue's room flags, input
beat register and reserve pointers now follow this cycle's drop decision
instead of its registered copy (commit 18f9660). All levels share the
queue, so the mend is in the base's RTL and reaches the drop's sources
unchanged.

- The refill queue's unit bench has the case `refill_restart`: the next
  frame's first beat 0 or 1 fabric cycles after the last TLAST, three
  times. It passes on the mended queue, and `make units_bad` shows the two
  runs without an idle cycle failing on the registered form. `make units`
  runs every unit bench, and CI runs all but the search bench.
- The specification, interface notes and integration notes were corrected
  where they did not match the RTL, and their gaps closed (commit 51c61fb).
- The base was laid out again from the RTL. Its first build (route-17)
  did not converge in detailed routing over copy 1 of the probability
  table, where nets of encoder 3 that cross the macro on TopMetal1 were
  dropped to Metal4 in a gcell inside its edge. Global routing now blocks
  Metal2 to Metal4 over the macros (floorplan notes, Routing). Route-19
  carries that fix from route-17's tree database, and its detailed routing
  converged at iteration 13. The drop (pr-12) was built by its ECO flow from
  the same placed database. The run record is `runs/route-17.rst`.
- Both were built in steps in one build folder, not from a clean checkout:
  route-19 took route-17's databases up to the clock tree and pr-12 took
  pr-11's, whose stage inputs are equal in content to those of 0322600, so
  only global routing onward was run again. `make signoff` then ran at
  6c1317a, with the views committed there, and gave

      SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
      SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

  `make release` then ran both release runs in the same folder at
  8333e6f, against the committed record (8def473):

      SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults
      SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults

- The own checks of `make signoff` ran on both final databases after the
  two sign-off runs. They passed but for three, so `make signoff` ended
  with status 2:
  - **The drop's core_clk register skew is 0.433 ns against the 0.40 ns
    target** (`make pr_check_final`, pr-12). The earliest flop is in
    encoder 0 and the latest in encoder 1's token fetch, under a clock
    split buffer whose 0.22 pF input wire crosses copy 1 of the
    probability table (run record). The base has 0.348 ns. The drop's
    tree was not built again, so this is open.
  - The spare reach is 286.1 um against 160 um (`make spare_report`), open
    as in release 1.2 (`signoff/pending`).
  - The damaged case of the spare report stopped in the database before
    it reached the count, because the spare ties are dont_touch and the
    spare flops sit in scan chains. The case now removes only the gates
    and ties of one group, and `make spare_report_bad` was run again on
    route-19 at 8333e6f, failing on the count as it must.
  - Passed: the floorplan, final utilization and clock arrival checks of
    the base, scan shift through both final netlists, four-state, the
    Liberty models of both revisions (2,012 figures of each corner agree
    with the flat block), the damaged abstract and SDC, the slot check
    against release 1.0's base, the frozen-layout check of the drop, the
    idle and 720p30 power states of both, the gate enable paths of both,
    every unit bench, and each damaged case.

- `tenc_m1` is no longer built. Its metal-only flow and sign-off
  configuration stay in `eco/tenc_m1` and `signoff/tenc_m1.toml` and run at
  commit 3ae3d36 on route-16, where m1-01 failed sign-off. Its RTL and
  bench patches still make the drop's sources. Its views were removed from
  `views/` and remain at 3ae3d36.

## Release 1.2 layout (route-16, pr-10, m1-01)

Release 1.2 puts 79 spare groups (1,300 cells, 16,264 um2, 1.54% of the
standard-cell area) into the base, so that a fix can reach its silicon by
new metal masks alone, and adds a third level, `tenc_m1`, that makes the
no-update bit (bit 4 of the mode record, see the specification) from those
spares. The drop now carries the no-update bit too and keeps the base's
spares. The spares are in the floorplan notes (Spare cells), the
metal-only flow in the ECO notes (Level tenc_m1), and the build in
`runs/route-16.rst`.

Release 1.2 was first laid out in steps in one build folder from the scripts
of 55bb562 (not a clean checkout), with the refill queue as it was before
the mend above. Route-19 and pr-12 replace route-16 and pr-10 for the base
and the drop. The state of that first layout:

- The base (route-16) and the drop (pr-10) gave SIGNOFF PASS:

      SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
      SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

- `tenc_m1` (m1-01) reached GDS from the base's final database with 15
  spares and no cell added, moved, resized or removed, and every front-end
  mask equal to the base's. It is **not signed off**. `make masks` and
  the sign-off's frozen check fail, because the router moved some kept
  wires on Via4, Metal5, TopVia1 and TopMetal1. Worse, the sign-off
  equivalence finds five of the six new registers' next states different
  from the patched RTL, and the testbench on the netlist fails `key_frame`
  (a header word cleared), so the mapping is functionally wrong, and its
  cause is not yet found. Timing, power, antenna, routing, IR and LVS of
  `tenc_m1` passed.
- Open, and listed in `signoff/pending`: the spare reach (worst 274.6 um
  against the stated 160 um, which a 200 um grid cannot hold), the masks
  of `tenc_m1`, and its sign-off.
- Not run on route-16 and pr-10: one whole `make signoff`, `make
  release`, the slot check against release 1.0, and most own checks of
  `make signoff` (the run record lists what ran).
- The hierarchical top-level gating equivalence (`make equiv_top`) fails
  on the 128 `bank_data` bits between the count units and the search,
  because the two unit proofs assume different things about them
  (`doc/verification.rst`). The 13 unit proofs pass.

The committed views of `tenc` and `tenc_pr` are those of route-19 and
pr-12 (6c1317a). Those of route-16 and pr-10 are at e13da7f, and those of
m1-01 at 3ae3d36.

## Release 1.1

Release 1.1 is commit 7c4ee6c. A clean clone of it, on a new machine with an
empty build folder, ran one whole `make signoff` (runs route-15 and pr-09,
`runs/route-15.rst`): both flows from the RTL, the views, both recorded
sign-off runs and every own check, ending with status 0. The base gave

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record

and the drop

    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

Every own check passed and each damaged case failed as it must. The checks
include the slot check against release 1.0's base, rebuilt from 47c640e in
the same checkout (outline, 593 pin shapes, 10 macros, the grid on Metal1,
Metal5 and TopMetal1 and its vias all equal), and the idle and 720p30 power
states. The run has the stage inputs of route-14 and pr-08 (aa9e40a), which
were built in steps (`runs/route-14.rst`), and repeats them exactly: the ten
committed views came out byte for byte equal and the sign-off record did not
change. Figures below that name route-14 or pr-08 are therefore also those
of route-15 and pr-09.

The commits after 7c4ee6c add reports, own checks and documents
(`make hold_cells`, `make stimulus_seed`, the corrected damaged case of
`make port_cells`, `tail -n 3` in `make release`) and change no stage input,
sign-off configuration or view.

`make release` then ran both release runs in the same clean checkout, still
at 7c4ee6c, against the committed record, which this run had left
unchanged:

    SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults  (release)
    SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults  (release)

Its closing summary did not print, because `tail -3` with two files is
refused by this machine's `tail`. The verdicts above are the last lines of
the two run logs, and `make release` uses `tail -n 3` from the commit after
the release.

Open for release 1.1:

- The release runs left out the kit's extra DRC rules, as the command does
  for over 10,000 cells; the recorded runs ran them, clean. Density was
  checked in neither.
- The top-level gating equivalence (`make equiv`, module `tenc`) is
  undecided after 25 minutes, so it counts as failed. The 13 changed units
  below it prove, the count unit with its bypassed read kept apart. The
  search lane's pipeline fill differs from 1.0 internally after a dropped
  count-bank read (`make gating_lockstep`), with no difference at the ports
  in any bench run (`doc/verification.rst`).
- Scan capture does not observe the gates' enable logic, because the
  specification puts `test_mode` on every gate's test enable (design review
  P1).
- The tree's margins are smaller than in 1.0: core_clk skew 0.337 ns (base)
  and 0.360 ns (drop) against the 0.40 ns bar, and insertion 3.718 ns in the
  base. Balancing buffers fell only a little (117 at global route against
  154), because the tree builder adds delay buffers of its own for the 44
  gated subtrees.
- The hold cells doubled (1,069 against 552). `make hold_cells` shows why
  (`runs/route-15.rst`): most of the new ones sit on scan hops and data
  paths between different gated subtrees, which share almost no tree, so
  the clock derates count in full. Stitching the scan chains within each
  gate's group was not tried.
- The workload's stimulus differs between the releases (11,080 tokens and
  2.96 bools a cycle on 1.0, 11,217 and 3.043 on 1.1), so 1.1's power was
  measured on a run with 1.2% more tokens. `make stimulus_seed` shows the
  cause. The bench's always blocks draw from one `$urandom` generator in an
  order that Verilator fixes when it builds the whole design, and with the
  1.1 RTL the draws for `part_ready` and `hdr_ready` are swapped. Both runs
  agree cycle for cycle until that swap changes a frame, and a bench seed
  does not prevent it. The locked bench keeps this, and the throughput figure
  is not compared across releases.
- `make signoff` measures the idle and 720p30 power of the base only. The
  drop's figures were measured by hand on pr-09 with the same target.

## Release 1.0

Release 1.0 is commit 47c640e, runs route-11 and pr-05 (stage inputs of
2731b2e, signed off at 248a9f6). `signoff run --release` passed on both
revisions (base at 9383cea, drop at 47c640e). Its views are those of
`views/` at 47c640e. Its base was built again from that commit in a folder
of its own (`make release_1_0_base`), and release 1.1 is compared with it by
`make check_slot`. A second clean clone of c80e1cf
repeated one whole `make signoff` (route-12 and pr-06) with equal databases
and views.

## Targets and measured results

Timing figures are from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold. Power is
at the typical corner on the bench's workload.

Release 1.2 figures with the mended refill queue, from the sign-off runs of
route-19 and pr-12 (stage inputs of 0322600, `make signoff` at 6c1317a,
record committed at 8def473) and the own checks of that `make signoff`:

| target | specification | base (route-19) | drop (pr-12) | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | closed |
| refill restart after a core reset | the beat after the last open partition's TLAST is kept | unit bench case `refill_restart` passes, `make units_bad` fails as it must | same RTL | closed |
| power on the workload | goal 43.5 mW (base), 45.5 mW (drop) | 43.42 mW | 45.46 mW | closed, with 0.08 and 0.04 mW to spare |
| core clock setup / hold | 115 MHz, 50 ps hold uncertainty | +0.295 / +0.091 ns | +0.299 / +0.094 ns | closed |
| register skew (own check) | at most 0.40 ns | core 0.348, fabric 0.239 ns | **core 0.433**, fabric 0.198 ns | open (drop, core_clk) |
| insertion delay (own check) | at most 4.0 ns | core 3.786, fabric 2.025 ns | core 3.847, fabric 2.236 ns | closed |
| clock gate enables (own report) | setup at the slow corner | worst +0.941 ns (spill_tready), 44 gates | worst +0.943 ns (core reset to search lane 0), 44 gates | closed |
| static IR drop | 3% per rail | 0.12% | 0.17% | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.51% (51.71% without spares) | 56.32% | closed |
| spare cells | 1 to 2% of the cell area, a whole group within a stated distance | 1.54%, worst reach 286.1 um against 160 um | kept, 1,300 | open (reach) |
| same slot | the base keeps 1.0's outline, pins, macros and grid; the drop keeps the base's | equal to 1.0's base (`make check_slot`) | equal to the base (sign-off frozen check, `make check_frozen`) | closed |
| size | about 30,000 (base), 32,500 (drop) | 40,103 synthesized, 55,179 placed | 42,044 synthesized, 57,648 placed | estimate corrected by measurement |
| hold cells | | 1,138 | | |
| own power figures (`make power_states`) | | idle 18.73 mW, 720p30 21.12 mW | idle 18.75 mW, 720p30 21.63 mW | |
| scan shift, four-state, Liberty models, unit benches (own checks) | every chain shifts; no unknown output after reset; models match the flat block | passed | passed (the unit benches are of the base's RTL) | closed |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | committed from route-19 (6c1317a), `rebuilt` passed | committed from pr-12 (6c1317a), `rebuilt` passed | closed |
| release runs | `signoff run --release` against the committed record | PASS, 31 checks (`make release` at 8333e6f) | PASS, 32 checks | closed; the kit's extra DRC rules left out, as the command does over 10,000 cells, and density checked in neither run |

The idle and 720p30 figures are above release 1.1's (16.97 and 19.33 mW
in route-15). The cause was not analysed. Part of it is the spare flops,
which no gate holds (91 flops, about 0.45 mW in the idle state).

Release 1.2 figures before the refill queue mend, from the sign-off runs of route-16 and pr-10 (stage inputs of 55bb562) and m1-01 (stage inputs of e99a98b), recorded at e99a98b and f8f4c95:

| target | specification | 1.2 base (route-16) | 1.2 drop (pr-10) | 1.2 tenc_m1 (m1-01) | state |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | FAIL: frozen, equiv, rtl, gatesim | open (tenc_m1) |
| power on the workload | goal 43.5 mW (base, tenc_m1), 45.5 mW (drop) | 42.51 mW | 45.35 mW | not measured | closed (base, drop) |
| core clock setup / hold | 115 MHz, 50 ps hold uncertainty | +0.349 / +0.094 ns | +0.304 / +0.095 ns | not measured | closed (base, drop) |
| register skew, insertion (sign-off figures) | at most 0.40 ns, 4.0 ns | 0.354, 3.332 ns | 0.332, 3.358 ns | not measured | own check not run in 1.2 |
| static IR drop | 3% per rail | 0.17% | 0.12% | | closed (base, drop) |
| utilization | 51% at RTL freeze, drop near 55% (goal 57%) | 52.26% (51.46% without spares) | 56.17% | base's | closed |
| spare cells | 1 to 2% of the cell area, a whole group within a stated distance | 1.54%, worst reach 274.6 um against 160 um | kept, 1,300 | 15 used | open (reach) |
| metal-only change | base layers unchanged | | | front end equal, Via4 to TopMetal1 changed | open |

Release 1.1 figures:

| target | specification | 1.1 base (route-14) | 1.1 drop (pr-08) | 1.0 base (route-11) | 1.0 drop (pr-05) | state |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks; release PASS, 31 | PASS, 31 checks; release PASS, 32 | PASS, 30; release 31 | PASS, 31; release 32 | closed |
| power on the workload | goal 43.5 mW (base), 45.5 mW (drop) | 41.5 mW | 43.6 mW | 52.6 mW | 54.6 mW | closed |
| core clock setup | 115 MHz (8.695 ns), slow corner, OCV | +0.329 ns | +0.285 ns | +0.344 ns | +0.354 ns | closed |
| fabric clock setup | 100 MHz (10 ns) | +0.338 ns | +0.493 ns | +0.198 ns | +0.254 ns | closed |
| hold, both corners | 50 ps uncertainty | +0.092 ns (fast) | +0.096 ns | +0.081 ns | +0.086 ns | closed |
| clock gate enables (own report) | setup at the slow corner | worst +0.217 ns (spill_tready), 44 gates | worst +0.395 ns (spill_tready), 44 gates, pr-09 | 9 gates, not reported | not reported | closed |
| register skew (own check) | at most 0.40 ns | core 0.337, fabric 0.216 ns | core 0.360, fabric 0.214 ns | core 0.263, fabric 0.181 ns | core 0.287, fabric 0.137 ns | closed |
| insertion delay (own check) | at most 4.0 ns | core 3.718, fabric 2.131 ns | core 3.682, fabric 2.141 ns | core 3.473, fabric 2.395 ns | core 3.684, fabric 2.322 ns | closed |
| slew, capacitance, fanout, antenna, routing | Liberty and kit rules | passed | passed | passed | passed | closed |
| DRC, LVS | kit's decks, no waiver | passed | passed | passed | passed | closed |
| static IR drop | 3% per rail | 0.17% | 0.19% | 0.19% | 0.13% | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 51.4% | 55.3% | 52.3% | 56.0% | closed |
| same slot | 1.1 keeps 1.0's outline, pins, macros and grid; the drop keeps the base's | equal to 1.0's base (`make check_slot`) | equal to the 1.1 base (sign-off frozen check) | reference | equal to the base | closed |
| size | about 30,000 (base), 32,500 (drop) | 40,068 synthesized, 53,459 placed | 42,032 synthesized | 41,024 and 54,365 | 42,847 and 56,639 | estimate corrected by measurement |
| clock gates, flops | | 44 gates, 8,942 flops | 44 gates | 9 gates, 8,940 flops | 9 gates | |
| hold cells | | 1,069 (cause in route-15) | | 552 | | |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 (fill 12) | 1,068 | 1,068 | 1,068 | closed |
| bench, coverage, mutants, equivalence, crossings | signoff | passed | passed | passed | passed | closed |
| gating equivalence (own check) | each changed unit against 1.0, gates read as load enables | 13 units proved; top level undecided | drop search proved | not applicable | not applicable | open (top level) |
| scan shift, four-state (own checks) | every chain shifts; no unknown control output after reset | passed | passed | passed | passed | closed |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | committed from route-14, rebuilt byte for byte in route-15; `rebuilt` passed | committed from pr-08, rebuilt byte for byte in pr-09; `rebuilt` passed | at 47c640e | at 47c640e | closed |

All 1.1 figures come from the build of route-14 and pr-08 (stage inputs of
aa9e40a, signed off at ea0c7dc), and route-15 and pr-09 repeated every one
of them in one `make signoff` from a clean checkout of 7c4ee6c. The drop's
gate enable figure was first reported in pr-09. All 1.0 figures come from
route-11 and pr-05 (stage inputs of 2731b2e, signed off at 248a9f6).

`runs/signoff.csv` holds the figures of the last recorded runs (route-19 and
pr-12).

The project needs the machine's `signoff` command: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off.

## Power

Sign-off power by component, bench workload, typical corner (mW):

| component | 1.0 base (route-11) | 1.1 base (route-14) | 1.0 drop (pr-05) | 1.1 drop (pr-08) |
|---|---|---|---|---|
| total | 52.58 | 41.47 (-21.1%) | 54.65 | 43.60 (-20.2%) |
| clock network | 18.83 | 13.43 | 19.17 | 13.70 |
| sequential | 23.45 | 18.19 | 25.05 | 19.79 |
| combinational | 6.80 | 6.48 | 6.89 | 6.71 |
| SRAMs | 3.50 | 3.37 | 3.54 | 3.40 |
| leakage | 0.016 | 0.016 | 0.017 | 0.017 |

Own figures (`make power_states`, typical corner, our own bench on the final
netlist): idle with clocks running 28.08 mW in route-11 and 16.97 mW in
route-15 (equal to route-14), at the 720p30 token rate 30.30 and 19.33 mW.
The drop draws 27.86 and 30.62 mW in pr-05, and 16.80 and 19.68 mW in
pr-09.

## Size

The plan estimated about 30,000 placed instances, and 32,500 with the drop.
Built with one search lane, the smallest the requirements accept, the base
synthesizes to 41,024 cells and ends with 54,365 placed instances in
route-11. The specification's Size section gives the count by kind
(route-07): 8,940 scan flops carry 54% of the cell area, and the tree, ties,
hold cells and repair buffers add a third to the synthesized count. The drop
was expected near 56,500 from those proportions and measured 56,639
(pr-05). We take the measured figures as the size of record; the design was
neither padded nor cut to meet the estimate.

Final instances of route-11 by kind (`make size_report`; cells added after
synthesis are told apart by their nets and masters):

| kind | instances | area (um2) |
|---|---|---|
| logic | 31,811 | 327,525 |
| scan flops | 8,940 | 568,397 |
| clock gates | 9 | 278 |
| clock tree and balancing | 2,435 | 56,277 |
| hold cells | 552 | 9,014 |
| repair buffers | 7,495 | 70,150 |
| tie cells | 3,017 | 21,896 |
| antenna diodes | 106 | 577 |
| placed cells | 54,365 | 1,054,114 |

![Placed cells of route-10, whose placed database route-11 repeats exactly, coloured by unit: red ingest and count units, blue search, green probability store, orange packer and queues, purple encoders and output ports, cyan through bus, grey unassigned, hatched macros](runs/route-10/placed_units.png)

## Building

The project needs the machine's flow tools on `PATH`: `signoff` (the
sign-off command), `yosys` with `read_slang`, `openroad`, `verilator`,
`iverilog` and `klayout`, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
