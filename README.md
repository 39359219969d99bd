# TENC

TENC is the VP8 token encoder with per-frame probability update of a
conferencing-camera chip. It counts the coefficient tokens of each frame in
four count banks, spills the tokens to frame memory over a 64-bit AXI4-Stream
port, decides at frame end which of the 1,056 coefficient probabilities to
update, reports the decisions to the header writer, and codes the returned
tokens with four boolean encoders. It is one flat block in IHP SG13G2 with ten
SRAM macros, at 115 MHz on the core clock and 100 MHz on the fabric clock.

![TENC after routing, signal wires on Metal2 to Metal4, run route-11](runs/route-11/final_routed.png)

The block has two revisions. The base (`tenc`) tapes out first. The drop
(`tenc_pr`) adds the partition-resilient update mode, selected by bit 3 of
the mode record, and is an ECO of the base: same outline, pins, macro places
and power grid, checked against the base's database.

Both revisions give SIGNOFF PASS in run route-11 (base) and pr-05 (drop),
with and without the release bars, and every own check passes:

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults  (release)
    SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults  (release)

A clean clone of 2731b2e built both revisions to GDS and their views, with
every stage run in that build. Its small views were committed (83e9ffa),
the clone was brought to 248a9f6, and `make signoff` ran there: it rebuilt
nothing, because no stage input differs between those commits, and ran both
recorded sign-off runs and all own checks. Each record was then committed
and the release runs followed (see `runs/route-11.rst`). Nothing is pending
in `signoff/pending`. RTL is frozen (the RTL of ff20190), and the outline
was derived from the frozen base netlist for 51% utilization.

The flow repeats exactly at 8 threads. A second clean clone, of c80e1cf,
ran one whole `make signoff` from an empty build folder (route-12 and
pr-06). Every database of both revisions has the same checksum as in
route-11 and pr-05, except for 40 bytes of internal numbering in the drop's
global-route database (its DEF is equal) and the dates in the GDS headers,
and all ten committed views equal the rebuilt ones. That make gave SIGNOFF
PASS on both revisions, every own check passed, and it wrote a
`runs/signoff.csv` equal to the committed one. The release runs were not repeated there.

## Release 1.0

Release 1.0 is commit 47c640e. Its views are those in `views/` (abstract,
timing models at three corners and standalone SDC of both revisions), built
from route-11 and pr-05, together with the GDS, netlists and SPEF that
`make views` builds beside them. `signoff run --release` passed on both
revisions, with the commands of `make release`: the base at 9383cea, whose tree differs from
47c640e only in the drop's rows of `runs/signoff.csv`, and the drop at
47c640e. The release runs left out the kit's extra DRC rules, as the
command does for over 10,000 cells, while the recorded runs ran them, clean.
Density was checked in neither.

## Targets and measured results

Figures name the run (records in `runs/`). route-11 and pr-05 are the build
described above (stage inputs of 2731b2e, signed off at 248a9f6). Timing
figures are from the sign-off command on the extracted final database, at
the slow corner for setup and both corners for hold.

