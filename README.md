# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after placement](runs/place-05/placed.png)

The block is **not signed off**. It is placed on its designed floorplan with
placed timing within 5% of the period on both clocks. The clock tree,
routing, GDS and the whole sign-off run have not been done yet.

## Targets and measured results

Figures name the run (records in `runs/`) and the commit that made them.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, OCV | placed WNS -0.134 ns, TNS -0.829 ns | place-05, c684709 | open: within 5% at placement, not routed |
| fabric clock | 100 MHz (10 ns) | placed WNS +0.556 ns | place-05, c684709 | open: not routed |
| scan shift | 50 MHz on both clocks | constraints read and judged by `signoff --early` | CI, c684709 | open: not timed after layout |
| hold, both corners | 50 ps uncertainty | fast corner, unrepaired: -0.248 ns core, -0.276 ns fabric | place-05, c684709 | open: repaired after the clock tree |
| size | about 30,000 instances | 40,054 synthesized cells, 44,595 placed instances | place-05, c684709 | open: about 45% over, see runs/synth-01.rst |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | place-05, c684709 | closed |
| utilization | 51% of core less macros | 50.3% | place-05, c684709 | open: outline derived again at RTL freeze |
| outline | about 2:1 east-west | core 2,479.68 x 1,239.84 um | place-05, c684709 | closed for now |
| routing layers | Metal1 to TopMetal1 | global route on Metal2 to TopMetal1, no overflow | place-05, c684709 | open: not detail routed |
| static IR drop | 3% per rail | not measured | none | open |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | CI bench, c684709 | closed |
| bool rate | stated on the workload's token mix | 2.944 bools a cycle for four encoders, 1.791 for two partitions | CI bench, c684709 | measured |
| bench | passes on RTL | 13 of 13 items | CI, c684709 | closed |
| coverage | 90% lines and branches | passes (lines 99.5%, branches 97.2%) | CI, c684709 | closed |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI, c684709 | closed |
| equivalence, crossings, DRC, LVS, power | signoff | not run | none | open |

Every target not listed as closed stands in the sign-off command's pending
list once the whole run is made. What is open is the work of the next pass:
clock trees, hold repair, routing, GDS, the whole sign-off run and RTL freeze.

## Building

The project needs the machine's flow tools on `PATH`: `signoff` (the
sign-off command), `yosys` with `read_slang`, `openroad`, `verilator`,
`iverilog` and `klayout`, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, the flow to placement with its stop-on-fault checks, `signoff run --early` on the placed database, and the floorplan check and its damaged case |
| `make report picture` | the flow to placement, with timing reports and the layout picture in `build/tenc/` |
| `make global_route` | global route of the placed database, congestion and timing |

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
