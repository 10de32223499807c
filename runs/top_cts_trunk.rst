Top clock tree: trunk to the lanes
==================================

The top's ``clk`` feeds its own registers, 16 clock gates, two mask macros and the four lanes' ``clk`` pins.

First run
---------

``clock_tree_synthesis`` was given the lanes as macro sinks, with the Liberty insertion delay that the placed lane's
model states, so that it would balance the top's registers against the lanes' registers. It read the lanes' clock
pins as 1,138 fF loads (the lane's ideal clock net, since that model was written before the lane's tree existed) and
a 458 ps insertion delay:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 20 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 739 delay buffers
   tree SS setup -2083.8 ps hold -1901.3 ps
   lane pin u_lane1/clk 4064.6
   clk n=2064 min 5763.0 mean 5784.2 max 5845.8

The lanes' pins arrived 4.1 to 4.3 ns after the port, and the top's registers were delayed to 5.8 ns to match.

Fix
---

The tree builder now sees only the top's registers and clock gates. The lanes' pins are driven by a trunk of BUFx12
cells along the strip: a root above the spine and one buffer halfway between each near and far lane, so that the
wire is the same to all four pins. The two sides are then balanced by BUFx4 cells at the root of whichever is early
(the top's register tree or the trunk), one at a time, until the top's mean register arrival lies within 12 ps of the
lanes' pin arrival plus the insertion delay from the lane's slow Liberty. The top is built on the views of the routed
lane, whose clock pin is the input of one buffer.

Result
------

On the routed lane's views (clock pin 2.3 fF, insertion 153 ps rise at SS), the trunk alone put the lanes' registers
at 348.7 ps and the top's at 337.1 ps, so no balancing buffer was needed. Before repair the top read -218.2 ps setup
(clock gate enables in the payload, whose gates sit near the root) and -97.1 ps hold (SS). Repair inserted 1,820 hold
buffers and ended at -13.6 ps setup (``u_lane3/test_mode``) and 17.8 ps hold at SS, 9.1 ps hold at FF.

A trial with a 24 um strip showed a fault in the balancing loop. The first BUFx4, put behind the port in front of
the top's trees, moved the lanes' registers from 377.5 to 298.5 ps and the top's only from 340.8 to 338.1 ps,
because the port's net, driven by the SDC's BUFx2 through a long wire, lost most of its load. The port now drives a
single BUFx12, and the trees and the trunk hang on its output, so that a balancing buffer on one side changes only
that side.
