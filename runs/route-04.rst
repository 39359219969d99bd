route-04: whole sign-off run with the incremental ECO and the clock splits
===========================================================================

A clean clone of 7167103 built with ``make signoff`` (flow and command).
Synthesis to the clock tree ran from ee8e93d, whose inputs to those stages
are the same; the global-route stage failed there with EST-0104 after the
clock splits, was fixed in 7167103, and make went on from that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells, utilization
   * - clock tree
     - +0.124 / 0
     - +0.038
     - 53,559, 51.5%
   * - global route
     - +0.052 / 0 after repair, 20 clock nets split
     - +0.050
     - 54,049, 51.9%, no overflow
   * - routed, extracted
     - -0.177 / -0.483 (flow mode)
     - +0.103 (slow)
     - 0 router violations
   * - ECO, extracted
     - +0.032 / 0 (flow mode)
     - +0.122 (slow)
     - 39 cells changed, 52 nets routed again
   * - sign-off
     - +0.100
     - +0.059
     - 54,099, 51.9%, 51.0 mW

Verdict::

  SIGNOFF FAIL tenc (not signed off): 27 passed; failed: clocks, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

What failed
-----------

::

  FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over;
                    u_prob_store.g_memory[2].u_sram.u_macro/A_DIN[9] 0.9269 ns (at most 0.5952)
  FAIL  clocks      slew/func/typ_1p20V_25C: 160.76 ps (at most 150),
                    g_encoder[3].u_bool_encoder.in_flight$_DFFE_PN0P_/CLK; 1 of 8940 pins over

DRC, LVS and the routing check passed: keeping the router's patches fixed
the min-area faults of route-03. The clock splits took the clock slew misses
from three pins at 214 ps to one at 161 ps.

- The SRAM data pin: repair buffers the net near its driver, west of the
  update table, and the route to the pin on the table's north edge still
  runs 560 um. The ECO stage now puts a buffer beside any SRAM input over
  0.45 ns at the slow corner (bc46c13).
- The clock pin hangs on the net of one split buffer, at 0.221 ns at the
  slow corner. The ECO stage now gives the driver of every tree net over
  0.2 ns the next size up (bc46c13).

Own checks: final utilization 51.9% (pass); core_clk register skew 0.890 ns
against 0.40 ns (fail), insertion 3.408 ns (pass); fabric_clk skew 0.316 ns,
insertion 2.352 ns (pass); scan shift through all eight chains of the final
netlist, four-state run and floorplan check (pass); each damaged case fails
as it must. The routed layout of route-05 is ``route-05/final.png``.
