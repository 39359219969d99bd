route-15 and pr-09: release 1.1 from one clean checkout
=======================================================

A clean clone of 7c4ee6c, the commit of release 1.1, on a new machine with
an empty build folder, ran one ``make signoff``. It built both revisions
from the RTL at 8 threads, wrote the views, ran both recorded sign-off runs
and then every own check.
Beside it, ``make release_1_0_base`` rebuilt release 1.0's base from
47c640e into the same checkout's build folder, for the slot check. The stage
inputs are those of aa9e40a, from which route-14 and pr-08 were built in
steps, and the result repeats them exactly:

- all ten committed views (abstract, SDC and three models of each revision)
  came out byte for byte equal, which sign-off checks too,
- the recorded runs wrote the same figures, so ``runs/signoff.csv`` did not
  change,
- every figure of the own checks below equals route-14's and pr-08's.

.. code-block:: text

   SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

``make signoff`` ended with status 0. Every own check passed and every
damaged case failed as it must.

.. list-table:: Own checks of route-15 and pr-09
   :header-rows: 1

   * - check
     - route-15
     - pr-09
   * - utilization
     - 51.4%
     - 55.3%
   * - core_clk skew, insertion (ns)
     - 0.337, 3.718
     - 0.360, 3.682
   * - fabric_clk skew, insertion (ns)
     - 0.216, 2.131
     - 0.214, 2.141
   * - scan chains shifted
     - 8 of 8
     - 8 of 8
   * - models against the flat block
     - 2,012 figures at each corner
     - 2,012 figures at each corner
   * - slot against release 1.0's base
     - outline, 593 pins, 10 macros, grid and vias equal
     - (frozen check against route-15, equal)
   * - power, idle and 720p30 (mW)
     - 16.97, 19.33
     - 16.80, 19.68 (by hand)
   * - worst gate enable slack, slow (ns)
     - +0.217 (``spill_tready``)
     - +0.395 (``spill_tready``)

The drop's gate enable paths were reported for the first time
(``runs/route-15/gate_paths_worst_pr-09.txt``). Its worst is the same spill
data gate as in the base, with 0.18 ns more slack. Every signal port of
both revisions connects to one cell of its own (``make port_cells``), and
none of them is a delay cell, against 71 inputs behind a delay cell in the
1.0 rebuild.

Hold cells
----------

Release 1.1 has 1,069 hold cells against 552 in release 1.0. ``make
hold_cells`` times each chain on the worst hold path through its first cell
at the fast corner, and groups the chains by the clock subtrees of launch and
capture (``runs/route-15/hold_cells.txt``). The 1.1 figures are on
sign-off's fast extraction of route-15, the 1.0 figures on an extraction of
the 1.0 rebuild by ``flow/scripts/extract.tcl``, which uses the same rules.

.. list-table:: Hold repair by stage, from the logs
   :header-rows: 1

   * - stage
     - endpoints, 1.0
     - endpoints, 1.1
     - worst before repair, 1.0 (ns)
     - worst before repair, 1.1 (ns)
     - cells, 1.0
     - cells, 1.1
   * - tree
     - 537
     - 1,033
     - -0.176
     - -0.347
     - 502
     - 933
   * - global route
     - 30
     - 112
     - -0.015
     - -0.026
     - 31
     - 100
   * - ECO
     - 17
     - 36
     - +0.047
     - +0.051
     - 19
     - 36

.. list-table:: Hold cells by the clock subtrees of launch and capture
   :header-rows: 1

   * - launch to capture
     - cells, 1.0
     - cells, 1.1
     - mean clock penalty, 1.1 (ns)
   * - ungated to ungated
     - 199
     - 276
     - -0.085
   * - within one gate
     - 181
     - 153
     - -0.095
   * - input port to register
     - 74
     - 81
     - +0.235
   * - gated to ungated
     - 52
     - 184
     - +0.213
   * - ungated to gated
     - 27
     - 242
     - +0.198
   * - gate to another gate
     - 19
     - 133
     - +0.160

The extra cells sit on paths whose launch and capture flops hang in
different subtrees. Such a path shares only one or two tree cells below the
port, so pessimism removal gives back almost nothing, and the 5% early and
late derates on the whole fast insertion (0.15 to 0.17 ns) become its skew.
A path within one subtree shares about 20 tree cells and sees a penalty of
about 0.06 ns. The 35 new gates cut the units into groups of 17 to 390
flops, so many more paths cross a subtree edge: 1,221 scan hops (139 in
1.0) and 1,759 functional paths (416). The scan chains are stitched by
placement and kept apart only by clock, so a hop between neighbours often
crosses a gate. Those paths take 559 cells (400 on scan inputs) against 98
in 1.0.

The lighter tree adds a smaller part. The paths from the search into the
ungated probability-store SRAMs shared about 12 tree cells in 1.0 and one in
1.1, and their chains rose from 62 to 121. SRAM inputs took 404 cells in all
against 304.

No build was made with 1.1's RTL on 1.0's tree or the reverse, so the split
between the two causes is inferred from the groups. Stitching each chain
within a gate's group would take most scan hops off the subtree edges, but
it changes the scan stage and was not tried for this release.

Workload stimulus
-----------------

The locked bench's workload carried 11,080 tokens on 1.0 and 11,217 on 1.1.
``make stimulus_seed`` builds the bench with Verilator on both RTLs, as
sign-off does, and repeats both counts. The bench's always blocks draw from
one ``$urandom`` generator in an order that Verilator fixes for the whole
design, and the 1.1 RTL evaluates the ``hdr_ready`` draw ahead of the
``part_ready`` one. Both runs agree cycle for cycle for the first 669
cycles, apart from 53 cycles in which those two readies are swapped, and
then the frames differ. Random starts draw nothing from that generator, and
a bench seed does not prevent the swap. The bench measured 2.96 bools a
cycle on 1.0 and 3.043 on 1.1, so the throughput figure is not compared
across releases.

Release runs
------------

``make release`` ran both release runs in the same checkout at 7c4ee6c,
against the committed record, which the recorded runs had left unchanged.
Both passed, every figure within the record's bars and both power goals met.

.. code-block:: text

   SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults

The target's closing summary did not print, because this machine's ``tail``
refuses ``-3`` with two files. The lines above are the last lines of the
two run logs, and ``make release`` uses ``tail -n 3`` from the next commit.

The commits after 7c4ee6c add reports, own checks and documents (``make
hold_cells``, ``make stimulus_seed``, the corrected damaged case of ``make
port_cells``, ``tail -n 3`` in ``make release``) and change no stage input,
sign-off configuration or view.

What was not run
----------------

- ``make power_states`` on the drop within ``make signoff``. It was run by
  hand in the same checkout afterwards (``POWER_NETLIST``, ``POWER_SPEF``
  and ``POWER_DIR`` pointed at pr-09), with the drop's own mode off.
- The gating equivalence of the top level, undecided after 25 minutes when
  route-14 was built, and not run again.
- The kit's extra DRC rules in the release runs, which the command leaves
  out over 10,000 cells, and density in any run.
