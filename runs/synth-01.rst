synth-01: first cell counts and the number of search lanes
==========================================================

The whole RTL was synthesized to the slow IHP library as soon as it
elaborated, with two search lanes as planned. The plan sizes the block at
about 30,000 placed instances.

.. list-table::
   :header-rows: 1

   * - part
     - cells, two lanes
     - cells, one lane
   * - tenc_search (lanes, report pass)
     - 22,443
     - 12,416
   * - four boolean encoders
     - about 15,500
     - about 15,500
   * - front end, count units, queues, packer
     - about 9,450
     - about 9,450
   * - whole block
     - 49,336
     - 39,555

The search lane is large because each one holds two exact 24 x 13 bit
multiplies (about 1,700 cells each), nine divider stages and the cost tables.
No smaller form was found that keeps the specification's arithmetic exact.

We set ``SEARCH_LANES`` to 1, which comes nearest the planned size. One lane
takes 1,056 node cycles, and the bench measures 1,068 cycles of held token
port after an end-of-frame record (the goal allows 1,056 + 64). Even so the
block is about 30% over the planned instance count, and the plan's estimate
of 0.6 mm2 of placed logic is exceeded (0.91 mm2 after placement). Two lanes
placed at 58,428 and 55,862 instances with -1.80 and -2.18 ns of slack
(place-01 and place-02, working copies that were not kept).

Counts are from the yosys ``stat`` of the flow's synthesis (place-03's
netlist for one lane) and of a separate synthesis of the whole RTL with two
lanes. The placed count of one lane with scan and repair buffers is 44,595
(place-05).
