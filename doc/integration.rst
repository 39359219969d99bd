TENC integration notes
======================

TENC is one hard block of 2,582.88 x 1,304.10 um with ten SRAMs, routed on
Metal2 to TopMetal1. TopMetal1 also holds the supply straps, which are its
supply pins, under the chip's TopMetal2 power grid. It takes the core clock
at 115 MHz and the fabric clock at 100 MHz, asynchronous to each other.
These notes are for the engineer who places it in the chip top. What the
ports carry and the rules of each handshake are in the interface notes.

The committed views are those of runs route-28 (base, committed at
0c030a8) and pr-20 (drop, committed at f85ab94). The figures
below that name route-19 or pr-15 were measured on those runs and were not
measured again on the committed views. Release 1.2 keeps the outline, pins,
macro places and power grid of release 1.0, so every pin, strap and supply
figure below holds for every release. Figures that name a run were measured
on its final database with the sign-off extraction rules. All other figures
are the specification's.

Views
-----

``make views`` builds the views of both revisions from their final
databases, into ``build/tenc/views`` and ``build/tenc_pr/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``tenc.gds``
     - the flow's final GDS
   * - abstract
     - ``tenc.lef``
     - signal and supply pins, one obstruction over the whole block on each
       of Metal1 to TopMetal1, nothing on TopMetal2
   * - timing models
     - ``tenc_slow_1p08V_125C.lib``, ``tenc_typ_1p20V_25C.lib``,
       ``tenc_fast_1p32V_m40C.lib``
     - mode ``func``, each written alone with its own corner's parasitics
   * - netlists
     - ``tenc.v``, ``tenc_pwr.v``
     - without and with supply pins, filler cells left out
   * - parasitics
     - ``tenc_<corner>.spef``
     - the kit's OpenRCX rules, capacitance scaled by 1.12 (slow) and 0.88
       (fast) as in sign-off, nominal at the typical corner
   * - constraints
     - ``tenc.sdc``
     - mode ``func`` of our SDC, its procedures and variables resolved into
       plain numbers and pin lists

The abstract, the models and the SDC are also committed under ``views/``,
and sign-off compares them with every rebuild. ``make check_liberty`` holds
each model to the flat block's own timing at its ports, at its corner
(route-19 and pr-15: all 2,012 figures of each of the three corners agree,
setup and hold to within 0.1 ps, the latest clock-to-output delays to within
4.7 ps and the earliest to within 67 ps).

Pins
----

Every signal pin sits on the edge that faces its partner in the chip
floorplan. Positions count from the lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - west
     - ``tok_valid``, ``tok_ready``, ``tok_data[31:0]``
     - Metal3
     - y 632 to 673
   * - west
     - ``ref_in[135:0]``
     - Metal3
     - y 770 to 940
   * - east
     - ``ref_out[135:0]``
     - Metal3
     - y 770 to 940
   * - east
     - ``part_*`` and ``hdr_*`` (59 pins)
     - Metal3
     - y 455 to 529
   * - south
     - ``spill_*`` (69 pins)
     - Metal2 (42), Metal4 (27)
     - x 1,122 to 1,162
   * - south
     - ``refill_*`` (69 pins)
     - Metal2 (41), Metal4 (28)
     - x 1,848 to 1,887
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, chains 0 to 3
     - Metal2
     - x 1,171 to 1,179
   * - north
     - ``fabric_clk``, ``fabric_rst_n``, chains 4 to 7
     - Metal2
     - x 1,871 to 1,887

Pins are at least 0.96 um apart. Every port connects to one cell of its own
inside the block, a buffer, and some of them also to an antenna diode
(``make port_cells`` and ``pr_port_cells``). Hold repair works past the
input buffers, so in route-19 and pr-15 every input starts at a buffer.

