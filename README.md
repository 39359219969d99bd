# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after placement](runs/place-06/placed.png)

The block is **not signed off**. It is placed on its designed floorplan with
placed setup timing met on both clocks. Clock-tree, routing and finishing
stages exist in the flow but have not yet been run from a clean checkout,
and the whole sign-off run has not been made.

## Targets and measured results

Figures name the run (records in `runs/`) and the commit that made them.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, OCV | placed WNS 0.000 ns, TNS 0; -1.663 ns with global-route parasitics | place-06, a91520d | open: met at placement, not routed |
| fabric clock | 100 MHz (10 ns) | placed WNS +0.184 ns | place-06, a91520d | open: not routed |
| scan shift | 50 MHz on both clocks | constraints judged by `signoff --early`; every chain shifts its full length in simulation | place-06, a91520d | open: not timed after layout |
| hold, both corners | 50 ps uncertainty | fast corner, unrepaired: -0.248 ns core, -0.276 ns fabric | place-06, a91520d | open: repaired after the clock tree |
| size | about 30,000 instances | 41,090 synthesized cells, 48,559 placed instances | place-06, a91520d | open: about 60% over, see runs/synth-01.rst |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | place-06, a91520d | closed |
| utilization | 51% of core less macros | 52.8% | place-06, a91520d | open: outline derived again at RTL freeze |
| outline | about 2:1 east-west | core 2,479.68 x 1,239.84 um | place-06, a91520d | closed for now |
| routing layers | Metal1 to TopMetal1 | global route on Metal2 to TopMetal1, no overflow, 29.6% used | place-06, a91520d | open: not detail routed in this run |
| static IR drop | 3% per rail | not measured | none | open |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | CI bench, a91520d | closed |
| bool rate | stated on the workload's token mix | 2.960 bools a cycle for four encoders, 1.807 for two partitions | CI bench, a91520d | measured |
| bench | passes on RTL | 13 of 13 items | CI, a91520d | closed |
| coverage | 90% lines and branches | lines 99.3%, branches 98.6% | CI, a91520d | closed |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 (85%); survivors and reasons in doc/verification.rst | CI, a91520d | closed |
| no unknown control output after reset | four-state simulation | passes, 4,805 core cycles | place-06, a91520d | closed |
| equivalence, crossings, DRC, LVS, power | signoff | not run | none | open |

What is open is the work of the next pass: the clock trees, hold repair,
routing, GDS and the whole sign-off run from a clean checkout, then RTL
freeze. A first routed trial (runs/route-01.rst, not made from a commit)
routed with no router violations and no antenna faults, closed hold, and
missed setup by 1.42 ns with slew and capacitance misses on long nets driven
by small cells. No sign-off pending list exists yet, because no whole run has
been made; every target not marked closed above is open.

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
| `make cts grt route finish` | clock trees, global and detailed routing, fillers and GDS (first versions) |
| `make signoff` | the whole `signoff run` on the finished database |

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
