Lane clock tree: macro clock pins
=================================

The lane's eight operand macros have their ``wclk`` and ``rclk`` pins taken off ``clk`` before
``clock_tree_synthesis`` and put back on the register tree afterwards, because the tree builder otherwise gives the
macros a tree of their own with its own latency.

First run
---------

Each macro's two clock pins were connected straight to the nearest register leaf net. After the tree was built, the
slow-corner timing read:

.. code-block:: text

   tree SS setup -24.5 ps hold -81.2 ps
   tree FF setup 226.5 ps hold -63.8 ps
   104.3  305.4 ^ clkbuf_leaf_73_clk_regs/Y (BUFx8_ASAP7_75t_L)
   [INFO RSZ-0046] Found 1848 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3352 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Each macro clock pin loads 25 fF (Liberty ``capacitance : 0.025`` in pF), so a leaf with two of them slowed from
34 ps to 104 ps, and its flops arrived up to 90 ps after the others (register arrivals 232 to 330 ps, mean 241 ps).
Every path into those flops then missed hold.

Fix
---

Each macro gets a BUFx12 of its own beside the nearest leaf buffer, fed by that leaf's input net, so that it sits at
the depth of the register leaves without loading them (``hang_on_leaves`` in the clock tree stage).

.. list-table::
   :header-rows: 1

   * - Slow-corner arrival (ps)
     - Min
     - Mean
     - Max
   * - ungated flops, before
     - 232
     - 241
     - 330
   * - ungated flops, after
     - 234
     - 240
     - 255
   * - gated flops, after
     - 235
     - 244
     - 262
   * - macro clock pins, after
     - 260
     - 268
     - 279

Hold before repair improved to -23.4 ps (SS) and -37.0 ps (FF), with the worst endpoints now on macro inputs
(``ren_in``, ``raddr_in``), whose Liberty hold is large. Repair with a 10 ps margin inserted 2,364 hold buffers and
ended at 7.9 ps setup and 27.9 ps hold (SS), 8.3 ps hold (FF). Most of the buffers sit on the scan paths from one
flop's ``QN`` to the next one's ``SI``, which have no logic to absorb the skew and the 5% clock derates.
