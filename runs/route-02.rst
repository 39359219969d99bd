route-02: first whole sign-off run, flow of ff20190
====================================================

The committed flow of ff20190 was run from a clean worktree through every
stage to GDS (``make finish``, 38.5 minutes on 8 threads), and then the whole
``signoff run`` in both modes (66 minutes on 4 cores). It was the first run
of the decks, equivalence, gate-level simulation, power and IR drop on this
block. Its outline is the one derived before RTL freeze (2,479.68 x
1,239.84 um).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - other
   * - placed
     - 0.000 (core), placement parasitics
     - -0.25, unrepaired
     - 48,494 cells, 52.8%
   * - clock tree
     - +0.123
     - +0.04 (slow +0.042)
     - 51,131 cells
   * - global route
     - -1.237 / -25.09 before repair, -0.149 / -0.149 after
     - -0.037
     - no overflow
   * - detailed route
     -
     -
     - 0 violations
   * - sign-off, extracted
     - -2.223 / -38.09 (96 endpoints)
     - passed
     - 1,016,000 um2 of cells, 50.1 mW

Verdict::

  SIGNOFF FAIL tenc (not signed off): 24 passed; failed: drc, lvs, slack,
  clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

What failed
-----------

::

  FAIL  lvs   macro/RM_IHPSG13_2P_512x32_c2_bm_bist: 318190 faults at the macro's edge:
              a wire touches its inner Metal1 at (1441.53, 1031.94), ...
  FAIL  drc   rule/M1.b: 217821 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.'
              rule/M1.e: 26632 of '5.16. M1.e Min. space of Metal1 lines ...'
  FAIL  slack setup/func/slow_1p08V_125C: -2.2233 ns, u_search.search_owns_tables
              to u_prob_store.g_memory[1].u_sram.u_macro/A_REN; 96 of 18578 endpoints miss
              setup/shift/slow_1p08V_125C: -0.65438 ns, core_rst_n to
              g_count[0].u_count_unit.u_clock_gate.u_cell/GATE
              recovery/shift/slow_1p08V_125C: -0.18515 ns, core_rst_n to ...RESET_B; 30 endpoints
  FAIL  electrical  slew: 54 pins over at the slow corner, worst 2.927 ns (at most 2.507);
              capacitance: 35 pins over, worst u_prob_store.table_rdata[84] Q 411.6 fF;
              SRAM BIST pins 0.6299 ns at typical (at most 0.476), 0.5087 ns fast (at most 0.38)
  FAIL  clocks  slew/func/typ_1p20V_25C: 178.09 ps (at most 150), 2 of 8940 pins
  ERROR record  runs/signoff.csv has no row for tenc

- LVS and DRC share one cause. The rows ran under the macros, so the Metal1
  rails crossed each macro's own Metal1. The floorplan now cuts the rows
  around the macros (06c32b5).
- Setup and electrical misses are the long nets of route-01 again. Their
  estimate before routing was too light, because the platform's RC table
  gives Metal5 half its extracted capacitance and TopMetal1 none. The flow
  now uses a table fitted to the extraction, asks for 1.0 ns data slews in
  its own mode, and repairs once more on its own extraction after routing
  (1ed40a5, 6e9b777).
- In shift mode the resets reach every flop through the test bypass, and the
  8 ns bound of functional mode was kept there. They now get the tester's
  8 ns input budget of the 20 ns shift period (06c32b5).
- A tie cell drove eight SRAM BIST pins. Each pin now has its own.
- The record error only says that no run had been recorded yet.

Passed: lock, design, size, structure, antenna, placement, crossings, grid,
equivalence, bench, parasitics, corners, macros, coverage, routing, power,
exceptions, constrained, sdc, IR drop, gate-level simulation, mutants, rtl,
goals. The scan shift check of our own passed on this run's final netlist,
all eight chains in exactly their length.

The post-route ECO stage was tried on this run's routed database. Its first
version routed only the changed nets over the wires read back from the
database and began with 421,571 violations, so it now routes every signal
net again from the guides. That version repaired 1,097 cells, routed all
49,534 nets again with no violation left after its antenna rounds, and took
the worst extracted setup slack of the flow's own mode from -2.332 ns to
-0.280 ns. The path left at -0.280 ns runs from ``core_rst_n`` through the
test bypass, which that mode bounds by the functional 8 ns.
