route-17 to route-19 and pr-11: the mended refill queue laid out again
======================================================================

After a core reset alone, the refill queue took and threw away the beat
offered in the fabric cycle right after the TLAST that closed the last open
refill partition. Its room flags, input beat register and reserve pointers
read ``drop_mode``, the registered copy of the drop decision, which still
showed drop mode in that cycle. They now read the decision itself
(``drop_mode_n``, made from registered state only), so the beat waits in
the refill port until the queue runs and is kept, and a beat in the cycle
that enters drop mode is dropped instead of written. The refill queue's
unit bench gained the case ``refill_restart`` (next frame's first beat 0 or
1 cycles after the last TLAST): it fails on the registered form
(``make units_bad``) and passes on the mended one.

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
     - detailed routing converged: 15,781 violations after the first pass, 66 at iteration 3 and 0 at iteration 13 (route-17: 2,853 at iteration 1, 449 at iteration 3, not converged); antenna repair then left 16 nets and, after one round, 1, and the next round, the post-route ECO, GDS and sign-off had not run when this record was written

The obstructions exist only inside the global-route stage and are removed
before ``grt.odb`` is written, so the later stages and the layout carry
none.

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

Not run
-------

- The sign-off of either revision, the views of the base, every own check
  that reads a final database, ``make release`` and the slot check (release
  1.0's base was rebuilt in this folder, to GDS).

``make units`` and ``make units_bad`` ran on the RTL of this change: every
unit bench passes, and the damaged queue fails as it must. ``make
flow_checks`` passed on route-17's placed database, which route-19 shares,
and ``make scan_shift`` shifted a pattern through all eight chains of its
netlist in exactly their lengths.
