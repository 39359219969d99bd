ECO flows
=========

Two changes are built as ECOs on the base's databases. The no-update bit
(level ``tenc_m1``) is a metal-only change of the base's final database,
made from its spare cells, so that it can reach the base's silicon through
new metal masks. The partition-resilient update mode (revision ``tenc_pr``,
the drop) is a placement ECO on the base's placed database, and carries the
no-update bit as well.

Level tenc_m1: metal-only change
--------------------------------

The level's metal-only flow is not part of the build, and the level is not
delivered. Its last run, m1-01, mapped the change onto the spares of
route-16 (``make m1`` at commit 3ae3d36) and failed sign-off (run record of
route-16). The level has not been run on the present base. Its scripts stay
in ``eco/tenc_m1``, and its patches still make the drop's sources.

The change sets every update flag of a frame to zero when bit 4 of its mode
record is set (see the specification). In the RTL, the bit rides with the
resilient bit through the ingest's pending, started and frame registers and
the frame control's two-entry descriptor queue into the search, where it
clears the lane's decision register. That is six new registers and one
changed register. The base's netlist has none of the resilient bit's
registers, because nothing in the base reads them, so every register of the
bit must come from a spare flop.

Steps:

.. list-table::
   :header-rows: 1

   * - step
     - script
     - checkpoint
   * - patched sources
     - ``eco/tenc_m1/source.mk`` (``m1_source``)
     - ``src/``, ``design.json``
   * - synthesis of the patched RTL (``files.synth`` of the sign-off run)
     - ``flow/scripts/synth.tcl`` (base)
     - ``synth.v``
   * - mapping onto spares, routing of the changed nets
     - ``eco/tenc_m1/scripts/map.tcl`` with ``eco/tenc_m1/patch.tcl``
     - ``mapped.odb``, ``routed.odb``, ``eco_map.txt``
   * - netlist and GDS
     - ``eco/tenc_m1/scripts/finish.tcl``
     - ``final.odb``, ``final.gds``
   * - mask comparison with the base
     - ``eco/tenc_m1/scripts/masks.py`` (``make masks``)
     - ``masks.txt``

