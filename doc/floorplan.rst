TENC floorplan
==============

TENC is one flat block with ten SRAM macros in three rows across a core of
about 2:1, east to west. Logic sits in two bands between the rows, band N
between the north and middle rows and band S between the middle and south
rows. The count banks and the search use band N, and the queues and the
boolean encoders use band S. A gap at the west end of the middle row joins the
two bands at the ingest. Every size below is set in ``flow/config.tcl`` and
checked on the placed database by ``tests/check_floorplan.tcl``.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 7
     - 1,054,551
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 3
     - 212,550

The macro area is 1,267,101 um2. Every signal pin of both macros lies on the
bottom edge of the LEF view (Metal2), so R0 faces the pins south and MX faces
them north. The supply pins VDD!, VDDARRAY! and VSS! are upright Metal4 stripes
across the macro.

Rows
----

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - placement
   * - north
     - count banks 0, 1, 2
     - R0 (pins south)
     - flush with the north and east core edges, 20 um channels
   * - middle
     - count bank 3, the update table over copy 0, copy 1
     - MX, MX over R0, R0
     - 150 um from the west edge, copy 1 flush east
   * - south
     - spill queue, refill queue A (even), refill queue B (odd)
     - MX (pins north)
     - flush with the south and east core edges, 40 um channels

The update table and copy 0 stand back to back with 2.5 um between them.
VDDARRAY! on Metal2 runs to 0.025 um of the array edge, so two abutted 1P
macros would break the 0.21 um Metal2 spacing, and we need at least 2 um.
Count bank 3 is aligned with the top of the stack, so every pin edge of the
middle row that faces north meets band N at one height. Copy 1 is aligned with
the bottom of the stack.

The macros are found by master and by the instance name of their wrapper
(``g_count[k]``, ``g_memory[k]`` in the probability store, ``u_spill_queue``,
``u_refill_even``, ``u_refill_odd``). A macro that matches no role stops the
floorplan. Macros are placed on the 5 nm manufacturing grid and marked FIRM.

A hard placement blockage 6 um wide surrounds every macro. It keeps cells off
the pin edges, so the pin escapes on Metal2 have room, and it fills the stack
gap.

Channels and pins
-----------------

The channels between macros of the north and south rows carry the pins of
those edges into the bands, so we size them from their pin counts. Pins go on
Metal2 and Metal4 at a minimum distance of 0.96 um, two tracks of Metal2.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - north
     - core_clk, fabric_clk, core_rst_n, fabric_rst_n, scan_en, test_mode,
       scan_in, scan_out
     - 22
     - the two north channels: the core clock, core reset, test pins and
       chains 0 to 3 in the west one, the fabric clock and reset and chains
       4 to 7 in the east one
   * - west
     - tok_*, ref_in
     - 34, 136
     - tok_* beside the middle row's west gap, ref_in beside band N
   * - east
     - ref_out, part_*, hdr_*
     - 136, 59
     - ref_out beside band N, part_* and hdr_* beside band S
   * - south
     - spill_*, refill_*
     - 69, 69
     - spill_* in the west south channel, refill_* in the east one

A 20 um channel holds 20 pin places on each of two layers, so 40 against 12
pins. A 40 um channel holds 41 on each layer, 82 against the 69 pins of one
AXI4-Stream port. The east and west pins use Metal3 along the band edges,
where band N alone gives over 280 places on each side for the 136 bits of the
through bus.

The middle row's two channels are not sized by pins. They take what is left
of the core width and join the two bands.

Outline
-------

The specification (Outline) derives the core from the base netlist at RTL
freeze: 2,562.72 x 1,281.42 um, or 339 rows of 5,339 sites, for 51%
utilization with the allowance for the tree. The die adds 10.08 um on the
east and west and 11.34 um on the north and south for the pins and their
buffers.

With H fixed, each band is (H - 2 x 219.77 - 240.06) / 2, about 301 um. The
middle row is 2 x 118.78 + 2.5 = 240.06 um high. Bands of about 190 um
would suit a 1,100 um core with 0.6 mm2 of logic, and they grow with the
logic.

