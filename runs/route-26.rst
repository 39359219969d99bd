Route-26 and pr-18: antenna diodes beside the SRAM pins
=======================================================

The kit's antenna rule counts a diode or a driver only from the metal
layer at which it joins a gate, and it counts the SRAM's own wiring to its
input gates. The flow's ``check_antennas`` weighs neither in this way, so
route-22 and pr-15 passed it while nets into four SRAM address pins broke
the rule in their GDS (cumulative ratios of 232 to 248 against 200, on
Metal4 and Metal5). At 2024b01 global routing first places an
sg13g2_antennanp beside each SRAM input that logic drives and beside each
gate that an SRAM output drives (``flow/scripts/macro_diodes.tcl``), and a
second pass before antenna repair covers the pins that timing repair took
from their diodes. ``make antenna_strict`` and ``make pr_antenna_strict``
run the kit's antenna deck on the final GDS with its diode rule made
strict in the same way.

How the runs were made
----------------------

Both revisions were built in steps in one checkout, on a new machine with
an empty build folder, at 8 threads: synthesis to placement and the drop's
placement from the working copy that was committed as 2024b01, the tree
and all later stages at 2024b01. The base's views were then built and
committed (793ad6d) and its sign-off run made with ``--record``; then the
same for the drop (a851d4a). The own checks of ``make signoff`` were run
by hand after each sign-off run, with the same target lists. No single
``make signoff`` ran, and no clean clone was built.

The diodes
----------

.. list-table::
   :header-rows: 1

   * - figure (``grt.log``)
     - route-26
     - pr-18
   * - first pass: SRAM inputs, gates that SRAMs drive
     - 716, 456
     - 716, 456
   * - first pass: move by detailed placement, mean and worst
     - 13.2 um, 48.1 um
     - 15.4 um, 70.3 um
   * - second pass: SRAM inputs, gates (pins with neither a diode nor a driver within 40 um)
     - 46, 52
     - 65, 82
   * - second pass: move, mean and worst
     - 19.1 um, 43.6 um
     - 29.7 um, 76.5 um
   * - SRAM inputs left without a diode, driven by a tie cell
     - 2,122
     - 2,122

