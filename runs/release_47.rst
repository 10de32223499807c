Release run 47
==============

``make signoff`` ran on a clean checkout of commit b32f65b with an empty build folder at 8 threads. It took 2 h 38
min. Every step passed, and the top ends OPEN on the 'tool:' IR row alone, before and after its ECO:

.. code-block:: text

   PASS signoff nolina_lane: SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS lane hot-spot cases: PASS tests/cases/eco_share_rule.txt: finds what it must
   PASS signoff nolina_lane_eco: SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff nolina_vrs: SIGNOFF OPEN nolina_vrs (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
   PASS signoff nolina_vrs_eco: SIGNOFF OPEN nolina_vrs_eco (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
   PASS lane floorplan targets, top floorplan targets
   PASS lane clocks: PASS skew: 21.7 ps between registers, limit 60
   PASS top clocks: PASS balance: top registers 268.8 ps, lane registers 268.5 ps, apart by 0.3, limit 30
   PASS lane scan, reset and bist: PASS data opd_b known in 3149 cycles
   PASS top scan, reset and bist: PASS data reg_rdata known in 4631 cycles
   PASS flat timing, ir in context, ir maps

The design files of b32f65b are those of 45c880a, whose working build was run 45 (``lane_view_derate.rst``). Run 46,
a release run of 45c880a, reached the same figures up to the top's sign-off, and the machine was replaced during its
top ECO stage, so the rest of it was never read. The lane's figures below equal release run 42's, since the lane has
not changed since run 40. The top's global route (+7.6 ps SS, +8.9 ps FF after repair), sign-off and ECO equal run
45's.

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
     - +9.5 ps
     - +9.6 ps
   * - hold at FF
     - +9.5 ps
     - +9.6 ps
     - +6.1 ps
     - +5.6 ps
   * - IR drop, worse rail
     - 0.677%
     - 0.447%
     - 2.28% (tool)
     - 2.28% (tool)
   * - cell area
     - 2,303.0 um2
     - 2,303.9 um2
     - 2,376.1 um2
     - 2,376.3 um2
   * - power in the virus window
     - 19.9 mW
     - 19.9 mW
     - 88.1 mW
     - 88.1 mW

The lane's ECO cleared its three hot spots with 9 clock cells moved and 3 strap pairs, as in run 42. The top's ECO
found no hot spot and added 3 cells and resized one. Against run 42, the top's setup is 10.1 ps lower and its hold at
FF 3.4 ps lower, as in run 45: the worst setup is the output ``dsp_rfbusy[22]`` (+9.5 ps, registers +19.7 ps) and the
worst hold the input ``msk_data[7]`` (+6.1 ps). Both are the top's own paths, and the paths into the lanes, which the
lane's views now time with the derated check values of the lane's own session (``lane_view_derate.rst``), do not
bind.

``make ir-context`` put the whole block at 1.065% on VDD and 1.433% on VSS (limit 2.4%), and the top's own cells at
0.964% and 1.144% (limit 1.7%). The top's clock check put its registers 7.6 ps after the lanes' middle at SS and 0.3
ps after it at FF, with the lanes' clock pins 4.9 ps (SS) and 7.6 ps (FF) apart.

Flat timing
-----------

.. code-block:: text

   corner SS mode func
   setup_worst_slack_ps 17.6
   hold_worst_slack_ps 23.2
   worst_setup slack_ps 17.6 from u_lane3/g_entry[2].g_used.u_b.hit$_SDFF_PN0_/CLK to u_select.g_entry[0].valid$_SDFFE_PN0P_/D
   wakeup_clock_difference_ps 22.3
   corner FF mode func
   hold_worst_slack_ps 9.6
   wakeup_clock_difference_ps 5.3

Flat timing passes at SS and FF in both modes. The issue command into lane 0, which missed by 1.7 ps in run 42, is no
longer the worst path; the worst is now the wakeup from lane 3 into the select, at +17.6 ps. The wakeup clocks stand
within 22.3 ps at SS (limit 30).

IR
--

The sign-off command still feeds each lane's whole current at one terminal in its middle: 2.19% on VDD at
``u_lane1`` and 2.28% on VSS at ``u_lane3``, as in runs 41 and 42. The 'tool:' rows stay, and ``make ir-context``
stands in. The IR maps in ``doc/images`` are this run's (``make ir-maps``), with these worst points:

.. list-table::
   :header-rows: 1

   * - Map
     - VDD before the ECO
     - VDD after
     - VSS before the ECO
     - VSS after
   * - lane alone
     - 4.74 mV (0.677%), ``clkbuf_macro_1``
     - 3.03 mV (0.433%)
     - 3.49 mV (0.499%), ``clkbuf_macro_7``
     - 3.13 mV (0.447%)
   * - top, the command's model (tool)
     - 15.36 mV at ``u_lane1``
     - 15.36 mV
     - 15.97 mV at ``u_lane3``
     - 15.97 mV
   * - top with the lanes' grids in place
     - 
     - 7.45 mV (1.065%)
     - 
     - 10.03 mV (1.433%)

The context map is drawn after both ECOs only.

Records
-------

``runs/signoff.csv`` holds the figures of the top's two configurations from runs of ``signoff run --record`` on this
release's build, and ``make handoff`` gathered the views there. ``make images`` drew the layout pictures from this
build. ``make test-ir``, which ``make signoff`` does not run, passed 3 of its 4 cases there; ``ir_top_power_x2.txt``
still does not fail (``signoff/pending``).