The outline has a floor. A 2:1 core cannot get narrower than the south row,
3 x 685.49 + 2 x 40 = 2,136.5 um, which with the macros holds
(2,136.5^2 / 2 - 1,267,101) x 0.51 = 518,000 um2 of logic at 51%. Below that
the aspect ratio widens rather than a row being broken up. The check holds
the placed utilization within 3 points of 51% and the logic above the floor,
so a netlist that moves by more than that makes us derive the outline again.
The check adds the tree allowance of 60,000 um2 to the placed cells, because
the tree is built after it runs.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails on every row, VDD and VSS
     - 0.44 um
     - 3.78 um
   * - Metal5
     - straps over each SRAM, across its Metal4 VDD!, VDDARRAY! and VSS!
     - 2.0 um
     - 20 um per net, offset 5 um
   * - TopMetal1
     - straps over the whole core, the block's supply pins
     - 2.2 um
     - 75.6 um per net, offset 13.6 um

The core grid alone never reaches an SRAM pin, so each macro gets its own
grid of Metal5 straps. These connect down to the Metal4 pins and up to the
TopMetal1 straps that cross the macro. VDD! and VDDARRAY! both join VDD. The
Metal5 straps end 1 um past each macro, so the channels keep their Metal5
tracks for signals. The flow stops when
``check_power_grid`` finds a supply pin that the grid does not reach.

Static IR drop must stay within 3% per rail, fed at the TopMetal1 pins. The
sign-off figures of both revisions are in the integration notes (Power).

Layers
------

Signals and clocks route on Metal2 to TopMetal1, which also carries the
supply straps and pins. Routing gives the reasons for this range. TopMetal2
is the chip's power layer and stays empty in the block, with no wire, via or
pin of ours on it. Metal1 holds only the cells and their rails.

Scan chains
-----------

The flops are swapped for scan flops before the power grid is built, because
scan_replace fails on this kit once the grid exists. The chains are stitched
after global placement, eight of them: chains 0 to 6 share the core_clk flops
equally and chain 7 holds the fabric_clk flops. The stitcher numbers its
chains by clock, so the flow moves the fabric_clk chain to scan_in[7] and
scan_out[7]. A chain that would end on a synchronizer's first stage gets its
last ordinary flop moved to the end.

Spare cells
-----------

The base carries spare cells, so that a functional fix can reach it through
new metal masks alone. They come in groups, each a short row of gates and
flops with its own tie cells, and are placed by ``flow/scripts/spares.tcl``
right after global placement.

.. list-table:: Group contents
   :header-rows: 1

   * - cells
     - grid group
     - control group
   * - inverter (inv_1)
     - 2
     - 2
   * - NAND2, NOR2 (nand2_1, nor2_1)
     - 2 each
     - 2 each
   * - AOI21, OAI21 (a21oi_1, o21ai_1)
     - 1 each
     - 1 each
   * - 2:1 multiplexer (mux2_1)
     - 1
     - 2
   * - XOR2 (xor2_1), buffer (buf_2)
     - 1 each
     - 1 each
   * - scan flop with reset (sdfrbpq_1)
     - 1
     - 2
   * - tie cells (tielo, tiehi)
     - 3 and 1
     - 4 and 1

The mix follows what a fix here is likely to need. Most changes to a
control unit add a mode or state bit, which takes a flop and a
multiplexer, and a qualifier, which takes a NAND, NOR or AOI gate.