| target | specification | base (`tenc`) | drop (`tenc_pr`) | run, commit | state |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks; release PASS, 31 | PASS, 31 checks; release PASS, 32 | route-11 and pr-05, 248a9f6 (release 9383cea, 47c640e) | closed |
| core clock | 115 MHz (8.695 ns), slow corner, OCV | setup WNS +0.344 ns | +0.354 ns | route-11 and pr-05, 248a9f6 | closed |
| fabric clock | 100 MHz (10 ns) | setup WNS +0.198 ns | +0.254 ns | route-11 and pr-05, 248a9f6 | closed |
| hold, both corners | 50 ps uncertainty | WNS +0.081 ns (fast corner) | +0.086 ns | route-11 and pr-05, 248a9f6 | closed |
| slew, capacitance, fanout, clock slew | Liberty limits, 150 ps at the clock pins (typical) | passed | passed | route-11 and pr-05, 248a9f6 | closed |
| register skew (own check) | at most 0.40 ns per clock | core_clk 0.263 ns, fabric_clk 0.181 ns | core_clk 0.287 ns, fabric_clk 0.137 ns | route-11 and pr-05, 248a9f6 | closed |
| insertion delay (own check) | at most 4.0 ns | core_clk 3.473 ns, fabric_clk 2.395 ns | core_clk 3.684 ns, fabric_clk 2.322 ns | route-11 and pr-05, 248a9f6 | closed |
| antenna, routing rules | kit's rules, router's checks | passed | passed | route-11 and pr-05, 248a9f6 | closed |
| DRC, LVS | kit's decks, no waiver | passed | passed | route-11 and pr-05, 248a9f6 | closed |
| static IR drop | 3% per rail | 0.19% | 0.13% | route-11 and pr-05, 248a9f6 | closed |
| utilization | 51% at RTL freeze, the drop near 55% | 52.3% final | 56.0% final | route-11 and pr-05, 248a9f6 | closed |
| outline, pins, macros, power grid | the drop keeps the base's | core 2,562.72 x 1,281.42 um | unchanged (sign-off frozen check; 4,574 cells added, 2,267 removed, 29,132 resized, 42,795 moved) | pr-05, 248a9f6 | closed |
| size | estimate about 30,000 (base) and 32,500 (drop) | 41,024 synthesized cells, 54,365 placed instances | 42,847 synthesized, 56,639 placed | route-11 and pr-05, 248a9f6 | estimate corrected by measurement, see Size |
| SRAMs | ten | ten (7 two-port 512x32, 3 single-port 256x48) | the same, same places | route-11 and pr-05, 248a9f6 | closed |
| routing layers | Metal2 to TopMetal1, TopMetal2 free | no overflow | no overflow | route-11 and pr-05, 248a9f6 | closed |
| power | measured on the workload | 52.6 mW | 54.6 mW | route-11 and pr-05, 248a9f6 | measured |
| search time | at most 1,056 / lanes + 64 cycles | 1,068 cycles, one lane (fill 12) | 1,068 with the bit set | route-11 and pr-05 (goals), 248a9f6 | closed |
| bench, gate-level simulation | passes on RTL and netlists | 13 of 13, 18 of 18 items | 16 of 16, 24 of 24 items | route-11 and pr-05, 248a9f6 | closed |
| coverage, mutants, equivalence, crossings | signoff | passed | passed | route-11 and pr-05, 248a9f6 | closed |
| scan shift, four-state (own checks) | every chain shifts through the final netlist; no unknown control output after reset | passed | passed | route-11 and pr-05, 248a9f6 | closed |
| other own checks | floorplan, Liberty models, frozen layout, abstract and SDC, damaged cases | passed; each damaged case failed as it must | passed | route-11 and pr-05, 248a9f6 | closed |
| hand-off views | GDS, LEF with pin antenna areas, Liberty, netlists, SPEF, SDC | committed from route-11; `rebuilt` passed | committed from pr-05; `rebuilt` passed | route-11 and pr-05, 248a9f6 | closed |

`runs/signoff.csv` holds the figures that route-11 and pr-05 recorded.

The project needs the machine's `signoff` command: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off.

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
| `make ci` | bench, coverage and mutants through `signoff`, the flow to placement with its stop-on-fault checks, `signoff run --early` on the placed database, the floorplan check, the four-state and scan shift checks, and the damaged case of each own check |
| `make report picture` | the flow to placement, with timing reports and the layout picture in `build/tenc/` |
| `make global_route` | global route of the placed database, congestion and timing |
| `make four_state` | Icarus four-state run of the RTL: no unknown control output after reset (`four_state_bad` shows it failing on a copy without a reset) |
| `make scan_shift` | shifts a pattern through every scan chain of the placed netlist (`scan_shift_bad` shows it failing on a cut chain) |
| `make cts grt route eco finish` | clock trees, global and detailed routing, the post-route ECO, fillers and GDS |
| `make signoff` | builds the base and the drop to GDS side by side, builds their views, runs both whole `signoff run`s with `--record`, then our own checks on both final databases (floorplan, utilization and clock arrivals, scan shift through the final netlists, four-state, the Liberty models, the frozen-layout comparison, port figures) and their damaged cases |
| `make release` | both whole `signoff run`s with the release bars, against the committed record |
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
