pr-01: first full run of the tenc_pr ECO flow
=============================================

The first run of the drop from the base's databases to GDS, made with
``make pr`` from the working tree on top of 3df701e, with 4 threads, in a
build folder outside the checkout (``PR_DIR`` and ``PR_BASE`` set). It used
the RTL and testbench patches of 757d92c (``rtl.patch`` with SHA-256
``b9bda230...``). The base databases came from the full base run that had
just been made in ``build/tenc`` (its ``pdn.odb``, ``placed.odb`` and
``final.odb``). The run is not from a commit of its own, because the ECO
scripts were being written during it.

Placement mode
--------------

The first placement of the new cells used ``global_placement
-incremental``. The placer reported a target density of 0.3573 although we
gave 0.60, because in incremental mode it spreads the movable cells at the
uniform density of the free sites::

  [INFO GPL-0023] Placement target density:       0.3573

The new search logic was scattered across the vacated sites, and the
placement stage's repair ended at -0.419 ns on the lane's new savings sums
(``u_search.g_lane[0].u_lane.sum_low[19]``), about 25 cells deep with
several long wires. A plain global placement with the kept cells locked
keeps the density that we give, so only the new cells move and they stay
together. A full placement of the drop from nothing, made as a comparison
only, bounds what the placement can reach. The three placements were made
on an earlier version of the RTL patch (42,875 synthesized cells), before
the one of 757d92c that the rest of this run used.

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - WNS after repair at placement
     - HPWL after legalization
   * - ``-incremental``, kept cells locked
     - -0.419 ns
     - 3.60 m
   * - plain, kept cells locked (adopted)
     - +0.002 ns
     - 3.40 m
   * - full placement of the drop, nothing kept
     - +0.001 ns
     - 3.39 m

The flow now uses the plain placement, and the run below was made with it
(+0.002 ns and 3.38 m on the patch of 757d92c).

Import
------

From ``eco_import.txt``::

  base cells, synthesized                                40762
  drop cells, synthesized                                42585
  base names found in the drop                           39968
    with the same master                                 11927
    unnamed, with the same master and connections            0
  kept in place, by name                                  8934
  kept in place, by structure                             9839
  added, to be placed                                    23812
  removed                                                21989

Of the kept cells, 15,353 were still at their base place after the
placement stage and 3,420 had moved, by 0.42 um on average and 15.6 um at
most, to make room for repair buffers.

Results
-------

The base's figures are those of the base run's own logs and of
``tests/check_final.tcl`` on its final database with the flow's extraction.
Setup and hold are the flow's own figures at the slow corner (hold at both
corners), not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - pr-01
   * - synthesized cells, area
     - 41,034, 765,432 um2
     - 42,857, 821,977 um2
   * - flops
     - 8,940
     - 9,956
   * - placed cells, utilization
     - 50,869, 48.6%
     - 52,854, 52.1%
   * - WNS after repair at placement
     - +0.009 ns
     - +0.002 ns
   * - WNS after the tree and its repair
     - +0.124 ns
     - -0.009 ns
   * - WNS at global route, before and after repair
     - -0.563 / +0.052 ns
     - -0.941 / -0.083 ns (TNS -0.090)
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - post-route ECO, cells added or resized / nets routed again
     - 62 / 86
     - 32 / 51
   * - extracted setup WNS after the ECO stage
     - +0.068 ns
     - +0.297 ns
   * - extracted hold WNS after the ECO stage, slow / fast
     - +0.122 / +0.041 ns
     - +0.076 / +0.041 ns
   * - final cells, cell area
     - 54,110, 1,047,625 um2
     - 56,355, 1,125,429 um2
   * - final utilization (``tests/check_final.tcl``)
     - 51.9%
     - 55.8%
   * - core_clk register skew, insertion delay
     - 0.850 ns, 3.367 ns
     - 0.463 ns, 3.887 ns

The tree and global route of pr-01 ran the base scripts of the working tree
at the time, which already differed from those of the base run (the drop's
global route added ``route_balance`` buffers, which the base run's did not).
The differences in tree timing and skew between the two columns are partly
due to that and are not an effect of the drop.

Checks
------

- ``make check_frozen`` passed on all seven groups::

    PASS outline: 2 equal
    PASS pins: 593 equal
    PASS macros: 10 equal
    PASS grid Metal1: 469 equal
    PASS grid Metal5: 6986 equal
    PASS grid TopMetal1: 68 equal
    PASS grid vias: 43660 equal

- ``make check_frozen_bad`` failed the damaged copy on its macro, its pin
  and its strap, as it must::

    FAIL macros: 1 of 10 changed or missing, 1 new
    FAIL pins: 1 of 593 changed or missing, 1 new
    FAIL grid TopMetal1: 1 of 68 changed or missing, 1 new

- The scan shift check passed through all eight chains of the drop's placed
  netlist (973 fabric_clk flops, 1,284 and 1,279 core_clk flops).
- ``tests/check_final.tcl`` on the drop, with the flow's own extraction of
  ``eco.odb``: utilization 55.8% passed, the core_clk skew of 0.463 ns
  failed against 0.40 ns, as the base's does (its pending entry).

Sign-off on the drop
--------------------

``signoff run signoff/tenc_pr.toml`` was run in parts on the final
database of pr-01, with ``-D`` pointing at the build folders:

- ``--only frozen,placement,size,goals``: frozen passed (ports, pins and
  outline unchanged), placement and size passed, and the drop's goals
  passed (utilization 55.80% against at most 57%, 42,847 synthesized cells
  against at most 45,000). The goal ``search_fill_cycles`` could not be
  judged, because that run left out the bench, so the verdict was FAIL.
  The check's figures (4,539 cells added, 2,260 removed, 29,167 resized,
  42,579 moved) compare cells by name, so they count the renumbered cells of
  synthesis and not the import's classification.
- The timing and routing groups passed::

    PASS  routing      6 of 6 items passed, 359 s
    PASS  electrical   19 of 19 items passed, 455 s
    PASS  slack        42 of 42 items passed, 456 s
    PASS  clocks       16 of 16 items passed, 621 s
    figures: wire_length_um=4.1195e+06 period_ns=8.695 setup_slack_ns=0.42147 hold_slack_ns=0.059614

  Antenna, parasitics, corners, exceptions, constrained and sdc passed too.
- ``--only macros,grid,structure,crossings,drc,lvs`` passed in all six,
  DRC after 2,850 s and LVS after 1,150 s, with the SRAMs as black boxes and
  density not checked, as for the base.

What was not run
----------------

The rest of sign-off on the drop (bench, coverage and mutants on the
patched RTL, gate simulation, equivalence with the drop's synthesized
netlist and with its RTL, power and IR drop) was not run for pr-01, so the
drop is not signed off. The run used 4 threads, and the flow's default of 8
places the new cells slightly differently. ``check_final`` read the flow's extraction, not the sign-off
SPEF, because the partial runs above wrote theirs outside the build folder.
