Release run 54
==============

Run 54 was ``make signoff`` on a clean checkout of commit 4a139e9 with an empty build folder at 8 threads. It took
2 h 56 min and built both levels to GDS with their ECO stages. Every step passed:

.. code-block:: text

   PASS signoff nolina_lane: SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS lane hot-spot cases: PASS tests/cases/eco_share_rule.txt: finds what it must
   PASS signoff nolina_lane_eco: SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff nolina_vrs: SIGNOFF OPEN nolina_vrs (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
   PASS signoff nolina_vrs_eco: SIGNOFF OPEN nolina_vrs_eco (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
   PASS lane floorplan targets, top floorplan targets
   PASS lane clocks: PASS skew: 25.9 ps between registers, limit 60
   PASS top clocks: PASS balance: top registers 264.0 ps, lane registers 269.7 ps, apart by -5.7, limit 30
   PASS lane scan, reset and bist; top scan, reset and bist
   PASS flat timing, ir in context, ir maps

The ``record`` check of each sign-off passed against the figures of runs 50 and 51. The four configurations were
then run with ``--record`` on run 54's build, each in a folder of its own, so that ``runs/signoff.csv`` holds run 54's
figures. ``make handoff`` on the same build wrote its 22 files and passed the abstract's check, and ``make test-ir``
ran on it (below). The open item at the top is the IR figure at the lanes' single terminals, with its 'tool:' row in
``signoff/pending`` and ``make ir-context`` standing in.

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
     - +28.6 ps
     - +26.7 ps
     - +11.9 ps
     - +6.2 ps
   * - hold at FF
     - +8.8 ps
     - +8.2 ps
     - +7.1 ps
     - +9.7 ps
   * - IR drop, worse rail
     - 0.54%
     - 0.44%
     - 2.14% (tool)
     - 2.14% (tool)
   * - cell area
     - 2,166.4 um2
     - 2,167.6 um2
     - 2,377.8 um2
     - 2,380.9 um2
   * - power in the virus window
     - 18.63 mW
     - 18.63 mW
     - 82.89 mW
     - 82.90 mW

Against runs 50 and 51, the lane lost 9.5 ps of setup (+38.1 to +28.6 ps at SS). Its old reference register was
clocked 2.3 ps late at SS (``top_port_reference.rst``), so the flow had read every input path that much worse than
sign-off did, and its repair now does less on them: global route's repair ended at +35.0 ps (run 50: +40.8), and the
worst path is now the input ``wbl_sew[1]`` into a slot's ``take_wbl`` register. The top gained 14.8 ps of setup and 6.8
ps of hold, and drew 0.14 mW more, mostly in hold buffers (1,497 at 0.12 mW, against 1,410 at 0.09 mW). The top's ECO
repaired hold to the flow's margin of 10 ps (41 cells added, 4 resized) and lost 5.7 ps of setup in rerouting 842
nets, leaving +6.2 ps, which is above the +5 ps kept in hand but closer to it than the routed top.

Project checks
--------------

.. code-block:: text

   flat timing      SS func setup +22.0 ps, hold +24.5 ps; FF func hold +8.2 ps; wakeup clocks 19.9 and 19.4 ps apart
   ir in context    VDD 1.044%, VSS 1.314%; the top's cells 1.044% and 1.099% (limits 2.4% and 1.7%)
   lane clock       248.9 ps at the latest register, skew 29.9 ps (SS)
   top clock        lane pins 6.2 ps (SS) and 6.1 ps (FF) apart; top registers +9.4 ps (SS), -5.7 ps (FF)
   check-final      lane utilization 52.0%, SLVT 9.3%; top SLVT 15.9%, 2,208 band ports
   dft              lane 8 chains, top 41 chains, 0 failed; BIST 0 failures at both levels
   make test-ir     4 passed, 0 failed; ir_top_power_x2 fails as it must again (the top's cells at twice their
                    power drop 1.813% on VDD and 1.856% on VSS, over the 1.7% share; 1.650% and 1.646% in run 51)

With ``ir_top_power_x2`` failing again, the pending row of the IR bad cases was removed, as was the row of the top's
hold margin.