Mapping. The changed cones are written down in ``eco/tenc_m1/patch.tcl`` and
built by ``map.tcl`` from free spares only. A new register is declared
like a sibling register of the base that follows the same enable rule (the
partition count's bit 1), with the data nets it reads instead. The script
copies the sibling's multiplexer chain from the data to the register,
keeps every select net shared, and substitutes the data nets. The search's
copy of the bit has no sibling, so it is a multiplexer on the hold term of
the search start's gate. The decision register gets a multiplexer in front
of its data input whose other input keeps the spare's tie to ground.
Multiplexers and flops are the only masters the patch needs. Each new cell
takes the free spare of its master nearest to its pins (the drivers of the
nets it reads, the pins it drives and the other new cells), in two passes.
A new flop's reset leaves its tie for the nearest branch of the core reset
tree with room for one more load. Every net that takes a load is held to
the fanout limit of eight, and a new register's output net takes its name
from the patched netlist, so that the equivalence check pairs them.

Routing. Inside one session, global routing is started incrementally, the
spares are connected, the wires of every net whose pins changed are
removed (the new nets, the nets that gained or lost a load, the tie nets
that lost one), and only those nets are routed again, on Metal2 to Metal4.
No cell is added, moved, resized or removed, filler included. The
filler is taken out for the routing and put back name for name. No antenna
diode can be added, so a changed net that breaks the rule takes the inputs
of the four nearest free spare inverters, whose gate area lowers the ratio,
and is routed again. A violation left after that stops the step. The router
may still rip up kept wires where it repairs the changed nets. In m1-01 it
moved some on Via4 to TopMetal1, so the held masks are not met (run record
of route-16).

Masks. The change may make Metal1 to Metal4 and Via1 to Via3 again.
``make masks`` compares the base's and the level's GDS layer by layer
through the hierarchy and lists the masks that must be made again. It
fails when any other mask differs. ``make masks_bad`` runs it on a copy of
the base's GDS with one standard cell moved by one site, which must fail on
the Activ mask.

Sign-off. ``signoff/tenc_m1.toml`` includes the base's locked limits, takes
the patched design and netlist, and freezes the base's final database
with ``base_layers`` (the same cells in the same places, fill too), pins,
outline and ports, and the wires of Via4 to TopMetal2. Its targets are
those of the base, the power goal included.

Revision tenc_pr: ECO flow
--------------------------

The final drop adds the partition-resilient update mode. It changes the
search lane's decision and write-back, adds about 8% logic and no pins, and
must keep the base's outline, pins, macro placement and power grid, because
both revisions ship and chip integration takes either one in the same place.
We build it as an ECO on the base's placed database. The base's RTL, scripts
and databases stay as they are, so ``make`` still rebuilds the base in
``build/tenc``, and the drop is built in ``build/tenc_pr``.

Steps
~~~~~

Every step writes a checkpoint in ``build/tenc_pr``. The steps up to
placement are our own, and the later stages are the base's scripts, run by
the base's stage rules with ``BUILD_DIR=build/tenc_pr``.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - checkpoint
   * - patched sources
     - ``eco/tenc_pr/source.mk`` (``pr_source``)
     - ``src/``, ``design.json``
   * - synthesis
     - ``flow/scripts/synth.tcl`` (base)
     - ``synth.v``
   * - buffer removal and scan swap
     - ``eco/tenc_pr/scripts/netlist.tcl``
     - ``netlist.odb``
   * - import into the base floorplan
     - ``eco/tenc_pr/scripts/import.tcl``
     - ``import.odb``, ``eco_import.txt``, ``eco_kept.txt``
   * - placement of the new cells, scan chains
     - ``eco/tenc_pr/scripts/incremental_place.tcl``
     - ``global_place.odb``, ``scan_chains.txt``
   * - tie cells, port buffers, repair, legalization
     - ``flow/scripts/place.tcl`` (base)
     - ``placed.odb``
   * - displacement against the base
     - ``eco/tenc_pr/scripts/displacement.tcl``
     - ``eco_placement.txt``
   * - tree, global route, detailed route, post-route ECO, finish
     - ``flow/scripts/cts.tcl`` to ``finish.tcl`` (base)
     - ``cts.odb`` to ``final.odb``, ``final.gds``

``make pr_place`` runs the steps up to the displacement report, and
``make pr`` goes on to GDS. Each step is redone when the checksums of its
inputs change, as in the base flow, and the import counts the base's
``pdn.odb`` and ``placed.odb`` among its inputs, so a new base placement is
built first and then redoes the drop.

The later stages run in a nested make with ``BUILD_DIR=build/tenc_pr`` and
``-o build/tenc_pr/placed.odb``. Without ``-o`` the base's rules would make
``placed.odb`` again from ``global_place.odb``, and that from ``pdn.odb``,
back to a floorplan of the drop's netlist. With it, make takes the drop's
placement as it is, and the stamps still redo the tree and everything after
it when its content changes. The nested make writes only in
``build/tenc_pr``.

What is kept
~~~~~~~~~~~~

The import starts from the base's ``pdn.odb``, which holds the outline,
rows, tracks, pins, macros (FIRM), placement blockages and power grid as the
base built them. The drop's netlist replaces the base's cells and signal
nets there. Only the port nets stay, renamed to the drop's names, because
destroying a net in odb destroys its port too. The places and masters of the
kept cells come from the base's ``placed.odb``. That database can't be the
start, because its stitched flops carry scan records that odb can't remove,
and it refuses to destroy an instance that has one (ODB-0505).

``tests/check_frozen.tcl`` compares the drop's final database with the
base's and fails on any difference in these groups:

.. list-table::
   :header-rows: 1

   * - group
     - compared
   * - outline
     - die and core boxes
   * - pins
     - every shape of every port, by layer and box (the signal pins and the
       TopMetal1 supply pins)
   * - macros
     - master, orientation and origin of each SRAM
   * - grid Metal1, Metal5, TopMetal1
     - every VDD and VSS special wire on that layer, by box and shape type
   * - grid vias
     - every via of the supply nets, by via and place

A group that the base holds nothing of fails too. ``make check_frozen``
runs it, and ``make check_frozen_bad`` runs it on a copy written by
``tests/cases/frozen_damaged.tcl``, with one SRAM moved 10 um east, the
``tok_valid`` pin moved 1.92 um along its edge and one VDD strap on
TopMetal1 moved one track (2.28 um). That target succeeds only when the check
fails on all three groups.

Classification
~~~~~~~~~~~~~~

The reference document "Incremental Tuning & ECO Re-Placement" (section
"The ECO Flow for a Revised Netlist") classifies every instance as
unchanged, modified, added or deleted, where unchanged means the same name,
master and connectivity. It keeps the unchanged cells where they are and
places only the rest. Names alone don't identify our combinational cells,
because Yosys numbers unnamed cells and nets in the order it writes them
(``_30962_``), so any change in the RTL renumbers them all. On the drop
39,968 of the base's 40,762 cell names occur again, 11,927 of them with the
same master, and not one unnamed cell has the same connections. Keeping by
name and master would have put about 3,000 unrelated cells at other cells'
places, which is the unverified diff that the same document warns of
(section "Pitfalls").

The import therefore identifies cells in two ways:

- A named cell is kept when its name and master match. These are the
  registers, whose names follow their RTL wires, the clock gates and the
  SRAMs.
- An unnamed cell is kept when its structure matches. Its label is its
  master and the labels of its input nets, traced back to ports and to the
  outputs of named cells, so equal labels mean equal logic on equal inputs.
  Cells that share a label are paired in name order.

Every other cell of the drop is added, and every other cell of the base is
removed. The tie cells, port buffers and repair buffers that the base's
placement stage added are made again by the same stage for the drop. On the
unpatched RTL the import keeps every cell but the two tie cells (8,947 by
name and 31,813 by structure), which shows that it recognizes an unchanged
netlist.

Because ABC maps much of the unchanged logic differently after any change,
44% of the drop's cells are kept and 56% are placed anew, against the 15 to
25% of churn up to which the reference document (section "Decision Table:
Incremental vs. Full Re-Place") still places incrementally. We place
incrementally all the same, because the floorplan, macros and grid must not
move, and because the registers, which set the placement's structure, are
kept. Of the base's 8,947 named cells only 13 are not: seven flag bits of
the lane, and six fetch registers of the encoders that synthesis merges with
an equal register and in the drop names after the other one. The placement
stage's timing and wire length show whether the incremental placement costs
anything (see below).

Placement
~~~~~~~~~

The kept cells come out of the import LOCKED at their base places, in the
base's size, and the new cells unplaced. The placer takes LOCKED cells as
fixed, as the reference document asks for unchanged cells ("Preserving
Fixed Macros, Good Regions, and Constraints"), and places only the new ones
with the base's settings (density 0.60, one site of padding on each side).

We use a plain ``global_placement`` for this, not ``-incremental``. In
incremental mode the placer ignores the density and spreads the new cells at
the uniform density of the free sites, 0.36 for the drop, which scatters the
new search logic. The three placements compare as follows on pr-01, with an
earlier version of the patch. After incremental placement the placement
stage's repair ended at -0.419 ns on the lane's new savings sums, against
+0.002 ns after the plain placement. A full placement of the drop from
nothing gave +0.001 ns, so the plain placement against the kept cells costs
nothing in placed timing.

The new cells are then legalized with the kept cells still locked, and the
kept cells become PLACED again, so that the repairs of the placement stage
can move them. The scan chains are stitched again by placement, with the
base's settings and its two corrections (the fabric_clk chain goes to
``scan_in[7]`` and ``scan_out[7]``, and no chain ends on a synchronizer's
first stage). The base's placement script then adds the tie cells and port
buffers, repairs and legalizes as it does for the base.
``eco_placement.txt`` compares the result with the base's placed database.

Results
~~~~~~~

These are the figures of run pr-01 (run record of pr-01), on the patch of
that run. The base's are those of the base run that pr-01 started from. The
import and placement reports of pr-05 (run record of route-11) give the same
figures on every row that they hold, which is all but the HPWL and the setup
slack.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - drop
   * - synthesized cells (after buffer removal, macros aside)
     - 40,762
     - 42,585
   * - flops
     - 8,940
     - 9,956
   * - kept by name / by structure
     -
     - 8,934 / 9,839
   * - added / removed
     -
     - 23,812 / 21,989
   * - kept cells still in place after the placement stage
     -
     - 15,353 of 18,773
   * - kept cells moved, mean / largest
     -
     - 3,420, 0.42 um / 15.6 um
   * - placed cells
     - 50,869
     - 52,854
   * - placed utilization
     - 48.6%
     - 52.1%
   * - HPWL after legalization
     - 3.29 m
     - 3.38 m
   * - setup WNS after repair at placement (slow corner)
     - +0.009 ns
     - +0.002 ns
   * - final cells
     - 54,110
     - 56,355
   * - final utilization (``tests/check_final.tcl``)
     - 51.9%
     - 55.8%
   * - setup WNS (slow) / hold WNS (fast), flow's extraction after the
       post-route ECO
     - +0.068 / +0.041 ns
     - +0.297 / +0.041 ns
   * - setup / hold WNS in sign-off
     - not run on that base
     - +0.421 / +0.060 ns

The chain lengths of both revisions as delivered are in the integration
notes (Test).

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/tenc_pr.toml`` includes the same locked limits as the base and
differs from ``signoff/tenc.toml`` only in its files, its design file
(``build/tenc_pr/design.json``, written by ``pr_source``), a ``[frozen]``
table and its own goals. Its folders are the variables ``drop`` and
``base``, which ``pr_signoff`` sets from ``PR_DIR`` and ``PR_BASE``.

- ``[frozen]`` starts from ``build/tenc/final.odb`` and keeps the ports,
  pins and outline. The logic, the netlist and the cell places change by
  design, so they are not frozen. The SRAM places and the grid are no item
  of ``[frozen]``, so ``check_frozen`` covers them.
- The utilization goal reads cells over the core less the macros, as the
  floorplan does, at most 57%. The outline was set at RTL freeze for 51% on
  the base netlist, so that the drop lands near 55%.
- The synthesized cells (``synth_cells``, macros aside) are held to 45,000,
  the base's 41,024 plus about 8% and a margin.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``pr_synth``
     - the patched copy and its synthesis
   * - ``pr_place``
     - up to ``placed.odb`` and the displacement report
   * - ``pr``
     - up to ``final.gds``
   * - ``check_frozen``, ``check_frozen_bad``
     - the comparison with the base, and its damaged case
   * - ``pr_check_final``
     - ``tests/check_final.tcl`` on the drop, with the parasitics in
       ``PR_SPEF`` (by default those of the drop's sign-off run)
   * - ``pr_scan_shift_final``
     - the scan shift run through the drop's final netlist, with its chains
   * - ``pr_four_state``
     - the four-state run on the drop's patched RTL
   * - ``pr_signoff``
     - ``signoff run signoff/tenc_pr.toml``

``make signoff`` builds the base and the drop side by side, since the drop
needs only the base's placed database, and then runs both sign-off runs
and every own check of both revisions.

``PR_DIR`` and ``PR_BASE`` move the drop's and the base's folders, and
``FLOW_THREADS`` sets the threads of every OpenROAD step.
