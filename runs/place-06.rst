place-06: placement met, scan and tie-offs repaired, every chain shifts
=====================================================================

Commit a91520d, the CI flow from a clean clone with an empty HOME (8 min 41 s
with the bench, coverage and mutants), then ``make picture global_route
four_state scan_shift`` in the same clone. The CI run stopped at the
floorplan check, whose scan-enable test expected every scan flop on the
``scan_en`` net itself; commit 4952a77 makes it follow the net through the
repair buffers, and the check then passed 64 of 64 on this database.

.. image:: place-06/placed.png
   :width: 640

What changed since place-05
---------------------------

- The token fetch of the encoders was restructured (about 2.8% more cell
  area, 765,011 um2 synthesized).
- The flow reads its own SDC mode with ``scan_en`` and ``test_mode`` free,
  so repair now buffers the scan enable, and the placement stage splits the
  tie nets into groups of eight loads (1,161 tie cells).
- The chain swap renames the nets of the swapped scan ports, because the
  written netlist named each port's wire after its net. Before that fix the
  scan shift check matched only 61 of 128 bits on chains 0 and 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-05
     - place-06
   * - synthesized cells
     - 40,054
     - 41,090
   * - placed instances
     - 44,595
     - 48,559
   * - cell area (um2)
     - 908,339
     - 954,344
   * - utilization
     - 50.3%
     - 52.8%
   * - core_clk setup WNS / TNS (ns)
     - -0.134 / -0.829
     - 0.000 / 0
   * - fabric_clk setup WNS / TNS (ns)
     - +0.556 / 0
     - +0.184 / 0
   * - hold WNS core / fabric, fast, unrepaired (ns)
     - -0.248 / -0.276
     - -0.248 / -0.276
   * - global route overflow, usage
     - 0, 26.1%
     - 0, 29.6%
   * - setup WNS / TNS with global-route parasitics (ns)
     - -1.297 / -91.3
     - -1.663 / -19.2

The own checks on this database::

  PASS: no unknown output after reset          (four_state, 4,805 core cycles)
  chain 0: 1137 bits, 128 of 128 compared bits matched,   ok
  ...
  chain 7: 973 bits, 128 of 128 compared bits matched,   ok
  PASS: every chain shifts its pattern through in exactly its length

What is left
------------

With global-route parasitics the worst paths are now in the search lane: the
last divider stage (``g_divide[7]``, -1.66 ns) and the lane's partial
products (``part_zero``, -0.79 ns). The fetch paths that set place-05's
figure now have positive slack. Both lane paths are single wide carry chains
whose cells are spread across band N, so the next step is either a further
stage in the lane or a region that keeps the lane's cells together. The
utilization has moved 1.8 points above the 51% of the outline, within the 3
points that the floorplan check allows; the outline is derived again at RTL
freeze.
