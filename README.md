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

Both revisions were built from one clean clone in run route-08 (base, commit
12c8bdf) and pr-02 (the drop, in the same build, with the commits up to
dc47287, which changed no input of a base stage). Neither is signed off. The
base's sign-off run failed one check, `antenna`: one input-port net into a
hold cell that the post-route ECO added breaks the Metal2 rule (ratio 485
against 200). The drop's failed `routing` and `drc` at one place: three
TopMetal1 spacing markers beside a power strap on one clock net, which DRC
flags once (TM1.b). Our own check of the base's core_clk register skew failed at
0.427 ns against 0.40 ns: it was 0.267 ns before the post-route ECO, whose
sizing of four tree drivers made their registers earlier. These stand in
`signoff/pending` with their cause, and their fixes have not been run.
Everything else passed in both, including LVS, timing in both modes and
corners, equivalence, crossings, IR drop, the base's DRC, the frozen layout
of the drop, and our other own checks (the drop's skew is 0.301 ns). The previous run,
route-07 (2190887), gave SIGNOFF PASS for the base with the skew at 0.501 ns. RTL is frozen (the RTL of ff20190), and the
outline was derived from the frozen base netlist for 51% utilization.

Release 1.0 has not been made, because neither revision signs off and
`signoff run --release` was not run. The hand-off views of both revisions are
built by `make views`; the small ones are committed in `views/` from route-08
and pr-02, and sign-off's `rebuilt` check passed on them against those builds
(`--only rebuilt`, after the runs; the runs themselves had no `[[rebuilt]]`
entries and no pending rows).

## Targets and measured results

Figures name the run (records in `runs/`) and the commit that made it.
Timing figures are from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold.

| target | specification | base (`tenc`) | drop (`tenc_pr`) | run, commit | state |
|---|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, OCV | setup WNS +0.194 ns | +0.164 ns | route-08 and pr-02, 12c8bdf | closed |
| fabric clock | 100 MHz (10 ns) | setup WNS +0.144 ns | +0.161 ns | route-08 and pr-02 | closed |
| scan shift | 50 MHz on both clocks | met at both corners; every chain shifts through the final netlist | met at both corners | route-08 and pr-02 | closed |
| hold, both corners | 50 ps uncertainty | WNS +0.066 ns (fast corner); 567 hold cells | +0.086 ns | route-08 and pr-02 | closed |
| slew, capacitance, fanout, clock slew | Liberty limits, 150 ps at the clock pins (typical) | passed | passed | route-08 and pr-02 | closed |
| register skew (own check) | at most 0.40 ns per clock | core_clk 0.427 ns (0.267 before the ECO), fabric_clk 0.185 ns | core_clk 0.301 ns, fabric_clk 0.180 ns | route-08 and pr-02 | base open, in `signoff/pending`; drop closed |
| insertion delay (own check) | at most 4.0 ns | core_clk 3.778 ns, fabric_clk 2.283 ns | 3.957 ns, 2.348 ns | route-08 and pr-02 | closed |
| antenna | kit's rules | one net over the Metal2 ratio (485 against 200) | passed | route-08 and pr-02 | open, in `signoff/pending` |
| routing rules | router's checks | passed | three TopMetal1 spacing markers on one clock net | route-08 and pr-02 | open, in `signoff/pending` |
| DRC, LVS | kit's decks, no waiver | DRC passed (0), LVS passed | DRC one TM1.b marker at the same place as the routing markers; LVS passed | route-08 and pr-02 | base closed; drop open, in `signoff/pending` |
| static IR drop | 3% per rail | 0.19% | 0.13% | route-08 and pr-02 | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.2% final | 55.9% final | route-08 and pr-02 | closed |
| outline, pins, macros, power grid | the drop keeps the base's | core 2,562.72 x 1,281.42 um | unchanged (sign-off frozen check, own check_frozen passed, and failed on its damaged copy) | pr-02 | closed |
| size | estimate about 30,000 (base) and 32,500 (drop) | 41,024 synthesized cells, 54,287 placed instances | 42,847 synthesized, 56,508 placed | route-08 and pr-02 | estimate corrected by measurement, see Size |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | the same, same places | route-08 and pr-02 | closed |
| routing layers | Metal1 to TopMetal1 | no overflow | no overflow | route-08 and pr-02 | closed |
| power | measured on the workload | 52.0 mW | 54.6 mW | route-08 and pr-02 | measured |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | 1,068 with the bit set (run `resilient_modes`) | route-08 and pr-02 | closed |
| bool rate | stated on the workload's token mix | 2.960 bools a cycle for four encoders, 1.807 for two partitions | the same workload | route-08 | measured |
| bench, gate-level simulation | passes on RTL and netlists | 13 of 13, 18 of 18 items | 16 of 16, 24 of 24 items | route-08 and pr-02 | closed |
| coverage, mutants | command's bars | passed | passed | route-08 and pr-02 | closed |
| equivalence, crossings | signoff | passed | passed | route-08 and pr-02 | closed |
| no unknown control output after reset | four-state simulation | passes | not run on the drop | route-08 | closed for the base |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | built; Liberty models agree with the flat block (check_liberty) | built; check_liberty passed at three corners | route-08 and pr-02 | closed |

`runs/signoff.csv` holds the figures that route-08 and pr-02 recorded.

## Size

The plan estimated about 30,000 placed instances, and 32,500 with the drop.
Built with one search lane, the smallest the requirements accept, the base
synthesizes to 41,024 cells and ends with 54,287 placed instances
(route-08). The specification's Size section gives the count by kind: 8,940
scan flops carry 54% of the cell area, and the tree, ties, hold cells and
repair buffers add a third to the synthesized count. The drop was expected
near 56,500 from those proportions and measured 56,508 (pr-02). We take
the measured figures as the size of record; the design was neither padded nor
cut to meet the estimate.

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
| `make signoff` | rebuilds the base to GDS, builds its views, runs the whole `signoff run` with `--record`, then our own checks on the final database (floorplan, utilization and clock arrivals, scan shift through the final netlist, four-state, the Liberty models) and their damaged cases; then the same for the drop (`make signoff_pr`) with the frozen-layout comparison |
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
