route-05: ECO stage of bc46c13 on route-04's routed database
=============================================================

A clean clone of bc46c13 took route-04's databases up to the routed one
(those stages' inputs are unchanged since 7167103) and ran ``make signoff``
from the ECO stage on, with make told to treat the earlier databases as
built (``-o``). The ECO repaired 62 cells and routed 86 nets again: nine
SRAM inputs over 0.45 ns got a buffer beside the pin, among them
``u_prob_store.g_memory[2]`` A_DIN[9], and the drivers of 14 tree nets over
0.2 ns went one size up. After the ECO the flow's own extraction read
+0.068 ns of setup in its own mode and +0.122 ns of hold at the slow corner,
with 26 more hold cells.

Verdict::

  SIGNOFF PASS tenc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup WNS +0.147 ns, hold WNS +0.059 ns, 1,047,600 um2 of
cells, 51.0 mW; ``runs/signoff.csv`` holds them. The routed layout is
``route-05/final.png``.

.. list-table::
   :header-rows: 1

   * - check
     - route-04
     - route-05
   * - electrical
     - 1 SRAM pin over its slew limit (0.927 ns, at most 0.595)
     - passed
   * - clocks
     - 1 clock pin at 160.8 ps (at most 150, typical corner)
     - passed
   * - DRC, LVS, slack, routing and the rest
     - passed
     - passed

Own checks on this run: the floorplan check, scan shift through the final
netlist and the four-state run passed, and their damaged cases failed as
they must. ``check_final`` failed: reading the sign-off command's slow SPEF
gave STA-1650 and STA-1651 warnings (``wire7675 not connected to net
_00006_``, ``net net2761 not found``), so the script stopped before measuring
utilization and clock arrivals. The cause was not found before this record
was written. Its figures stand from route-04 (core_clk register skew 0.890
ns, open).
