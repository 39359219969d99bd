route-01: first routed trial to GDS
===================================

The first run of the clock-tree, routing and finishing stages, made while
those scripts were written. It was built from the working tree of the time,
between commits 258dc4d and 132a7aa, not from a commit. Its RTL held edits
then in progress, and its synthesis mapped every constant bit to its own tie
cell (9,097 tie cells), a change that was not kept. The figures show what the
stages do and where they miss. They are not results of a committed state, and
the README quotes none of them.

Sign-off ran in part (placement, macros, grid, routing, antenna, timing) on a
scratch configuration that pointed at this run's files. DRC, LVS, power, IR
drop, equivalence and the function checks were not run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - other
   * - placed
     - 2.4 min
     - core -0.138 / -0.41, fabric +1.29
     - core -0.247, fabric -0.273
     - 55,197 instances, 54.5%
   * - clock tree
     - 1.9 min
     - core +0.119, fabric +0.276
     - core +0.005, fabric +0.038
     - 433 hold cells, 1,889 tree cells
   * - global route
     - 6.5 min
     - core -0.156 / -0.174, fabric +0.33
     - core -0.061, fabric +0.060
     - overflow 0 (Metal2 62%, Metal3 54%)
   * - detailed route
     - 18.9 min
     -
     -
     - 0 violations, 0 antenna faults, 107 diodes
   * - finish
     - 0.5 min
     -
     -
     - fill cells only, GDS streamed with its vias
   * - sign-off, extracted
     -
     - -1.422 / -21.06 (71 endpoints)
     - +0.015
     - routing, antenna, grid, parasitics, macros, sdc pass

The first attempt routed cleanly as well but failed the parasitics check::

  fail slow_1p08V_125C: 13 of 58253 loaded nets have no or partial parasitics
  (unrouted or open?): sram_clock_tap_1, sram_clock_tap_2, ...

The SRAM clock tap nets had their buffers' names, so the extraction missed
them. The taps' nets now carry a name of their own, and the check passed in
the second attempt.

What failed
-----------

::

  FAIL  slack        setup/func/slow_1p08V_125C: -1.4218 ns, u_frame_ctrl.code_count[2]
                     to g_encoder[2].u_bool_encoder.u_expand.bool_bit; 71 of 18122 endpoints miss
  FAIL  electrical   slew: 39 pins over, worst u_search.g_lane[0].u_lane.quotient_old[6]/D 3.52 ns
                     capacitance: 37 pins over, worst g_count[2].u_count_unit.read_data[20]/Q 456 fF
  FAIL  clocks       slew at typical: 225 ps (at most 150), 3 of 8,712 clock pins

The three share one cause. Small cells (buf_1, nor3_1, a22oi_1) drive 120 to
450 fF of routed wire that the global-route estimate underrates, and the 30%
repair margins on the estimate did not catch them. The worst setup path runs
from the registered partition count through a chain of buf_1 buffers fanning
the coding start out to the encoder. Repairing timing on the extracted,
routed database stopped the router with DRT-1010 (a non-orthogonal wire), so
the flow has no post-route repair yet.

Next
----

- Buffer long wires at placement (a maximum wire length for repair) and give
  the repair a stronger buffer than buf_1 for large fan-outs, then judge again
  at global route.
- Find a post-route repair that the router accepts, or close the remaining
  paths by ECO on the routed database as a scripted stage.
- Run the whole sign-off from a clean checkout, with DRC and LVS, and list
  every miss in the pending list.