Each signal pin of the abstract carries the LEF antenna areas of the cells
behind it, given on the pin's own layer as the kit gives them for its cells.
An input has ``ANTENNAGATEAREA``, the sum of the gate areas of every cell
input on its net, and also ``ANTENNADIFFAREA`` where antenna diodes sit on
that net. An output has ``ANTENNADIFFAREA``, the diffusion of its driver.
SRAM pins on a port net would count with the areas of their own LEFs, but no
port net of route-19 or pr-15 reaches an SRAM. The metal of our own wire
from the pin to those cells is not included. The chip top's antenna check
must read these areas, because a wire into one of our inputs is judged
against these gates and diodes alone. In the abstract of route-19,
``core_clk`` has 1.4508 um2 of gate, ``hdr_data[0]`` 0.7086 um2 of
diffusion, and ``refill_tdata[15]`` 0.1807 um2 of gate with 4.0308 um2 of
diffusion from its diodes. Diodes sit on 50 inputs of route-19 and 61 of
pr-15, so the chip top must read the abstract of the revision that it
places.

Power
-----

The supply pins are the block's TopMetal1 straps: 34 for VDD and 34 for VSS,
vertical, 2.2 um wide, 75.6 um apart for each net and 37.8 um between a VDD
and the next VSS strap, from y 11 to 1,293 um. The first VSS strap is at
x 22.58 um and the first VDD strap at x 60.38 um. The SRAM array supplies
(``VDD!`` and ``VDDARRAY!``) are joined to VDD inside the block, so there are
only two supply nets.

The chip brings TopMetal2 over the block and joins each of its straps to our
TopMetal1 straps with TopVia2 where they cross. TopMetal2 is free over the
whole block, and any horizontal strap between y 11 and 1,293 um crosses
every one of our straps, so the block needs nothing else. The chip routes no
signal over the block below TopMetal2.

Static IR drop adds up between the levels. The specification gives the
block 3% of the supply per rail, which sign-off measures with the block fed
along the whole length of its TopMetal1 straps. Everything between the
chip's bumps and our TopMetal1 straps, including the drop along a
TopMetal1 strap between two TopMetal2 crossings, belongs to the chip, so the
chip's own grid gets its total static budget less those 3% on each rail.
The sign-off run of route-19 measured a static drop of 0.12% of the supply,
and that of pr-15 0.17%. On the bench's workload the base draws 43.4 mW
(route-19) and the drop 45.5 mW (pr-15), at the typical corner. With the
clocks running and no traffic the base draws 18.7 mW, and at the 720p30
token rate 21.1 mW. The drop draws 18.7 and 21.6 mW. These two states are
our own figures (``make power_states``, power notes, Idle and 720p30).

Clocks
------

``core_clk`` enters at x 1,176.00 um and ``fabric_clk`` at x 1,886.40 um,
both on Metal2 at the north edge. Each drives its own tree. The SRAM clock
pins are taken from the tree ahead of the flops on purpose, so that their
address and data inputs need less hold padding.

.. list-table:: Clock arrival at the registers, from the clock pin (route-19, ns)
   :header-rows: 1

   * - clock
     - corner
     - flops, earliest to latest
     - flops, mean
     - SRAM clock pins
     - pin capacitance (fF)
     - tree path arcs, min / max (rise)
   * - core_clk
     - slow
     - 3.337 to 3.685
     - 3.496
     - 2.707 to 3.048
     - 41.0
     - 2.54 / 3.51
   * - core_clk
     - typical
     - 2.100 to 2.327
     - 2.204
     - 1.717 to 1.932
     - 39.7
     - 1.61 / 2.22
   * - core_clk
     - fast
     - 1.424 to 1.576
     - 1.490
     - 1.172 to 1.315
     - 38.7
     - 1.09 / 1.50
   * - fabric_clk
     - slow
     - 1.657 to 1.896
     - 1.776
     - 1.037 to 1.154
     - 53.1
     - 0.97 / 1.81
   * - fabric_clk
     - typical
     - 1.058 to 1.212
     - 1.137
     - 0.674 to 0.744
     - 50.6
     - 0.63 / 1.15
   * - fabric_clk
     - fast
     - 0.724 to 0.828
     - 0.778
     - 0.470 to 0.515
     - 48.4
     - 0.44 / 0.79

