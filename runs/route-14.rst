route-13, route-14, pr-07 and pr-08: release 1.1, clock gating and a lighter tree
=================================================================================

A clean clone of 5ecfa49 ran ``make -j2 build/tenc/final.gds pr`` at 8
threads. This build (route-13 and pr-07) carried the RTL of release 1.1 (35
more clock gates, 44 in all, and no count-bank read for a token that the
bypass replaces) and the lighter tree of 7e78d1d. The base reached GDS with
setup +0.112 ns after the ECO on the extracted wires. The drop's ECO stopped:

.. code-block:: text

   Error: eco.tcl, 182 1 nets break the antenna rule after 3 rounds (eco_antennas.rpt)
   Net: refill_tdata[1]
     Pin:   hold7764/A (sg13g2_dlygate4sd3_1)
       Layer: Metal2  Cumulative area ratio:  440.51  Required ratio:  200.00 (VIOLATED)

Cause and fix
-------------

The tree stage's hold repair had put a delay cell on the input port net of
``refill_tdata[1]``, so a gate hung on the long Metal2 wire from the pin with
no driver diffusion on it, and three rounds of the kit's diode did not mend
it. The ECO already held the input port nets for this reason (route-08), but
the tree and global-route stages did not. From aa9e40a all three stages hold
the input port nets during hold repair, so repair works past the port
buffers (``flow/scripts/held_nets.tcl``). The clone was brought to aa9e40a and
the same command rebuilt both revisions from the tree stage onward (route-14
and pr-08), since no earlier stage input had changed. The views were then
built and committed (9716085), the clone was brought to ea0c7dc, and
``make signoff`` ran there, rebuilding nothing.

Lighter tree
------------

Route-11's leaves were all ``sg13g2_buf_8``, buffers stood 100 um apart
(up to 26 levels, 124 single-load repeaters and 296 dummy loads), and the
clock gates stood up to 507 um from their registers. The tree stage now
clusters to ``sg13g2_buf_4`` leaves, spaces buffers 250 um apart, leaves out
dummy loads, moves each gate to the centre of its loads before the tree, and
splits any tree net over the fanout limit of 8.

.. list-table:: Sign-off power on the workload, typical corner (mW)
   :header-rows: 1

   * - figure
     - route-11
     - route-14
     - pr-05
     - pr-08
   * - total
     - 52.58
     - 41.47
     - 54.65
     - 43.60
   * - clock network
     - 18.83
     - 13.43
     - 19.17
     - 13.70
   * - sequential
     - 23.45
     - 18.19
     - 25.05
     - 19.79
   * - combinational
     - 6.80
     - 6.48
     - 6.89
     - 6.71
   * - SRAMs
     - 3.50
     - 3.37
     - 3.54
     - 3.40

The locked bench's workload drove 11,217 tokens in route-14 against 11,080
in route-11 (its workload logs), so 1.1 was measured on a slightly heavier
run. ``make stimulus_seed`` repeats both counts with Verilator on the two
RTLs and shows why. The bench's always blocks draw from one ``$urandom``
generator, in an order that Verilator fixes for the whole design, and the
1.1 RTL swaps the draws of ``part_ready`` and ``hdr_ready`` (53 swapped
cycles in the first 669, where everything else agrees). The power notes give the figures by unit, tree level and gate. Our own
figures (``make power_states``) of route-14 are 16.97 mW idle and 19.33 mW
at the 720p30 token rate, against 28.08 and 30.30 mW in route-11.

Timing and clocks
-----------------

.. list-table:: Sign-off and own figures, slow corner setup, both corners hold
   :header-rows: 1

   * - figure
     - route-11
     - route-14
     - pr-05
     - pr-08
   * - core_clk setup (ns)
     - +0.344
     - +0.329
     - +0.354
     - +0.285
   * - fabric_clk setup (ns)
     - +0.198
     - +0.338
     - +0.254
     - +0.493
   * - hold, fast corner (ns)
     - +0.081
     - +0.092
     - +0.086
     - +0.096
   * - core_clk skew / insertion (ns)
     - 0.263 / 3.473
     - 0.337 / 3.718
     - 0.287 / 3.684
     - 0.360 / 3.682
   * - fabric_clk skew / insertion (ns)
     - 0.181 / 2.395
     - 0.216 / 2.131
     - 0.137 / 2.322
     - 0.214 / 2.141
   * - balancing buffers, global route (core)
     - 154
     - 117
     - not kept
     - 72
   * - hold cells
     - 552
     - 1,069
     - not kept
     - not kept

Three figures fell against 1.0:

- core_clk setup. The worst core path in both 1.1 revisions now runs from
  count bank 3's macro output to ``read_ones[1]`` (6.93 ns of macro access
  at the slow corner). Its macro is clocked at 3.111 ns and its register at
  3.269 ns, much closer together than the 0.6 ns advance that the SRAM taps
  aim for. The tap choice with 44 gated subtrees was not analysed further.
  The slack is still +0.329 ns (base) and +0.285 ns (drop).
- Skew. The 44 gated subtrees sit at different depths and the encoders'
  nested gates add a stage. Balancing stopped with 0.337 ns (base) and
  0.360 ns (drop) of spread, within the 0.40 ns bar but with less margin
  than 1.0.
- Insertion rose from 3.473 to 3.718 ns in the base. The latest register is
  ``g_encoder[0].u_bool_encoder.u_packer.word_bytes[0]``, and balancing only
  delays early subtrees, so it can't bring the latest one earlier.

The hold cells doubled (552 to 1,069). The record of route-15 gives the cause. Balancing
buffers did not fall as the plan intended: the tree builder adds delay
buffers of its own for the gated subtrees (121 in the trial at global route).

Route-14 synthesized to 40,068 cells with 44 clock gates and 8,942 flops
(route-11: 41,024 cells, 9 gates and 8,940 flops), and pr-08 to 42,032
cells.

Every gate's enable path was timed at the slow corner on the sign-off
extraction (``make gate_paths``). The ten worst are in
``runs/route-14/gate_paths_worst.txt``; the worst is the spill stream data
gate, from ``spill_tready`` (input delay 4.5 ns), at +0.217 ns.

``make signoff`` itself ended with status 2. Both sign-off runs passed and
every own check passed, but the damaged case of ``check_final`` could not
find its flop: it looked the STA name up in the database, where the name of
some cells keeps its escapes, and stopped with ``invalid command name
"NULL"`` before damaging anything. 1c84765 takes the flop through STA, and
``make check_final_bad`` run again in the clone failed as it must
(utilization 86.3%, core_clk skew 4.983 ns, insertion 8.364 ns).

Release runs
------------

After the record of both revisions was committed (d8632d0), ``make release``
ran in the same clone at 1c84765 and gave SIGNOFF PASS on both (31 checks on
the base, 32 on the drop). They left out the kit's extra DRC rules, as the
command does for over 10,000 cells, and checked no density; the recorded runs
ran the extra rules, clean.

What was not run
----------------

- One whole ``make signoff`` from a clean checkout of a single release
  commit: this build was made in the steps above.
- ``make gate_paths`` on the drop.
- The gating equivalence of the top level (undecided after 25 minutes, so
  it counts as failed; 12 of the 14 changed modules prove).
