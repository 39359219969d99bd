place-05: placement within 5% of the period, and the first global route
======================================================================

Commit c684709, the CI flow from a clean clone (``bash .ci/run``, 6 min 35 s
with the bench, coverage and mutants). 44,595 instances, 908,339 um2 of
cells, 50.3% of the core less the macros. The same database was then taken
through ``make global_route``.

.. image:: place-05/placed.png
   :width: 640

Placement
---------

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - WNS (ns)
     - TNS (ns)
   * - setup, slow
     - core_clk
     - -0.134
     - -0.829
   * - setup, slow
     - fabric_clk
     - +0.556
     - 0
   * - hold, fast (not repaired)
     - core_clk
     - -0.248
     - -46.532
   * - hold, fast (not repaired)
     - fabric_clk
     - -0.276
     - -14.548

Both clocks are within 5% of their period (0.43 ns and 0.50 ns), the bar
for starting the clock tree and routing. The worst path runs from
``u_search.search_owns_tables`` to encoder 3's fetch index. The rest of the
misses are a divider stage (-0.06 ns) and the lane's partial products
(-0.05 ns).

Global route
------------

Global routing on Metal2 to TopMetal1 finished with no overflow and 26% of the
routing resource used, in 2 min 16 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          1635274        426523           26.08%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4153809 um

With global-route parasitics the slack fell to -1.297 ns (TNS -91.3 ns). The
worst paths are in the encoders' token fetch, where a deep select feeds
``fetch_index`` through buffer chains of ``sg13g2_buf_1``::

  Endpoint: g_encoder[1].u_bool_encoder.u_fetch.fetch_index[1]$_DFFE_PN0P_/D
                                  -1.30   slack (VIOLATED)

The same route shows two electrical faults that placement hid:

- The tie-high net, one ``sg13g2_tiehi`` for every constant 1 of the block
  (the SRAM bit masks and delay pins), had a slew of 252 ns. Synthesis mapped
  all constants to a single tie cell.
- The ``scan_en`` net (8,713 pins) was never buffered, because the flow read
  the functional mode's case analysis and repair skips a constant net.

What follows
------------

- Synthesis maps each constant to its own tie cell, and the flow reads its
  own mode of the SDC, with ``scan_en`` and ``test_mode`` free, so that
  repair buffers both nets and the shift paths get hold repair.
- The encoder's fetch path needs a shorter select or a further register stage
  before the clock tree is built, because repair after routing will not
  recover 1.3 ns.
- Hold (about -0.25 ns on both clocks) is repaired after the clock tree.