The drop has its own clock trees, built on its own placement with 9,082
flops on ``core_clk`` against 8,060 in the base, so its arrivals and clock
pin loads differ.

.. list-table:: Clock arrival at the registers, from the clock pin (pr-15, ns)
   :header-rows: 1

   * - clock
     - corner
     - flops, earliest to latest
     - flops, mean
     - SRAM clock pins
     - pin capacitance (fF)
     - tree path arcs, min / max (rise)
   * - core_clk
     - slow
     - 3.277 to 3.673
     - 3.512
     - 2.776 to 3.050
     - 59.1
     - 2.61 / 3.50
   * - core_clk
     - typical
     - 2.064 to 2.322
     - 2.210
     - 1.758 to 1.933
     - 55.9
     - 1.65 / 2.21
   * - core_clk
     - fast
     - 1.395 to 1.561
     - 1.487
     - 1.203 to 1.319
     - 53.0
     - 1.12 / 1.49
   * - fabric_clk
     - slow
     - 1.918 to 2.116
     - 1.998
     - 1.216 to 1.409
     - 49.6
     - 1.14 / 2.02
   * - fabric_clk
     - typical
     - 1.224 to 1.347
     - 1.273
     - 0.782 to 0.905
     - 47.3
     - 0.73 / 1.28
   * - fabric_clk
     - fast
     - 0.832 to 0.916
     - 0.862
     - 0.536 to 0.620
     - 45.4
     - 0.50 / 0.87

The port budgets count from the mean arrival at our flops, so the chip's
tree must reach our clock pins earlier than the chip's own flops that talk
to TENC by about the mean insertion delay above. A chip flop clocked at the
same time as our clock pin would have to hold its data for up to 2.445 ns
after the edge at the slow corner and 1.076 ns at the fast corner in
route-19, and 2.491 and 1.096 ns in pr-15 (``make port_figures_tenc``).

Each timing model carries the insertion delay as clock tree path arcs on
its clock pins (``min_clock_tree_path`` and ``max_clock_tree_path``, the
last column above, from ``runs/clock_figures.py``). They count only for a
propagated clock, so the chip top must be timed with propagated clocks.
With an ideal clock the setup and hold arcs of the inputs come out wrong by
the insertion delay.

Port budgets
------------

An interface's budget holds for all its pins in both directions. The chip's
path to one of our inputs may take up to the budget after the clock edge at
our flops' mean arrival, and must take no less than zero. The chip's path
from one of our outputs to its own register, its setup included, may take
up to the budget, and our outputs change no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input budget (ns)
     - output budget (ns)
   * - token input
     - ``tok_*``
     - core_clk
     - 3.5
     - 3.5
   * - through bus
     - ``ref_in``, ``ref_out``
     - core_clk
     - 4.7
     - 4.3
   * - partition output
     - ``part_*``
     - core_clk
     - 3.9
     - 3.9
   * - header report
     - ``hdr_*``
     - core_clk
     - 3.9
     - 3.9
   * - spill
     - ``spill_*``
     - fabric_clk
     - 4.5
     - 4.5
   * - refill
     - ``refill_*``
     - fabric_clk
     - 4.5
     - 4.5
   * - scan, shift mode only
     - ``scan_in``, ``scan_out``
     - both at 50 MHz
     - 8.0
     - 8.0

The budgets assume a 20 fF load on each output, and our side of each one is
signed off at the slow and fast corners with 5% OCV. The table below gives
the block's own side from the timing models, measured at our clock pin, as
the chip top sees it through the models with propagated clocks.

