# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-08](runs/route-08/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record, and is an ECO of the base: same outline, pins, macro places
and power grid, checked against the base's database.

The latest complete run is route-09 (base) with pr-03 (drop), both from one
clean clone of e4ec7e5 by `make signoff`. Neither is signed off. Antenna,
routing and DRC, which failed in route-08 and pr-02, now pass in both, and
every own check of the base passed, including the core_clk register skew at
0.286 ns against 0.40 ns. Each revision failed `electrical` on one net that
the post-route ECO had split with a one-size buffer (3.0 ns of slew against
2.507 ns), and `rebuilt`, because the committed views were still those of
route-08. The ECO fault is fixed in aee613e and was checked by rerunning the
ECO on route-09's routed databases, with no sign-off run on them. The views
of route-09 were committed after the run. Run route-10 (both revisions, on
aee613e) is not yet recorded here. RTL is frozen (the RTL of ff20190), and
the outline was derived from the frozen base netlist for 51% utilization.

Release 1.0 has not been made, because neither revision signs off, and
`signoff run --release` was not run. `signoff/pending` is empty: nothing
that failed in route-09 or pr-03 is taken as pending.

## Targets and measured results

Figures name the run (records in `runs/`) and the commit that made it.
Timing figures are from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold.

| target | specification | base (`tenc`) | drop (`tenc_pr`) | run, commit | state |
|---|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, OCV | setup WNS +0.310 ns | +0.291 ns | route-09 and pr-03, e4ec7e5 | closed |
| fabric clock | 100 MHz (10 ns) | setup WNS +0.191 ns | +0.235 ns | route-09 and pr-03 | closed |
| scan shift | 50 MHz on both clocks | met at both corners; every chain shifts through the final netlist | met at both corners | route-09 and pr-03 | closed for the base; the drop's shift run is in route-10 |
| hold, both corners | 50 ps uncertainty | WNS +0.043 ns (fast corner) | +0.061 ns | route-09 and pr-03 | closed, with less margin than route-08's +0.066 ns |
| slew, capacitance, fanout | Liberty limits | one net at 3.0 ns against 2.507 ns, made by the post-route ECO | the same fault on one net | route-09 and pr-03 | open: fixed in aee613e, not yet signed off |
| clock slew | 150 ps at the clock pins (typical) | passed | passed | route-09 and pr-03 | closed |
| register skew (own check) | at most 0.40 ns per clock | core_clk 0.286 ns, fabric_clk 0.193 ns | in route-10 | route-09 | closed for the base |
| insertion delay (own check) | at most 4.0 ns | core_clk 3.617 ns, fabric_clk 2.318 ns | in route-10 | route-09 | closed for the base |
| antenna | kit's rules | passed | passed | route-09 and pr-03 | closed |
| routing rules | router's checks | passed | passed | route-09 and pr-03 | closed |
| DRC, LVS | kit's decks, no waiver | DRC passed, LVS passed | DRC passed, LVS passed | route-09 and pr-03 | closed |
| static IR drop | 3% per rail | 0.20% | 0.13% | route-09 and pr-03 | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.2% final | 56.0% final | route-09 and pr-03 | closed |
| outline, pins, macros, power grid | the drop keeps the base's | core 2,562.72 x 1,281.42 um | unchanged (sign-off frozen check) | pr-03 | closed |
| size | estimate about 30,000 (base) and 32,500 (drop) | 41,024 synthesized cells, 54,339 placed instances | 42,847 synthesized, 56,637 placed | route-09 and pr-03 | estimate corrected by measurement, see Size |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | the same, same places | route-09 and pr-03 | closed |
| routing layers | Metal2 to TopMetal1, TopMetal2 free | no overflow | no overflow | route-09 and pr-03 | closed |
| power | measured on the workload | 52.1 mW | 54.8 mW | route-09 and pr-03 | measured |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | 1,068 with the bit set | route-09 and pr-03 (goals) | closed |
| bench, gate-level simulation | passes on RTL and netlists | 13 of 13, 18 of 18 items | 16 of 16, 24 of 24 items | route-09 and pr-03 | closed |
| coverage, mutants | command's bars | passed | passed | route-09 and pr-03 | closed |
| equivalence, crossings | signoff | passed | passed | route-09 and pr-03 | closed |
| no unknown control output after reset | four-state simulation | passes | in route-10 | route-09 | closed for the base |
| hand-off views | GDS, LEF with pin antenna areas, Liberty, netlists, SPEF, SDC | built; committed from route-09 | built; committed from pr-03 | route-09 and pr-03 | rebuilt check failed in the run, since they were committed after it |

`runs/signoff.csv` holds the figures that route-09 and pr-03 recorded.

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

![Placed cells of route-08 coloured by unit: red ingest and count units, blue search, green probability store, orange packer and queues, purple encoders and output ports, cyan through bus, grey unassigned, hatched macros](runs/route-08/placed_units.png)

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