Placement. The grid groups sit on a 200 um grid over the core, whose first
point lies half a pitch in from the core's lower left corner. A grid point
off the rows (over a macro or its halo) moves to the nearest row point
within half a pitch, and is dropped if there is none. Where the last row of
points stands more than half a pitch below the core's top edge, a row of
points half a pitch below that edge is added, and likewise a column along
the right edge. Each is moved to the rows in the same way and dropped if it
lands within half a pitch (Manhattan) of another point. The control groups
are weighted to the control logic: three groups surround the centroid of
the registers of each of the ingest, the frame control, the search
decision (the lane's decide registers) and the header port, 40 um from it.
The script finds the rows and the registers by query. The placement stage
legalizes the spares with the other cells and then makes the gates and
tie cells FIRM, so no later stage moves them. The flops stay placed,
because repair may size one up, and a fixed flop would then overlap its
neighbour. They move only as far as legalization needs.

Ties, clock, reset and scan. Every logic input and every flop's data input
is tied low, and every flop's reset is tied high, by tie cells of the group
(at most eight pins each, the kit's fanout limit). The flops hang on the
core_clk port's net before the tree is built, so the tree builder clocks
them like any register of the ungated tree. A flop used by a later change
then needs no clock wire, and only its reset pin moves from the tie to the
nearest branch of the core reset tree. The spare flops are stitched into
the core_clk scan chains by placement like the other flops, so a used spare
flop is scanned, and the shift check covers the unused ones too. Their
outputs drive only the next scan input.

Keeping them. The logic spares and their ties are dont_touch from their
creation, and so are their tie nets, so no repair resizes, buffers or
removes them, and the tie grouping of the placement stage skips them. The
flops are not dont_touch, because the tree builder refuses a dont_touch
clock pin and repair stops with an error where a dont_touch scan input
needs a buffer in front of it. Repair may therefore size a spare flop up,
as it does any flop that drives a long scan hop. Every stage from placement
on counts the spares of its checkpoint (``flow/scripts/spare_check.tcl``)
against the number that global placement put in, stored in the database,
and stops on a lost spare or a gate of another master. A spare counts as
in use once its output reaches a pin other than a scan input, through any
buffers that repair put on the scan hop.

Figures (``make spare_report`` on route-28's final database). There are 80
groups (68 on the grid, one of them on the top-edge row, and 12 beside the
control units), 1,316 cells and 16,460 um2, 1.55% of the standard-cell area
of 1,061,582 um2. Utilization over the core less the macros is 52.64% with
the spares and 51.82% without them. Repair sizes a few spare flops up
(``sg13g2_sdfrbpq_2``, four in route-28).

Reach. The settings state that every cell has a free group within 160 um
(Manhattan, cell origin to the group's middle). That figure cannot hold on a
200 um grid, whose worst point in open rows is already 200 um from a grid
point, and where a point moved off a macro adds up to half a pitch. Route-28
measured a mean of 90.0 um and a worst of 251.2 um (``fanout5718``), so
``make spare_report`` fails on the reach and the miss is listed. Without the
top-edge row the worst cells lay in the corner left of count bank 0, above
the top row of grid points, which stands 181 um below the core's top edge
(282.3 um in route-26). A stated reach of 300 um (the pitch and half a
pitch) or a 130 um grid would hold the target.

Clock tree
----------

Both clocks get their own tree, built after placement. IHP's Liberty limits
every pin to a fanout of 8, clock pins included, so the leaves are clustered
in groups of at most 8 within 60 um. Each leaf is an sg13g2_buf_4, which
drives its eight clock pins and the cluster's wire within the slew target
(0.15 ns on the placement estimate). Above the leaves the builder uses
sg13g2_buf_4 and sg13g2_buf_8 and sets its buffers up to 250 um apart. It
also puts its root buffer, sg13g2_buf_16, at many branch points where a few
leaves are the whole load, and makes every delay buffer of its latency
balancing a root buffer too, though each drives one branch. Both are set back
to sg13g2_buf_8 at once, and the slow tree nets (see Clock arrivals) take
back the ones that need the larger size. The power notes give what the
delay buffers drew at each size.
The tree is built without non-default rules, because timing repair after the
tree is known to stop with ODB-0445 when they are applied, and without the
builder's dummy loads, since the arrivals are balanced afterwards in any
case.

A gated subtree that is smaller than the buffer distance gets no buffer at
its branch points, and the builder then leaves one net driving all its
branch buffers. After the tree, the loads of any clock net over the fanout
limit are split by x position into groups of at most 8, each behind a copy
of the net's driver at the centre of the group.

Each clock gate (sg13g2_slgcp_1) heads its own subtree. Before the tree is
built, every gate is moved to the centre of its loads and legalized, so that
its subtree starts among its registers. The kit has the clock gate in one
size, and a clock port can't be sized either. Their nets broke the slew bar
at global route, so each gate and each clock port drives only an
sg13g2_buf_8 placed beside it, and that buffer drives the subtree. Moving a
gate lengthens its enable net instead, and setup repair after the tree
covers that.

These settings are measured against the tree of route-11, which had
sg13g2_buf_8 leaves, buffers 100 um apart, dummy loads, and its gates where
placement left them. That tree was heavy for three reasons:

- Every leaf was an sg13g2_buf_8, because the builder takes its largest
  listed buffer for the leaves unless told otherwise. The 1,138 leaves of
  route-11 drew 9.3 mW of the tree's 18.8 mW on the sign-off workload.
- Buffers stood 100 um apart from the root. From the north edge to the far
  corners of a 2,560 um core that gave paths of 13 to 14 buffers to the free
  registers and up to 26 tree levels, 124 of them single-load repeaters.
- The gates sat up to 510 um from the centre of their registers (search
  lane 0), and the builder bridged that distance with a buffered trunk in
  each gated subtree.

The table compares route-11's tree stage with the present settings on
route-11's placed database. Arrivals and slacks are the stage log's, at the
slow corner on the placement estimate in the flow's own mode of the SDC
(hold also at the fast corner). The power is that of every tree cell
(buffers and gates) from OpenSTA's report_power at the typical corner, with
the placement estimate and the default activity, so gated subtrees count as
always enabled. It compares trees and is not the sign-off figure, which uses
the bench's activity.

.. list-table::
   :header-rows: 1

   * - tree stage
     - route-11 settings
     - present settings
   * - core_clk tree cells
     - 2,041
     - 1,594
   * - of which sg13g2_buf_4 / buf_8 / buf_16
     - 0 / 1,724 / 90
     - 1,084 / 449 / 52
   * - dummy loads
     - 296
     - 0
   * - core_clk tree levels
     - 23
     - 17
   * - fabric_clk tree cells, levels
     - 244, 16
     - 187, 10
   * - balancing buffers at the tree stage (builder, own)
     - 23, 61
     - 18, 84
   * - core_clk registers (ns)
     - 2.944 to 3.193
     - 2.545 to 2.794
   * - worst setup, hold slow, hold fast (ns)
     - +0.027, +0.223, +0.080
     - +0.004, +0.234, +0.079
   * - tree power, typical corner (mW)
     - 29.8
     - 21.2

At the slow corner the SRAM inputs need about 1.05 ns of hold on DIN and BM
and up to 0.85 ns on ADDR. We cut that by clocking every macro early, not by
padding about 700 pins with delay cells. The flow takes the 17 macro clock
pins off their nets before the tree is built, so that the tree builder
doesn't balance them with the registers. Once the tree stands, each macro
gets one sg13g2_buf_8 per clock, driven from the tree net that arrives about
0.6 ns ahead of the mean register arrival of that clock, and the nearest such
driver is chosen. A tree net already at the fanout limit is passed over. The
buffer stands beside the driver and drives the wire to the macro itself,
because the chosen net is often a clock gate's output.

The early clock also helps the read paths, which bind in a 2P macro (clock to
DOUT 7.04 ns with the derate). It takes the same amount from the paths into
the macro (address, data and masks).

.. list-table::
   :header-rows: 1

   * - clock
     - mean register arrival (ns)
     - macro clock pins (ns)
   * - core_clk, count banks (behind the count units' gates)
     - 2.95 to 3.07
     - 2.59 to 2.78
   * - core_clk, probability store and queue core sides
     - 2.93
     - 2.23 to 2.41
   * - fabric_clk, queue fabric sides
     - 1.97
     - 1.31 to 1.39

These are slow-corner arrivals on placement parasitics in the routed trial
route-01. The count banks end up only 0.3 ns early, since the count units'
gate outputs are the earliest points of their subtrees.

After the tree the SDC is read again with the tree flagged as built. The port
delays then count from the mean register arrival of the built tree, and
setup is repaired with 0.1 ns of margin. Hold is repaired at both corners with
0.08 ns of margin, here and at every later stage.

Setup repair can string dozens of rebuffer cells on one side load, which
detailed placement then spreads apart and makes slower than the path it
replaced. Chains of four or more such cells are removed and the path is sized
again.

The tree stage does not mirror cells after its repairs. From the same
database the mirroring flipped 22,861 cells in route-09 and 22,862 in
route-10, so every stage after it differed from run to run.

Routing
-------

Signals and clocks need the whole range up to TopMetal1 (see Layers),
because two narrower ranges fail on this block:

- Everything on Metal5 and below. On one placement of route-09 the core_clk
  registers arrived from 2.81 to 4.04 ns at global route, and eight rounds
  of balancing left them 0.45 ns apart with the latest at 3.98 ns. With
  TopMetal1 the same placement gave 2.87 to 3.28 ns, balanced to 0.20 ns in
  five rounds.
- Signals on Metal5 and below with the clocks on TopMetal1. Global routing
  does not keep the signal range. 140 signal nets of the base got TopMetal1
  guides, and detailed routing stopped on them (DRT-0155).

The router's own count can read clean while a wire breaks a spacing rule,
for example a clock wire on TopMetal1 too close to a supply strap, which
sign-off's routing and DRC checks then find. The post-route ECO therefore
ends with the same rule check (``drt::check_drc``) on the whole final
database, which takes about two minutes. The nets of any marker between two
shapes are routed again from a new global route, twice at most, and a
marker left stops the flow.

The tracks follow the cells' own pitches, 0.48 um across and 0.42 um up, on
Metal1 to Metal5, because the platform's tracks miss the pin grid and slow
the router.

.. list-table::
   :header-rows: 1

   * - layer
     - global route capacity reduction
     - reason
   * - Metal2
     - 65%
     - cell pins and the SRAM pin escapes
   * - Metal3
     - 50%
     - the through bus and the east and west pins
   * - Metal4 to TopMetal1
     - 15%
     - power straps over the SRAMs

Global routing also takes Metal2 to Metal4 away over every SRAM, one gcell
(7.2 um) beyond its three edges without pins and one gcell short of its pin
edge. The SRAMs' obstructions on those layers leave gaps that global routing
counts as tracks, and a net that crosses a macro on TopMetal1 would be
dropped to them in a gcell inside the macro's edge, where detailed routing
cannot finish it. The blockages exist only in that stage.

We judge the global route before detailed routing starts: it must show no
overflow, and setup must be within 5% of the period. Repair on the
global-route parasitics keeps 30% of margin on slew and capacitance, because
antenna diodes are added after it. The SRAM bit-mask pins need the slew
margin in any case, because their 0.6 ns limit is broken along the wire past
a driver that meets it. For the same limit a tie cell drives one SRAM pin
only, against eight cell pins.

Placement groups the tied cell pins in location order, in bands 30 um high,
with one tie cell at each group's centre. A group ends at the end of its band
and where the next pin lies more than 60 um along the row from the group's
first pin (``tie_group_span``), so no tie net runs far. A tie net that
crosses the core can break the kit's antenna rule at a flop's reset input,
since a tie cell's diffusion counts only from the layer at which it joins.

Repair before routing puts its buffer near the driver, while the route to an
SRAM pin runs round the macro to the pin edge. So after the first global
route every SRAM input over 0.40 ns on the global-route estimate gets an
sg13g2_buf_4 placed beside the pin, and the design is routed again from the
start.

The flow's own mode of the SDC limits data slews to 1.0 ns and clock slews
to 0.2 ns at the slow corner, well inside the Liberty limits (2.5 ns). A
small cell on a long wire then gets buffered before routing, where a late
slew miss would also cost setup.

The flow's own mode also leaves test_mode free, so the reset bypass is timed
there as shift mode times it, within 11.4 ns (the 20 ns shift period less the
tester's 8 ns and 0.6 ns of uncertainty). Only the reset synchronizers keep
the functional 8 ns bound. Neither sign-off mode puts the 8 ns bound on the
bypass, and with it the flow's worst slack would read lower than sign-off's.

The kit's SRAM LEF views carry their pins' gate and diffusion areas, but the
flow's antenna check does not weigh a net into an SRAM input as the kit's
rules do: a diode or driver counts only from the metal layer at which it
joins the gate, and the SRAM's own wiring to its input gates counts as well
(up to 41% of the rule). So the flow's check can pass a net into an SRAM
input that breaks the rule in the GDS. Before global routing, therefore,
each SRAM input driven by logic gets an sg13g2_antennanp placed beside its
pin, just outside the macro's placement blockage, and each gate that an
SRAM output drives gets one beside it (``flow/scripts/macro_diodes.tcl``).
Timing repair after the first global route takes some pins and gates away
from their diodes, so a second pass before antenna repair gives a diode to
each one that has neither a diode nor a driver on its net within 40 um.
Where the router joins the diode to the pin on Metal1 or Metal2, no later
layer of the net counts in the ratio, whatever route the net takes. An
input driven by a tie cell gets none, because the tie cell beside it (one
for each SRAM pin) is a diffusion on Metal1 already. ``make antenna_strict``
and ``make pr_antenna_strict`` run the kit's antenna deck on the final GDS
with its diode rule made strict in this way, against the rule of 200.

Other antenna violations are repaired after global routing with
sg13g2_antennanp diodes or layer jumpers, 10% below the rule. Each later
round of diodes needs another detailed route. The core is filled with
sg13g2_fill cells only, because the decap cells break Metal1 spacing (M1.b)
beside routed wires.

Wire parasitics
---------------

Every estimate before extraction uses our own wire resistance and
capacitance for each layer (``flow/rc/rc.tcl``), fitted by
``flow/rc/fit_rc.py`` to the routed database and sign-off extraction of
route-01. The platform's table gave Metal5 0.086 fF/um against 0.187 fF/um
extracted, and TopMetal1 nothing, so long nets read light before routing.

.. list-table::
   :header-rows: 1

   * - extracted over estimated capacitance, median (route-01)
     - 20 to 50 fF
     - 50 to 100 fF
     - 100 to 200 fF
     - over 200 fF
   * - global route, platform table
     - 0.92
     - 1.16
     - 1.64
     - 2.15
   * - global route, fitted table
     - 0.92
     - 0.99
     - 1.07
     - 1.13

Post-route ECO
--------------

The routed database is extracted with the kit's OpenRCX rules, as sign-off
does, and written at the slow and fast corners by the sign-off capacitance
factors (1.12 and 0.88). Extraction runs in a session of its own, because it
drops the router's min-area patches from the wires in memory. Slew,
capacitance and fanout are repaired first, then setup with 0.05 ns of margin
and hold with the margin of the tree stage, with no buffer removed. An SRAM
input still over 0.45 ns at the slow corner (its limit is 0.595 ns) gets a
buffer beside the pin, and a clock net whose register or SRAM clock pins are
still slow gets a stronger driver. Both fixes are made first at global route
(see Routing and Clock arrivals), so the ECO only catches what extraction
shows beyond that estimate. The run record of each run lists what the ECO
still changed. Cells that were not changed are locked during legalization,
and only the nets whose pins changed are routed again.

Clock arrivals
--------------

Our own check holds the register clock arrivals of each clock at the slow
corner, with the sign-off extraction, to a spread of at most 0.40 ns and a
latest arrival of at most 4.0 ns. The tree builder balances the gated
subtrees only coarsely. Measured per clock gate in route-06 on the placement
estimate, the encoders' registers arrived from 2.55 to 3.06 ns, the count
units' at 3.11 to 3.33 ns and the free registers from 2.74 to 3.26 ns. Two
causes stand out:

- The encoders' registers are spread over most of the width of band S, so
  the tree builder's subtree behind each encoder's gate reaches leaf
  clusters up to 890 um from their parent buffer.
- Delay buffers balance a gate's subtree against the free tree, but not the
  spread inside it.

We therefore balance the arrivals ourselves after the tree is built. Each
round finds the highest tree nets whose whole subtree arrives more than the
window before the latest register and can take one more stage without
passing it, and puts a copy of the net's driver in front of its loads.
Registers hung directly on a net that also feeds buffers get a buffer of
their own. The rounds stop when every register is inside the window or no
net can take a stage. Macros are left out, since they are clocked early on
purpose.

Balancing runs twice. After the tree it works on the placement estimate to a
window of 0.25 ns. At global route it runs again after the splits, because a
split delays the registers below it, and it works on the global-route
estimate with an incremental global route after each round. The routes round
the macros add most to the long nets of the ungated tree, and the placement
estimate does not see them.

Balancing only delays early subtrees, so the latest register sets the
insertion delay. That register can sit behind delay buffers that the
balancing on the placement estimate added and that its branch no longer
needs on the global-route estimate. The global-route stage therefore first
shortens the latest branch. For up to 12 rounds, the delay buffer nearest to
the latest register on its path is taken out, if it sits within 20 um of its
own driver (so no wire grows); the rounds stop early only when the latest
path has no such buffer. There is no arrival target to stop at, because a
few picoseconds of route change would then decide how many buffers stay, and
each buffer left there is padding that balancing adds to every other branch
as well, which costs clock power. Balancing then runs up to 16 rounds to a window of 0.15 ns. From the global-route
estimate to the sign-off extraction, the latest arrival grew by up to 0.08 ns
and the spread by up to 0.18 ns (pr-04); the 0.25 ns between the window and
the 0.40 ns bar cover the latter.

Slow tree nets are met at the stage where they arise:

- After the tree, the driver of a tree net over 0.15 ns at its sinks on the
  placement estimate goes one size up. The estimate reads about 0.05 ns
  light against global route on long tree nets.
- At global route, a tree net still over 0.2 ns gets an sg13g2_buf_8 at the
  centre of its sinks. Where the driver sits across a macro from its sinks,
  global routing takes the wire to that buffer round the macro, and the
  driver carries all of it. In the drop, encoder 1's gated tree has such a
  net round probability table copy 1 (0.191 pF at the fast corner), whose
  registers came last in pr-12.
- After extraction, the post-route ECO sizes up the driver of a net whose
  register or SRAM clock pins are over 0.18 ns. Nets that drive only tree
  buffers are left alone, because sign-off's clock slew bar does not cover
  them and a stronger driver would make their whole subtree earlier and undo
  the balance.
- When the core_clk register skew on the extracted wires comes within
  0.04 ns of the 0.40 ns bar, the post-route ECO also sizes up the buffer
  with the slowest output on the latest register's clock path, ahead of its
  repair. The buffer's pins change, so the wires of its nets are routed
  again. In the drop (pr-15) this is the driver of the net round copy 1,
  whose new route crosses the macro on TopMetal1, and the shorter wire gave
  most of the gain (skew 0.431 to 0.397 ns; run record of route-22). The
  base (0.348 ns) is not touched. The ECO's hold repair works on the
  extraction from before its own routing, so it does not see the earlier
  launch of the rerouted branch: the drop's hold is +0.022 ns at the fast
  corner (sign-off).

.. list-table::
   :header-rows: 1

   * - setting
     - estimate
     - value
     - reason
   * - cts_clock_slew
     - placement
     - 0.15 ns
     - long tree nets read lighter here than routed
   * - clock_split_slew
     - global route
     - 0.2 ns
     - the sign-off bar is 150 ps at the typical corner, where slews run
       lower than at the slow one
   * - eco_clock_slew
     - extraction
     - 0.18 ns
     - Register and SRAM clock pins only. Sign-off bounds them at 0.15 ns at
       the typical corner. On route-08's extraction before the ECO those pins
       read 0.62 to 0.76 times their slow-corner slew at typical (measured
       with both corners' libraries on the same wires), so 0.18 ns slow is at
       most 0.137 ns typical.
   * - clock_balance_window
     - placement
     - 0.25 ns
     - coarse balance before timing repair
   * - route_balance_window
     - global route
     - 0.15 ns
     - leaves 0.25 ns of the 0.40 ns bar to extraction and the ECO
   * - route_shorten_rounds
     - global route
     - 12
     - delay buffers taken off the latest branch before balancing
   * - clock_padding_distance
     - placement
     - 20 um
     - a delay buffer is taken out only beside its driver
