Release run 42
==============

``make signoff`` ran on a clean checkout of commit 369ec80 with an empty build folder at 8 threads. It took 2 h 36
min. Every step passed but flat timing:

.. code-block:: text

   PASS signoff nolina_lane: SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS lane hot-spot cases: PASS tests/cases/eco_share_rule.txt: finds what it must
   PASS signoff nolina_lane_eco: SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff nolina_vrs: SIGNOFF OPEN nolina_vrs (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
   PASS signoff nolina_vrs_eco: SIGNOFF OPEN nolina_vrs_eco (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
   PASS lane floorplan targets, top floorplan targets, lane clocks, top clocks
   PASS lane scan, reset and bist: PASS data opd_b known in 3149 cycles
   PASS top scan, reset and bist: PASS data reg_rdata known in 4631 cycles
   FAIL flat timing: SS func: FAIL setup slack -1.7 ps
   PASS ir in context, ir maps

The lane's netlists, before and after its ECO, are bit-identical to run 40's, and the top's to run 43's (the same
commit in the working build folder, ``top_clock_balance.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - nolina_lane
     - nolina_lane_eco
     - nolina_vrs
     - nolina_vrs_eco
   * - setup at SS
     - +31.4 ps
     - +25.8 ps
     - +19.6 ps
     - +19.6 ps
   * - hold at FF
     - +9.5 ps
     - +9.6 ps
     - +9.5 ps
     - +10.0 ps
   * - IR drop, worse rail
     - 0.677%
     - 0.447%
     - 2.28% (tool)
     - 2.28% (tool)
   * - cell area
     - 2,303.0 um2
     - 2,303.9 um2
     - 2,423.0 um2
     - 2,423.5 um2
   * - power in the virus window
     - 19.9 mW
     - 19.9 mW
     - 88.2 mW
     - 88.2 mW

The lane's ECO cleared its three hot spots as in run 40. The top's ECO found no hot spot and added 6 hold buffers.
``make ir-context`` put the whole block at 1.069% on VDD and 1.436% on VSS (limit 2.4%), and the top's own cells at
0.964% and 1.149% (limit 1.7%). The top's clock check put its registers 0.7 ps after the lanes' middle at SS and
1.6 ps before it at FF, with the lanes' clock pins 8.7 ps (SS) and 1.7 ps (FF) apart.

Flat timing
-----------

.. code-block:: text

   corner SS mode func
   setup_worst_slack_ps -1.7
   hold_worst_slack_ps 18.9
   worst_setup slack_ps -1.7 from u_select.grant_onehot[4]$_SDFF_PN0_/CLK to u_lane0/u_opd_a.bypass_bytes[3]$_SDFF_PN0_/D
   wakeup_clock_difference_ps 18.9

The wakeup clocks now stand within 18.9 ps (run 41: 42.1), and hold passes at both corners, but the issue command
into lane 0 misses by 1.7 ps (run 41: 3.4). The top's own sign-off times the same path at +26.3 ps through the lane's
SS view, whose setup arc at ``isc_group[1]`` is 193.9 ps:

.. code-block:: text

   lane alone, SS, isc_group[1] to u_opd_a.bypass_bytes[3]
   data from the pin to D, late derate          372.2 ps
   clock to the register, early derate          196.1 ps
   setup                                         43.8 ps
   setup arc with the derates                   219.9 ps
   setup arc without them                       191.9 ps
   the view                                     193.9 ps

The model's arcs carry no OCV derate, so every path that ends inside a lane is about 5% of its in-lane length more
optimistic at the top than flat. Flat timing reads the rest of the difference from the strip: the net from the top's
BUFx5 to lane 0's pin buffer carries 41.8 fF, with 62 ps of wire and a 197 ps edge at the buffer's input. The fix
belongs in the lane's views or the top's constraints (the lane arcs derated as the lane's own session derates its
paths), followed by a rebuild of the top; it was not made in this run.

IR
--

The sign-off command still feeds each lane's whole current at one terminal in its middle. The top's figures (2.20%
on VDD at ``u_lane1``, 2.28% on VSS at ``u_lane3``) equal run 41's, and a run of the command's ir check on run 41's
build with the command as now installed gave the same. The 'tool:' rows stay, and ``make ir-context`` stands in.

Records
-------

``runs/signoff.csv`` holds the figures of the top's two configurations from runs of ``signoff run --record`` on this
release's build. ``make handoff`` on the same build gathered its 22 views. ``make test-ir``, which ``make signoff``
does not run, passed 3 of its 4 cases there; ``ir_top_power_x2.txt`` no longer fails (``signoff/pending``).
