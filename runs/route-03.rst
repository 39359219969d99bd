route-03: whole sign-off run after RTL freeze, outline derived again
=====================================================================

A clean clone of 06c32b5 was built with ``make signoff`` (113 minutes on 8
threads, the command included). Its ECO stage ran with the script of 6e9b777,
which was committed while the clone was routing and pulled into it before
that stage began. It was the first run on the new outline (2,562.72 x
1,281.42 um), with the fitted wire RC, the flow-mode slew limits, the rows
cut around the macros and one tie cell per SRAM pin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells, utilization
   * - placed
     - placement parasitics, repaired
     - unrepaired
     - 50,869, 48.6% (51.6% with the tree allowance)
   * - clock tree
     - +0.124 / 0
     - +0.038
     - 53,559, 51.5%
   * - global route
     - -1.089 / -13.99 before repair, +0.050 / 0 after
     - +0.050
     - 53,992, 51.9%, no overflow
   * - detailed route, extracted
     - -0.024 / -0.044
     - +0.026
     - 0 router violations
   * - ECO, extracted
     - -0.120 / -1.97 in the flow's own mode
     - +0.043
     - 44 cells changed
   * - sign-off
     - +0.170 (all modes and corners)
     - +0.057
     - 54,074, 51.9%, 50.8 mW

The ECO figures are those of the flow's own mode, whose worst paths run
from ``core_rst_n`` through the test bypass under the functional 8 ns
bound. Neither functional nor shift mode times that path so, and sign-off
passed setup and hold in both.

Verdict::

  SIGNOFF FAIL tenc (not signed off): 25 passed; failed: routing, drc,
  clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

What failed
-----------

::

  FAIL  routing     rules/Min_Area/Metal2: 8427 ... (and Metal3 877, Metal4 366)
                    rules/Metal_Spacing/Metal2: 3, net1055 at 218.375 382.388 um
                    note: no wire has a patch: extract_parasitics drops them, so write the
                    database and the DEF before it
  FAIL  drc         rule/M2.d: 46690 of 'Min. Metal2 area (µm²) = 0.144'
                    (M3.d 7125, M4.d 3091), rule/M2.b: 1 at (218.48, 382.39)
  FAIL  clocks      slew/func/typ_1p20V_25C: 214.45 ps (at most 150),
                    g_encoder[1].u_bool_encoder.u_fetch.cache_data[31]/CLK; 3 of 8940 pins over
  FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over;
                    u_prob_store.g_memory[2].u_sram.u_macro/A_DIN[9] 0.9407 ns (at most 0.5952)

- Routing and DRC: the ECO stage extracted the database in its own session
  and then wrote it, and extraction drops the router's min-area patches from
  the wires in memory. The same loss explains the 421,571 violations of the
  first incremental ECO trial (route-02). The stage now extracts in separate
  sessions and, with the patches kept, routes only the nets whose pins
  changed (7167103).
- Clocks: the three pins hang on tree nets of about 1 mm that run round copy
  1, because the tree builder put their driver south of the macro and their
  sinks north of it. Global route now gives every tree net over 0.2 ns at
  the slow corner a buffer at the centre of its sinks (7167103).
- Electrical: the SRAM data pin had 0.90 ns on the routed database already.
  The ECO with the full route again repaired it on the old wires and then
  lost the repair. The incremental ECO keeps it (tried on this run's routed
  database: the pin no longer breaks its limit).

Passed: lock, design, size, bench, structure, placement, antenna, crossings,
grid, equivalence, parasitics, corners, slack, coverage, macros, constrained,
exceptions, gate-level simulation, power, sdc, IR drop, mutants, LVS, rtl,
goals. The LVS faults of route-02 are gone with the cut rows.

Own checks on this run: final utilization 51.9% (pass); core_clk register
skew 0.845 ns against 0.40 ns (fail), insertion 3.269 ns (pass); fabric_clk
skew 0.319 ns and insertion 2.347 ns (pass); scan shift through all eight
chains of the final netlist (pass); four-state run (pass); and the damaged
cases of each fail as they must.
