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
   * - slack, LVS, routing and the rest
     - passed
     - passed
   * - DRC
     - passed
     - running when this record was written
