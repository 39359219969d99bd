route-06: the flow of ec6abe1 on a new machine, for the clock arrivals
=====================================================================

The flow of ec6abe1 (route-05's, with the lock copied again) ran from a clean
clone to GDS in 43 minutes at 8 threads. Sign-off was not run on it: the run
was made to measure where the core_clk register skew of route-04 (0.890 ns)
comes from, and to give the drop's ECO flow and the hand-off views a base
database to be written against. Detailed routing ended with no violation.

Arrivals at the slow corner after the tree, on the placement estimate, by the
clock gate at the head of each register's subtree (``root`` is the ungated
tree). Macros are left out, since they are clocked early on purpose.

.. list-table::
   :header-rows: 1

   * - subtree
     - registers
     - arrival min / mean / max (ns)
     - gate clock pin (ns)
     - extent of the registers (um)
   * - count units 0 to 3
     - 4 x 210
     - 3.110 / 3.13 to 3.29 / 3.333
     - 2.08 to 2.21
     - 720 to 910 wide, 60 to 100 high
   * - encoder 0
     - 762
     - 2.551 / 2.793 / 3.056
     - 1.005
     - 2,136 x 264
   * - encoders 1 to 3
     - 3 x 762
     - 2.561 / 2.73 to 2.85 / 2.995
     - 1.25 to 1.48
     - 790 to 1,670 wide
   * - search lane
     - 1,924
     - 2.733 / 2.894 / 3.042
     - 0.958
     - 1,850 x 794
   * - ungated core_clk
     - 2,155
     - 2.743 / 2.963 / 3.262
     -
     - the whole core
   * - fabric_clk
     - 973
     - 2.326 / 2.515 / 2.748
     -
     - the south half

The core_clk registers spread over 0.782 ns here, and over 0.850 ns with the
extraction of the post-route ECO (``tests/check_final.tcl`` with that SPEF:
2.517 to 3.367 ns). Within a gate's subtree the spread reaches 0.5 ns.
Tracing the latest and earliest registers shows why:

- The latest register (``u_search.table_byte_mask[4]``, 3.21 ns) hangs on a
  leaf buffer 790 um from its parent buffer. The 149 tree links over 300 um
  are all of this kind, most of them inside encoder 0's subtree, whose leaf
  clusters lie up to 890 um from their level-4 buffers.
- The count units' gates are clocked at 2.1 to 2.2 ns, and their subtrees add
  another 1.0 ns below them, while the encoders' gates are clocked at 1.0 to
  1.5 ns.

Settings of the tree builder did not change this. On the same placement,
``-obstruction_aware``, ``-balance_levels``, ``-sink_clustering_levels 2`` and
a buffer distance of 50 um gave the same tree (0.640 ns on the placement
estimate before repair); a cluster diameter of 150 um gave 0.674 ns; the tree
without sink clustering gave 0.460 ns for twice the buffers (3,699 against
1,846). The fix therefore balances the built tree (route-07).

Final instances by kind (``make size_report`` on the routed database):

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - area (um2)
   * - logic
     - 31,811
     - 327,505
   * - flops, all with scan
     - 8,940
     - 568,393
   * - clock gates
     - 9
     - 278
   * - clock tree
     - 2,223
     - 49,796
   * - hold cells
     - 522
     - 8,524
   * - repair buffers
     - 7,461
     - 69,842
   * - tie cells
     - 3,017
     - 21,896
   * - antenna diodes
     - 84
     - 457
   * - placed cells
     - 54,067
     - 1,046,691
