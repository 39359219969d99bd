# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-10](runs/route-10/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record, and is an ECO of the base: same outline, pins, macro places
and power grid, checked against the base's database.

Both revisions give SIGNOFF PASS in run route-10 (base) and pr-04 (drop):

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

The run was one `make signoff` in a clean clone of e04d02a, brought to
aee613e (the post-route ECO's fanout fix, the only change to a stage input)
before its ECO stage started. Every stage ran in that build. Once its views
were built, the make was stopped as sign-off began, the views were committed
(59f4ea6), the clone was brought to that commit, and `make signoff` ran
again: it rebuilt nothing and ran both sign-off runs and all own checks. So
no single checkout of one commit ran end to end, although every stage input
was the same throughout. The flow also does not repeat exactly: route-09,
with the same inputs up to the tree stage, differs from route-10 from one
mirrored cell there on (see `runs/route-10.rst`), so a fresh build gives
views that differ in detail from the committed ones.

Two own targets are missed and stand in `signoff/pending`: the base's
core_clk register skew, 0.649 ns against 0.40 ns in route-10 (0.286 ns in
route-09 on the same flow but for the ECO's fanout fix), and the drop's
core_clk insertion delay, 4.039 ns against our 4.0 ns. RTL is frozen (the
RTL of ff20190), and the outline was derived from the frozen base netlist
for 51% utilization.

Release 1.0 has not been made: `signoff run --release` was not run on
either revision, for lack of time, and the pending own targets above would
keep it open.

## Targets and measured results

Figures name the run (records in `runs/`); route-10 and pr-04 are the
build described above (stage inputs of aee613e, views of 59f4ea6).
Timing figures are from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold.

| target | specification | base (`tenc`) | drop (`tenc_pr`) | run, commit | state |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | route-10 and pr-04, 59f4ea6 | closed |
| core clock | 115 MHz (8.695 ns), slow corner, OCV | setup WNS +0.307 ns | +0.291 ns | route-10 and pr-04, 59f4ea6 | closed |
| fabric clock | 100 MHz (10 ns) | setup WNS +0.166 ns | +0.221 ns | route-10 and pr-04, 59f4ea6 | closed |
| hold, both corners | 50 ps uncertainty | WNS +0.069 ns (fast corner) | +0.061 ns | route-10 and pr-04, 59f4ea6 | closed |
| slew, capacitance, fanout, clock slew | Liberty limits, 150 ps at the clock pins (typical) | passed | passed | route-10 and pr-04, 59f4ea6 | closed |
| register skew (own check) | at most 0.40 ns per clock | core_clk 0.649 ns (0.286 in route-09, e4ec7e5), fabric_clk 0.196 ns | core_clk 0.382 ns, fabric_clk 0.174 ns | route-10 and pr-04, 59f4ea6 | base open, in `signoff/pending`; drop closed |
| insertion delay (own check) | at most 4.0 ns | core_clk 3.992 ns, fabric_clk 2.384 ns | core_clk 4.039 ns, fabric_clk 2.296 ns | route-10 and pr-04, 59f4ea6 | base closed; drop open, in `signoff/pending` |
| antenna, routing rules | kit's rules, router's checks | passed | passed | route-10 and pr-04, 59f4ea6 | closed |
| DRC, LVS | kit's decks, no waiver | passed | passed | route-10 and pr-04, 59f4ea6 | closed |
| static IR drop | 3% per rail | 0.14% | 0.13% | route-10 and pr-04, 59f4ea6 | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.3% final | 56.0% final | route-10 and pr-04, 59f4ea6 | closed |
| outline, pins, macros, power grid | the drop keeps the base's | core 2,562.72 x 1,281.42 um | unchanged (sign-off frozen check; 4,551 cells added, 2,297 removed, 29,132 resized, 42,775 moved) | pr-04, 59f4ea6 | closed |
| size | estimate about 30,000 (base) and 32,500 (drop) | 41,024 synthesized cells, 54,376 placed instances | 42,847 synthesized, 56,623 placed | route-10 and pr-04, 59f4ea6 | estimate corrected by measurement, see Size |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | the same, same places | route-10 and pr-04, 59f4ea6 | closed |
| routing layers | Metal2 to TopMetal1, TopMetal2 free | no overflow | no overflow | route-10 and pr-04, 59f4ea6 | closed |
| power | measured on the workload | 52.3 mW | 54.8 mW | route-10 and pr-04, 59f4ea6 | measured |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | 1,068 with the bit set | route-10 and pr-04 (goals), 59f4ea6 | closed |
| bench, gate-level simulation | passes on RTL and netlists | 13 of 13, 18 of 18 items | 16 of 16, 24 of 24 items | route-10 and pr-04, 59f4ea6 | closed |
| coverage, mutants, equivalence, crossings | signoff | passed | passed | route-10 and pr-04, 59f4ea6 | closed |
| scan shift, four-state (own checks) | every chain shifts through the final netlist; no unknown control output after reset | passed | passed | route-10 and pr-04, 59f4ea6 | closed |
| other own checks | floorplan, Liberty models, frozen layout, abstract and SDC, damaged cases | passed; each damaged case failed as it must | passed | route-10 and pr-04, 59f4ea6 | closed |
| hand-off views | GDS, LEF with pin antenna areas, Liberty, netlists, SPEF, SDC | committed from route-10; `rebuilt` passed | committed from pr-04; `rebuilt` passed | route-10 and pr-04, 59f4ea6 | closed |

`runs/signoff.csv` holds the figures that route-10 and pr-04 recorded.

The project needs the machine's `signoff` command: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off.

## Size

The plan estimated about 30,000 placed instances, and 32,500 with the drop.
Built with one search lane, the smallest the requirements accept, the base
synthesizes to 41,024 cells and ends with 54,287 placed instances in
route-08 and 54,339 in route-09. The specification's Size section gives the
count by kind (route-08): 8,940 scan flops carry 54% of the cell area, and
the tree, ties, hold cells and repair buffers add a third to the
synthesized count. The drop was expected near 56,500 from those proportions
and measured 56,508 (pr-02) and 56,637 (pr-03). We take the measured figures
as the size of record; the design was neither padded nor cut to meet the
estimate.

Final instances of route-09 by kind (``make size_report``; cells added after
synthesis are told apart by their nets and masters):

| kind | instances | area (um2) |
|---|---|---|
| logic | 31,811 | 327,508 |
| scan flops | 8,940 | 568,393 |
| clock gates | 9 | 278 |
| clock tree and balancing | 2,371 | 54,681 |
| hold cells | 562 | 9,177 |
| repair buffers | 7,508 | 70,324 |
| tie cells | 3,017 | 21,896 |
| antenna diodes | 121 | 659 |
| placed cells | 54,339 | 1,052,916 |

![Placed cells of route-10 coloured by unit: red ingest and count units, blue search, green probability store, orange packer and queues, purple encoders and output ports, cyan through bus, grey unassigned, hatched macros](runs/route-10/placed_units.png)

## Building

The project needs the machine's flow tools on `PATH`: `signoff` (the
sign-off command), `yosys` with `read_slang`, `openroad`, `verilator`,
`iverilog` and `klayout`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, the flow to placement with its stop-on-fault checks, `signoff run --early` on the placed database, the floorplan check, the four-state and scan shift checks, and the damaged case of each own check |
| `make report picture` | the flow to placement, with timing reports and the layout picture in `build/tenc/` |
| `make global_route` | global route of the placed database, congestion and timing |
| `make four_state` | Icarus four-state run of the RTL: no unknown control output after reset (`four_state_bad` shows it failing on a copy without a reset) |
| `make scan_shift` | shifts a pattern through every scan chain of the placed netlist (`scan_shift_bad` shows it failing on a cut chain) |
| `make cts grt route eco finish` | clock trees, global and detailed routing, the post-route ECO, fillers and GDS |
| `make signoff` | builds the base and the drop to GDS side by side, builds their views, runs both whole `signoff run`s with `--record`, then our own checks on both final databases (floorplan, utilization and clock arrivals, scan shift through the final netlists, four-state, the Liberty models, the frozen-layout comparison, port figures) and their damaged cases |
| `make pr` | the drop's ECO flow from the base's databases to GDS in `build/tenc_pr` (`pr_source` makes the patched copy of the RTL and testbench) |
| `make views` | the hand-off views of both revisions: GDS, LEF abstract, Liberty at three corners, netlists with and without supplies, SPEF, standalone SDC |
| `make size_report` | the final instances of the base by kind |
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
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each, for the base and the drop.
- `doc/eco_flow.rst`: the drop's ECO flow from the base's database.
- `doc/integration.rst`: notes for the chip top: pins, supplies, clocks, budgets, resets, scan and both revisions.
- `views/README.rst`: the committed hand-off views.
- `runs/README.rst`: the table of runs and the run records.
