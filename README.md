# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, run route-05](runs/route-05/final.png)

The sign-off command gives **SIGNOFF PASS** on run route-05: a clean clone of
bc46c13 that took the routed database of route-04 (7167103, built from a clean
checkout) through the ECO stage, GDS and the whole `signoff run` in both
modes. RTL is frozen (the RTL of ff20190), and the outline was derived from
the frozen base netlist for 51% utilization. The design is not yet signed off
as a whole, because two of our own checks are open in `signoff/pending`: the
core_clk register skew (0.890 ns against our bar of 0.40 ns, route-04), and
`check_final` on route-05, which could not read that run's sign-off SPEF and
so measured nothing. A single `make signoff` from a clean checkout of
bc46c13 has not been run; route-05 rebuilt only the ECO stage onward.

## Targets and measured results

Figures name the run (records in `runs/`) and the commit that made them.
Timing figures are from the sign-off command on the extracted final
database, at the slow corner for setup and both corners for hold.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, OCV | setup WNS +0.147 ns, all endpoints met in both modes (+0.100 in route-04) | route-05, bc46c13 | closed |
| fabric clock | 100 MHz (10 ns) | met (within the +0.100 ns worst of both clocks) | route-04, 7167103 | closed |
| scan shift | 50 MHz on both clocks | shift mode met at both corners; every chain shifts its full length through the final netlist | route-04, 7167103 | closed |
| hold, both corners | 50 ps uncertainty | WNS +0.059 ns; 259 hold cells | route-05, bc46c13 | closed |
| slew, capacitance, fanout | Liberty limits | passed (route-04: one SRAM pin at 0.927 ns) | route-05, bc46c13 | closed |
| clock slew | 150 ps at the typical corner | passed (route-04: one pin at 160.8 ps) | route-05, bc46c13 | closed |
| register skew (own check) | at most 0.40 ns per clock | core_clk 0.890 ns, fabric_clk 0.316 ns | route-04, 7167103 | open, in `signoff/pending` |
| insertion delay (own check) | at most 4.0 ns | core_clk 3.408 ns, fabric_clk 2.352 ns | route-04, 7167103 | closed |
| size | about 30,000 instances | 41,024 synthesized cells, 54,099 final instances | route-04, 7167103 | open: about 60% over, see runs/synth-01.rst |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | route-04, 7167103 | closed |
| utilization | 51% of core less macros at RTL freeze | 51.5% after the tree, 51.9% final | route-04, 7167103 | closed |
| outline | about 2:1 east-west | core 2,562.72 x 1,281.42 um | route-04, 7167103 | closed |
| routing layers | Metal1 to TopMetal1 | no overflow; routing check passed | route-04, 7167103 | closed |
| DRC, LVS | kit's decks, no waiver | DRC passed, LVS passed | route-05, bc46c13 | closed |
| static IR drop | 3% per rail | passed | route-04, 7167103 | closed |
| power | measured on the workload | 51.0 mW | route-04, 7167103 | measured |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | route-04, 7167103 | closed |
| bool rate | stated on the workload's token mix | 2.960 bools a cycle for four encoders, 1.807 for two partitions | route-04, 7167103 | measured |
| bench, gate-level simulation | passes on RTL and netlists | 13 of 13, 18 of 18 items | route-04, 7167103 | closed |
| coverage | 90% lines and branches | passed (lines 99.3%, branches 98.6% in CI) | route-04, 7167103 | closed |
| mutants | command's bars | passed; survivors and reasons in doc/verification.rst | route-04, 7167103 | closed |
| equivalence, crossings | signoff | passed | route-04, 7167103 | closed |
| no unknown control output after reset | four-state simulation | passes, 4,805 core cycles | route-04, 7167103 | closed |

`runs/signoff.csv` holds the figures that route-05 recorded. Rows naming route-04 were not measured again on route-05.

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
| `make signoff` | rebuilds to GDS, runs the whole `signoff run` with `--record`, then our own checks on the final database (floorplan, utilization and clock arrivals, scan shift through the final netlist, four-state) and their damaged cases |
| `make final_picture` | the picture of the finished database |

`build/` is a link to a folder outside the checkout, made by hand; a fresh
clone builds into a plain `build/` folder.

## Documents

- `doc/specification.rst`: the plan of record, with the frame sequence, formats, search, coding and resets.
- `doc/interface.rst`: ports, handshakes, the memory controller's rules and where requests meet.
- `doc/units.rst`: the units and the signals between them.
- `doc/floorplan.rst`: floorplan, outline derivation, power grid and scan chains.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of runs and the run records.