.. list-table:: Worst figures at the clock pin (route-19, ns)
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, fast
     - clock to output, slow
     - clock to output, earliest, fast
   * - token input
     - -0.669
     - 1.076
     - 3.938
     - 1.636
   * - through bus
     - -1.569
     - 1.047
     - 5.117
     - 1.595
   * - partition output
     - -1.220
     - 1.006
     - 4.328
     - 1.614
   * - header report
     - -0.943
     - 0.993
     - 4.356
     - 1.640
   * - spill
     - 2.694
     - 0.385
     - 3.369
     - 1.005
   * - refill
     - 0.041
     - 0.499
     - 2.399
     - 0.970

.. list-table:: Worst figures at the clock pin (pr-15, ns)
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, fast
     - clock to output, slow
     - clock to output, earliest, fast
   * - token input
     - -0.870
     - 1.056
     - 3.991
     - 1.648
   * - through bus
     - -1.241
     - 1.096
     - 5.127
     - 1.603
   * - partition output
     - -1.143
     - 1.093
     - 4.159
     - 1.622
   * - header report
     - -0.980
     - 1.002
     - 4.695
     - 1.639
   * - spill
     - 2.390
     - 0.524
     - 3.583
     - 1.051
   * - refill
     - 0.003
     - 0.584
     - 2.872
     - 1.134

``make port_figures_tenc`` and ``port_figures_tenc_pr`` print these from
the flat block's timing at each corner, which the models match.

A model holds one clock-to-output delay for each output, the latest, and
the chip top uses it for hold too. In route-19 the earliest flat arrival lay
up to 64 ps (slow) and 39 ps (fast) before it, and in pr-15 up to 67 and
41 ps. The chip top must therefore keep 0.1 ns of hold margin on its paths
from our outputs, on top of its own uncertainty, and ``make check_liberty``
fails a model whose outputs need more.

The standalone ``tenc.sdc`` states the same budgets as plain input and
output delays against the ideal clock, because a register pin of ours can't
be named at the chip top. It keeps our set_load of 20 fF and our 5% derates,
and leaves out our driving cell, so the chip's own drivers time the inputs.
It reads alone on ``tenc.v``.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each is
asserted at once in its own domain and released through a two-flop
synchronizer there, two cycles of its clock after the pin rises. The other
domain learns of a reset only through its own synchronizers, so each reset
must stay low for at least four cycles of the slower clock, and a fabric
reset also for at least six core cycles. At the functional clocks that is
40 ns for a core reset and 52.2 ns for a fabric reset. Both clocks must run
meanwhile, each at or below its rated frequency. Neither reset has a timing
relation to the chip's clocks. The SDC bounds each from its pin to its
synchronizer with ``set_max_delay 8.0 -ignore_clock_latency`` and drops
hold. The models still give each reset a setup arc against its own
clock, which comes from that bound, and the chip top should constrain its
reset paths as asynchronous, as our SDC does.

Either reset can be used alone, in the middle of traffic:

- Fabric reset alone. The queues are emptied, every frame in flight is
  aborted, and each partition that was open ends with a word that has
  ``part_last`` and ``part_abort`` set. The memory controller is reset with
  the fabric domain and discards every frame it holds. Software must then
  load the coefficient table that the decoder holds before the next frame.
- Core reset alone. The fabric side keeps running. A spill beat already
  offered stays valid until it is taken, then every open spill partition is
  closed with an abort end beat and TLAST, and the rest of every open refill
  partition is taken and dropped up to its TLAST. The count banks are then
  cleared in 512 cycles with ``tok_ready`` low, and the probability tables
  must be loaded again.
- Both together reset the whole block. No abort end beat is sent unless the
  core reset was asserted more than four ``fabric_clk`` cycles before the
  fabric reset, and such a beat is harmless, because the controller is reset
  just after.

