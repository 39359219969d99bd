route-17 to route-19, pr-11 and pr-12: the mended refill queue laid out again
==============================================================================

After a core reset alone, the refill queue took and threw away the beat
offered in the fabric cycle right after the TLAST that closed the last open
refill partition. Its room flags, input beat register and reserve pointers
read ``drop_mode``, the registered copy of the drop decision, which still
showed drop mode in that cycle. They now read the decision itself
(``drop_mode_n``, made from registered state only), so the beat waits in
the refill port until the queue runs and is kept, and a beat in the cycle
that enters drop mode is dropped instead of written (18f9660). The refill
queue's unit bench gained the case ``refill_restart`` (next frame's first
beat 0 or 1 cycles after the last TLAST, in three runs): it fails on the
registered form (``make units_bad``) and passes on the mended one. The
specification, interface notes and integration notes were then corrected
where they did not match the RTL, and their gaps closed (51c61fb).

The base was laid out again from the RTL (route-17) in a clone of 7921b13,
and the drop by its ECO flow from route-17's placed database (pr-11) in
the same folder. The change is in the refill queue, which all levels share
unpatched. Two faults stopped the base on the way, both from the spare
cells meeting a netlist that had moved.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage and message
     - cause
     - fix
   * - global placement, ``spare control unit frame_control: no row near
       531 651``
     - The frame control's register centroid fell over a macro, with no
       row segment of a group's width within half a pitch.
     - A control group's point is searched up to two pitches away (the
       three groups came to 120 to 140 um from the centroid).
   * - global route, ``RSZ-0074 Failed to build tree from global routes
       for pin 'spare_63_11/Q' and net 'scan_out[0]'``
     - Chain 0 ended on a spare flop, whose output had no net, so the
       stitcher hung it on the tied ``scan_out[0]`` net, which then had two
       drivers. The flow's driver check runs in ``make flow_checks``, not
       inside the stages, so the tree stage went on.
     - Every spare flop gets an output net of its own at global placement,
       as the drop's import already gave them.
   * - detailed route, 15,661 violations after the first pass, 2,853 at
       iteration 1, 449 at iteration 3, 281 at iteration 15, 532 at
       iteration 17 and 254 at iteration 18 (stopped)
     - Every violation lay over copy 1 of the probability table (macro at
       1976-2573 by 529-648 um, flush with the core's right edge). Encoder
       3's packer was placed on both sides of it, so about thirty of its
       nets cross the macro upright. The SRAM's Metal4 obstructions leave
       gaps between its supply pins, which global routing counted as
       tracks (no overflow), and detailed routing could not use them:
       shorts with VSS and the macro on Metal4, and with the grid on Metal5
       and TopMetal1.
     - Metal2 to Metal4 are blocked over every macro during global routing
       (route-19, below).

Global route over the macros
----------------------------

One net shows the fault. ``g_encoder[3].u_bool_encoder.u_packer.byte_position[1]``
has loads at y = 657 to 670 um, above copy 1, and at y = 484 to 510 um, below
it. Its route-17 guide crosses the macro on TopMetal1 from the gcell row at
511.2 um to the row at 640.8 to 648.0 um and drops to Metal5 and Metal4
there. The macro's top edge is at 647.98 um, so that gcell row lies inside
the macro but for 0.02 um, and the via stack has no room.

Each fix was judged on the guides of the first global route from route-17's
tree database (``cts.odb``), before detailed routing was started again:

.. list-table::
   :header-rows: 1

   * - run
     - global route over the macros
     - guides on Metal2 to Metal4 inside copy 1, past its pin row
     - result
   * - route-17
     - as before
     - 14 (12 on Metal4), final guides
     - detailed routing did not converge, stopped at iteration 18
   * - route-18
     - region adjustment of Metal4 to zero over each macro
     - guide counts over copy 1 equal to route-17's, congestion report
       changed only slightly (Metal4 demand 50,826 against 51,155)
     - stopped at the start of detailed routing
   * - route-18, second try
     - Metal4 obstruction over each macro box
     - congestion report equal to the region adjustment's
     - stopped during global routing
   * - trial, first global route only
     - Metal4 obstruction one gcell beyond each macro box
     - 30 (10 on each layer); the net of the example now drops to Metal2
       in the same row
     - not run further
   * - route-19
     - Metal2 to Metal4 obstructions over each macro, one gcell beyond its
       three edges without pins and one gcell short of its pin edge
     - none at the first global route (Metal5 only), no overflow
     - detailed routing converged: 15,781 violations after the first pass, 66 at iteration 3 and 0 at iteration 13 (route-17: 2,853 at iteration 1, 449 at iteration 3, not converged); SIGNOFF PASS (below)

The obstructions exist only inside the global-route stage and are removed
before ``grt.odb`` is written, so the later stages and the layout carry
none.

Route-19 to sign-off
--------------------

Route-19 was first run up to the antenna rounds, and that run ended with the
session. It was started again from its global-route database in the same
folder, with stage inputs equal in content, and repeated the first run's
counts (0 violations at iteration 13). Antenna repair then found 1 net, and
the routing after it ended with 0 violations. The post-route ECO, from the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - run
     - setup, slow (ns)
     - hold, fast (ns)
   * - route-19, before the ECO
     - -0.077
     - +0.033
   * - route-19, after the ECO
     - +0.050
     - +0.055
   * - pr-12, before the ECO
     - -0.104
     - +0.015
   * - pr-12, after the ECO
     - +0.084
     - +0.080

The drop (pr-11)
----------------

pr-11 was built by the drop's ECO flow from route-17's placed database, with
the scripts of 7921b13, and reached GDS with no routing or antenna
violation. Its detailed routing converged (0 violations at iteration 7). The flow's own extraction after the post-route ECO gave setup +0.109
ns and hold +0.059 ns at the fast corner (+0.167 ns at the slow one), from
-0.179 and -0.004 ns before it. Its views were built. It was not signed off,
because its frozen check needs the base's final database. Its global route
used the scripts before the macro blockage, so a build at the current
scripts redoes it from that stage.

The drop (pr-12)
----------------

pr-12 is pr-11 built again from its tree database with the global-route
blockage, in route-19's folder. Global routing had no overflow and +0.001
ns after repair, and detailed routing converged with 0 violations. Antenna
repair found 10 nets and then 1, and the routing after each ended with 0.

Sign-off
--------

``make signoff`` ran in that folder at 6c1317a, where the views of both
runs were committed. The flows found every stage up to date, and both
sign-off runs passed::

    SIGNOFF PASS tenc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tenc_pr: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-16 (before the mend)
     - route-19
     - pr-10 (before the mend)
     - pr-12
   * - setup, slow (ns)
     - +0.349
     - +0.295
     - +0.304
     - +0.299
   * - hold, fast (ns)
     - +0.094
     - +0.091
     - +0.095
     - +0.094
   * - power on the workload (mW)
     - 42.51
     - 43.42
     - 45.35
     - 45.46
   * - cell area (um2)
     - 1,054,080
     - 1,059,122
     - 1,132,860
     - 1,135,823
   * - synthesized cells
     - 40,068
     - 40,103
     - 42,081
     - 42,044

The own checks that followed passed but for three, and ``make signoff``
ended with status 2:

- ``pr_check_final``: the drop's core_clk register skew is 0.433 ns
  against 0.40 ns::

      core_clk arrival min 3.414 mean 3.649 max 3.847 ns, earliest g_encoder[0].u_bool_encoder.in_flight$_DFFE_PN0P_/CLK, latest g_encoder[1].u_bool_encoder.u_fetch.cache_data[39]$_DFFE_PP_/CLK
      FAIL core_clk skew 0.433 ns at most 0.40 ns

  The base has 0.348 ns. The sign-off figure of the drop's skew is 0.411
  ns. The latest flop hangs under ``clock_split_5``, the buffer that
  global routing inserted to split a slow clock net of encoder 1's gated
  tree (0.378 ns before the split). Its driver,
  ``clkbuf_4_15__f_g_encoder[1].u_bool_encoder.gated_clk_regs`` (buf_8),
  sits at (2,384.6, 514.1) um below copy 1 of the probability table, and
  the split buffer at (2,268.0, 710.6) um above it, beside its four leaves,
  so one wire of 0.222 pF crosses the macro. The two stages take 0.557 ns
  at the slow corner against about 0.35 ns on the other branches::

      1    0.222    0.178    0.199    2.964 ^ clkbuf_4_15__f_g_encoder[1].u_bool_encoder.gated_clk_regs/X (sg13g2_buf_8)
      4    0.044    0.062    0.300    3.264 ^ clock_split_5/X (sg13g2_buf_8)

  The drop's tree is pr-11's, built on its own placement, and was not
  built again. A split buffer placed halfway along the net, or a larger
  driver for it, is the likely fix, and it would change the base's
  global-route or ECO stage too, so it was not tried in this round.
- ``spare_report``: worst reach 286.1 um against 160 um (route-16: 274.6
  um), open as before.
- ``spare_report_bad``: the damaged case stopped in the database before the
  count (``ODB-0372`` on a dont_touch tie net, then ``ODB-0505`` on a spare
  flop that sits in a scan chain). The case now removes the gates and ties
  of group 30 only, and ``make spare_report_bad`` at 8333e6f on route-19
  fails on the count as it must (1,285 found, 1,300 placed).

The other own checks passed: the floorplan, final utilization and clock
arrival checks of the base, scan shift through both final netlists,
four-state, the Liberty models of both revisions (2,012 figures of each
corner agree with the flat block), the damaged abstract and SDC, the slot
check against release 1.0's base, the frozen-layout check of the drop, the
idle and 720p30 power states of both, the gate enable paths of both, every
unit bench, and each damaged case.

The idle and 720p30 figures of ``make power_states`` are 18.73 and 21.12
mW in the base and 18.75 and 21.63 mW in the drop, against 16.97 and
19.33 mW in route-15. The 91 spare flops, which no gate holds, draw 0.455
mW of it in the idle state. The rest was not analysed.

``make release`` then ran in the same folder at 8333e6f, against the
record committed at 8def473::

    SIGNOFF PASS tenc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tenc_pr: 32 passed; not applicable: levels, faults

The release runs left out the kit's extra DRC rules, as the command does
for over 10,000 cells, and density was checked in neither kind of run.

Not run
-------

- A whole ``make signoff`` from a clean checkout. Route-19 and pr-12 took
  route-17's and pr-11's databases up to the tree, and only global routing
  onward ran again, on stage inputs equal in content to those of 0322600.
- ``make equiv`` but for the refill queue's comparison with 1.0, which
  failed as it must (verification notes).

``make units`` and ``make units_bad`` ran on the RTL of this change: every
unit bench passes, and the damaged queue fails as it must. ``make
flow_checks`` passed on route-17's placed database, which route-19 shares,
and ``make scan_shift`` shifted a pattern through all eight chains of its
netlist in exactly their lengths.
