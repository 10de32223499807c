Top global routing: congestion
==============================

The first global routing of the top, after its clock tree, did not converge. After 19 of 50 extra iterations, and
13 minutes, overflow was still reported, and the run was stopped. A separate run with three iterations and
``-allow_congestion`` wrote the congestion map, summed here by region (overflow in routing tracks):

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - short leg (53 x 60 um)
     - 6,597
     - 4,665
   * - strip (12 um)
     - 3,335
     - 209
   * - over lane 0
     - 1,811
     - 3,143
   * - over lane 1
     - 4,374
     - 1,877
   * - over lane 2
     - 293
     - 136
   * - over lane 3
     - 54
     - 1,690

Over the lanes only M7 is free to the top, and it runs vertically, so every horizontal gcell there has a capacity
of 0. The router pushed nets onto the lanes because the strip and the leg were full. The cause is the area: the top's
cells took 81% of the free area after placement (``utilization_pct`` 81.2), before the clock tree and 1,820 hold
buffers were added, and the leg and the strip carry the allocation, coverage, payload and issue wires to the spine.
The floorplan needs more room in the strip and the leg before the top can be routed.

A trial with a 24 um strip (die 12 um taller) was judged at global routing from the same congestion map. Overflow in
the leg fell from 11,262 to 34 tracks and in the strip from 3,544 to 750, but the total rose from 28,184 to 117,075,
nearly all of it over the lanes. That trial still placed ``buffer_ports`` buffers on the ports that join the lanes'
south pins at the die edge, and the legaliser moved them north of the lanes, so their nets crossed the lanes where
the top has no horizontal layer. Those ports must stay unbuffered. Without ``buffer_ports`` only 24 of the 2,208
south lane pins reach a cell, 12 of them north of the lanes.