Every port holds off while the logic behind it is in reset, and takes a
transfer in the first cycle after it is ready. The specification (Resets)
gives the full rules.

Through bus
-----------

``ref_out`` is ``ref_in`` of exactly two ``core_clk`` cycles earlier, in
every cycle, during and after a reset of either domain too, because its two
register stages take no reset. The bus enters on the west edge and leaves on
the east edge at the same heights (y 770 to 940 um), so the reconstruction
block belongs west of TENC and the reference cache east of it. Its budgets
are 4.7 ns in and 4.3 ns out.

Memory controller
-----------------

The spill stream goes to the frame memory controller on the fabric clock,
and the refill stream returns it unchanged. The controller must keep the
rules of the interface notes (Refill stream and the memory controller),
which the testbench checks with a serial and an interleaved controller
model. In short:

- Each partition's beats return in the order spilled, with the same TDEST
  and TLAST. A frame counts as spilled once every partition below its
  partition count has ended with TLAST.
- The refill of frame N may start before the spill of frame N+1 ends, but no
  beat of frame N+1 is returned before the TLAST of every partition of
  frame N.
- While an even and an odd partition both have beats to return, single beats
  alternate between them, and the two partitions of an even or odd pair are
  interleaved in runs of at most 128 beats.
- On a fabric reset, or on a spill beat whose end unit has the abort flag,
  the controller drops what it holds as the interface notes state.

Test
----

The block has full scan in eight chains. Chains 0 to 6 shift on ``core_clk``
and chain 7 on ``fabric_clk``, with no chain across domains. The chain
lengths in route-19 are 1,148 flops for chain 0, 1,152 for chains 1 to 6 and
973 for chain 7, and in pr-15 1,294, 1,298 and 973. The ``core_clk`` chains
include the 91 spare flops that the base carries and the drop keeps
(floorplan notes, Spare cells). In shift mode ``test_mode`` and ``scan_en``
are high and both clocks run at 50 MHz, with 8 ns of each period for the
tester on each side of a scan pin. ``test_mode`` drives the test enable of
every one of the 44 clock gates of route-19 and pr-15, so every gated flop
is clocked in shift and at capture. It also bypasses the reset
synchronizers, so the reset pins reach the flops of their domain directly
and must stay high while the chains shift. Because the gates are
held open by ``test_mode``, scan capture does not observe the gates' enable
logic (design review P1). In functional use both pins are held low. The
timing models are of the functional mode only, and they carry no shift
timing for the scan pins.

Levels
------

Two revisions ship, and the chip takes either of them in the same place:

- ``tenc``, the base, which tapes out first with spare cells
- ``tenc_pr``, the final drop, which adds the partition-resilient update
  mode and the no-update bit and is placed again

Both have the same ports, pins, outline, macro placement and power grid,
and the sign-off of the drop holds its ports, pins and outline to the base
database. The mode record (a control record with bit 31 set and opcode 0 in
bits 30:28, the partition count in bits 2:0) selects per frame the
resilient mode by bit 3 and no update by bit 4 (interface notes, Levels).
The base decodes neither bit's effect, so the same software runs on both.
Only the content of the header reports changes. The revisions differ in
their timing models, netlists and GDS, and the small views of each go
under ``views/tenc`` and ``views/tenc_pr``.

The base's spare cells let a later fix reach its silicon by new metal masks
alone. The level ``tenc_m1``, which makes the no-update bit from them, is not
delivered, because it has not passed sign-off on the present base (ECO
flows, Level tenc_m1).

Not covered
-----------

- The IR drop share of the chip is its own total budget less our 3%. We
  have no figure for the chip's budget.
- The timing models are of mode ``func``. Their ``scan_out`` arcs are the
  functional arrival, and shift-mode timing at the chip top rests on the
  8 ns budgets above.
- The models list VDD and VSS as plain input pins without arcs, as
  ``write_timing_model`` writes them. The abstract marks them as supply
  pins.