The four SRAM pins of the fault report each have a diode on their net
within 28 to 37 um in both final databases, except the drop's
``u_prob_store.g_memory[1]`` ``A_ADDR[1]``, which a buffer 15 um away
drives.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - route-26
     - pr-18
   * - setup after repair at global route (flow's estimate)
     - -0.008 ns
     - -0.028 ns
   * - core_clk clock splits, balancing buffers at global route
     - 3, 195
     - 4, 113
   * - detailed-routing violations, by iteration
     - 16,376, 2,620, 2,266, 353, 281, 270, 253, 195, 160, 144, 111, 72,
       57, 57, 46, 41, 41, 165, 101, 77, 71, 66, 66, 61, 39, 55, 24, 18, 18, 0
     - 17,716, 2,818, 2,274, 199, 152, 77, 33, 33, 30, 30, 30, 25, 25, 25,
       25, 20, 39, 32, 32, 30, 30, 2, 2, 0
   * - antenna rounds of detailed routing
     - 205, 33, 12, 0 and 36, 2, 0
     - 254, 11, 4, 0
   * - setup / fast hold before the ECO (flow's extraction)
     - -0.028 / +0.013 ns
     - -0.163 / +0.015 ns
   * - setup / fast hold after the ECO (flow's extraction)
     - +0.196 / +0.073 ns
     - +0.014 / +0.025 ns

The base's detailed routing took 30 iterations to reach 0, against 14 for
route-22. At iteration 15 its 41 violations all lay over probability table
copy 1 (x 2302 to 2331 um, y 521 to 637 um): shorts with the SRAM's
supply pins on Metal4, where signal nets that cross the macro on TopMetal1
drop to the lower layers.

Sign-off
--------

The base's run was made at 793ad6d and the drop's at a851d4a, each with
``-j 5 --record``; the drop's started while the base's was in its last
checks. Their verdicts::

    SIGNOFF FAIL tenc (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record
        fail power_mw: 43.62 (at most 43.5)
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-22
     - route-26
     - pr-15
     - pr-18
   * - power (mW, goals 43.5 and 45.5)
     - 43.422
     - 43.620
     - 45.455
     - 45.379
   * - clock network power (mW)
     - 14.868
     - 15.050
     - 15.134
     - 15.040
   * - sequential / combinational / macro power (mW)
     - 18.570 / 6.608 / 3.375
     - 18.564 / 6.624 / 3.381
     - 20.172 / 6.775 / 3.375
     - 20.177 / 6.779 / 3.382
   * - setup / hold slack (ns)
     - +0.295 / +0.091
     - +0.384 / +0.084
     - +0.300 / +0.022
     - +0.217 / +0.044
   * - sign-off's clock skew figure (ns)
     - not read
     - 0.272
     - 0.372
     - 0.350
   * - cell area (um2)
     - 1,059,120
     - 1,065,359
     - 1,135,830
     - 1,142,691
   * - static IR drop
     - 0.12%
     - 0.11%
     - 0.17%
     - 0.18%

The diodes themselves draw nothing in the power report; the base's rise is
in its clock network. The route-22 and pr-15 figures are those of the
previous record (``runs/route-22.rst``, ``doc/power.rst``).

The own checks of ``make signoff`` ran after each sign-off run, with its
target lists, and both final databases were still those that sign-off
read. All passed but these two of the base:

- ``make spare_report``: worst reach 282.3 um at ``fanout5840`` (mean
  90.7 um) against 160 um.
- ``make antenna_strict``: two flop inputs over the rule (below).

From their logs (``check_final`` of route-26, then ``pr_check_final`` of
pr-18, and ``make power_states`` of each)::

    PASS final utilization 52.8%, 1.8 points over the 51% outline, at most 60%
    PASS core_clk skew 0.288 ns at most 0.40 ns
    PASS core_clk insertion delay 3.848 ns at most 4.0 ns
    PASS fabric_clk skew 0.149 ns at most 0.40 ns
    PASS final utilization 56.7%, 5.7 points over the 51% outline, at most 60%
    PASS core_clk skew 0.371 ns at most 0.40 ns
    PASS core_clk insertion delay 3.787 ns at most 4.0 ns
    PASS fabric_clk skew 0.271 ns at most 0.40 ns
    POWER idle total_mw 18.963        (base)
    POWER traffic total_mw 21.341     (base)
    POWER idle total_mw 18.633        (drop)
    POWER traffic total_mw 21.515     (drop)

The worst clock-gate enable paths (``make gate_paths``, ``make
pr_gate_paths``) are +0.756 ns and +0.528 ns, both from the core reset to
search lane 0's gate.

Strict antenna check
--------------------

``make antenna_strict`` took 16 minutes on route-26's GDS at 4 threads.
It passed pr-18's GDS with no item. On route-26 it found the six gate
polygons of one RESET_B input at 202.4 (first over the rule on Metal3) and
those of another at 200.2 (on Metal5)::

    /work/main/build/own_checks/antenna/tenc/antenna.lyrdb: 12 gates break a rule (48 items)
      first broken at Ant.b_Metal3: 6
      first broken at Ant.b_Metal5: 6

The polygons lie inside ``u_spill_queue.write_addr[1]`` and
``g_encoder[3].u_bool_encoder.u_fetch.request_address[4]``, both
``sg13g2_sdfrbpq_1``, whose RESET_B has six gate fingers (0.3276 um2 in the
cell LEF). Both nets, ``tie_net_19`` and ``tie_net_412``, come from a
tie-high cell with eight flops on it. No SRAM pin is over the rule in
either revision. ``make antenna_strict_bad`` failed its damaged case and
passed its mended one in the same run.

Not done
--------

- No single ``make signoff`` ran on these commits. A clean clone of 2187a7f
  rebuilt the base into an empty folder at 8 threads: its synthesis,
  placed and tree databases equal route-26's byte for byte, and its
  global-route database, though not byte-equal, writes the same DEF and
  guides, with the same log. Its routed database equals route-26's byte
  for byte. Its ECO and final databases were not compared, and the drop
  was not rebuilt from a clean clone.
- The cause of the base's higher clock power was not found. The diodes go
  in after the clock tree, but the first pass, replayed on route-26's tree
  database in a session of its own, made detailed placement move only 24
  other cells (mean 6.0 um, worst 17.5 um) and no flop or clock buffer.
  The global route and the balancing that follow differ from route-22's
  (3 clock splits and 195 balancing buffers, against 2 and 214), and the
  clock power was not broken down by net.
- The two tie nets over the rule were not mended: a diode beside each
  RESET_B of a tie net, or a tie cell for fewer flops, would change the
  layout, and with it the views that sign-off compares, and there was no
  time for another build.
- ``make hold_cells`` was not run on route-26.
