Top: clock balance between the top's registers and the lanes'
=============================================================

The top's clock check (``make LEVEL=nolina_vrs clock-report``) failed in run 41: the top's registers were clocked
31.5 ps after the lanes' registers at SS, against 30 ps. Flat timing of the same build missed the issue command into
lane 3 by 3.4 ps and put one wakeup register pair's clocks 42.1 ps apart, against the same 30 ps. Run 43 is the top
rebuilt from the clock tree at commit 369ec80 on run 40's lane after its ECO, in the working build folder at 8
threads.

Cause
-----

The top balances its register tree to the lanes' registers with a chain of BUFx4 between the port's buffer and the
tree's root. The chain stood beside the port, so its last buffer drove the root 110 um away:

.. code-block:: text

   run 41, SS, to u_select.entry_pointer[25]
   Fanout  Cap   Slew  Delay   Time
        1   0.5  10.9   22.8   93.5 ^ clkbuf_balance_1/Y (BUFx4_ASAP7_75t_L)
        2  24.3  88.9   37.6  131.0 ^ clkbuf_balance_0/Y (BUFx4_ASAP7_75t_L)
        1   0.9  16.7   74.8  205.8 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)

The chain's length is set on placement estimates in steps of about 25 ps and stops within 12 ps. Routing then moved
the top's registers about 20 ps against the lanes, and nothing corrected the balance after routing. On run 41's
build the late gap was 31.5 ps at SS and 12.2 ps at FF.

Fix
---

Each balance buffer now stands at the mean position of the loads that it takes over, so the port's BUFx12 drives the
long wire and every chain buffer drives a short net. After detailed routing, once the trunk's flavours are chosen,
the chain's buffers take the flavours (SL, R or L, same footprint, no wire touched) that bring the top's registers
closest to the lanes' registers at the worse of SS and FF, on wires extracted as sign-off extracts them. The session
holds both corners, so its early arrivals (FF) take the late derate for this step, as the clock report measures late
arrivals at each corner. The choice alone, tried on run 41's routed top, moved the gaps from 31.7 and 3.4 ps to 10.4
and -1.7 ps with all four buffers at SL.

Results
-------

.. code-block:: text

   run 43, tree step on placement estimates
   balance step 0: lane registers 425.1 ps, top registers 287.0 ps
   balance step 5: lane registers 422.6 ps, top registers 421.7 ps
   after routing, extracted
   flavours of clkbuf_trunk_west clkbuf_trunk_east clkbuf_lane_0 clkbuf_lane_1 clkbuf_lane_2 clkbuf_lane_3: L L SL SL R R
   lane clock pins before (SS): 209.9 208.8 194.3 194.3 ps, spread 15.6 ps
   lane clock pins after (SS): 203.6 202.6 207.0 207.0 ps, spread 4.4 ps
   top registers less lane registers before: 7.7 ps at SS, -10.1 ps at FF
   flavours of clkbuf_balance_0 clkbuf_balance_1 clkbuf_balance_2 clkbuf_balance_3 clkbuf_balance_4: SL SL SL SL R
   top registers less lane registers after: 2.8 ps at SS, -8.3 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 43
   * - lane clock pins, SS (clock report)
     - 173.0 to 175.2 ps
     - 203.1 to 211.8 ps
   * - top registers less lanes' registers, SS
     - +31.5 ps (fail)
     - +0.7 ps
   * - top registers less lanes' registers, FF
     - +12.2 ps
     - -1.6 ps
   * - trunk spread, SS and FF
     - 2.1 and 4.7 ps
     - 8.7 and 1.7 ps
   * - top sign-off, setup at SS and hold at FF
     - +19.3 and +8.1 ps
     - +19.6 and +9.5 ps
   * - top cell area
     - 2,384.9 um2
     - 2,423.0 um2
   * - power in the virus window
     - 88.0 mW
     - 88.2 mW

The lanes' clock pins came 28 to 37 ps later. The port's buffer now drives the long wire (25.0 to 30.0 ps), the
trunk's root sees a 33 ps edge instead of 12 (35.3 to 45.2 ps), and the router put the west arm on slower layers
(63.9 to 80.3 ps, which the trunk's flavours then matched). The top's registers moved with them, so every boundary
path keeps its balance, and the whole tree is about 30 ps longer.

The trunk's spread at SS grew from 4.4 ps after the flavour choice to 8.7 ps after the layout stage's repair round,
whose incremental route rerouted wires near the east arm; the limit is 10 ps. It is not checked again after that
round.

Flat timing of run 43 after the top's ECO, and of release run 42, which built the same netlists:

.. code-block:: text

                                      run 41              run 43
   setup, SS (issue command)          -3.4 ps, lane 3     -1.7 ps, lane 0
   wakeup clocks apart, SS / FF       42.1 / 13.2 ps      18.9 / 5.7 ps
   worst wakeup slack, SS             +48.5 ps            +27.5 ps
   hold, SS / FF                      +25.3 / +9.6 ps     +18.9 / +9.6 ps

The wakeup clocks are within their 30 ps. The wakeup paths lost slack, since the lanes' registers are no longer
clocked earlier than the top's, and the issue command still misses by 1.7 ps for a reason that the balance does not
touch (``release_42.rst``).
