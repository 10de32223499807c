Release run 65 (release 1.2)
============================

Run 65 was ``make signoff`` on a clean checkout of commit de25de1 with an empty build folder at 8 threads, started
at 02:29 and done at 05:46 (3 h 17 min); run 64's last project checks shared the machine with it until about 03:30.
It built both levels to GDS with their ECO stages, and no step failed:

.. code-block:: text

   PASS lane layout: 
   PASS signoff nolina_lane: SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS lane hot-spot cases: PASS tests/cases/eco_share_rule.txt: finds what it must
   PASS lane eco: 
   PASS signoff nolina_lane_eco: SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS top layout: 
   PASS signoff nolina_vrs: SIGNOFF OPEN nolina_vrs (not signed off): 29 passed; open: ir, record; not applicable: frozen, antenna, rebuilt
   PASS top eco: 
   PASS signoff nolina_vrs_eco: SIGNOFF OPEN nolina_vrs_eco (not signed off): 30 passed; open: ir, record; not applicable: antenna, rebuilt
   PASS lane floorplan targets: 
   PASS top floorplan targets: 
   PASS lane clocks: PASS skew: 38.9 ps between registers, limit 60
   PASS top clocks: PASS balance: top registers 261.2 ps, lane registers 251.0 ps, apart by 10.3, limit 30
   PASS lane clock gating: PASS gated_share: 99.5% of 2187 flops behind 98 gates, limit 90%
   PASS top clock gating: PASS gated_share: 99.0% of 2141 flops behind 102 gates, limit 80%
   PASS lane clock gating cases: PASS tests/cases/gating_logic_clock.tcl: FAIL trace: 1 of 2285 clock pins not traced to a gate or a clock port
   PASS top clock gating cases: PASS tests/cases/gating_logic_clock.tcl: FAIL trace: 1 of 2243 clock pins not traced to a gate or a clock port
   PASS lane idle power: PASS idle_power: 0.683 mW, 25.4% of release 1.1's 2.684 mW, limit 1.342 mW (50%)
   PASS top idle power: PASS idle_power: 0.892 mW, 33.6% of release 1.1's 2.656 mW, limit 1.328 mW (50%)
   PASS lane scan, reset and bist: PASS data opd_b known in 3149 cycles
   PASS top scan, reset and bist: PASS data reg_rdata known in 4631 cycles
   PASS flat timing: 
   PASS ir in context: PASS
   PASS ir maps: 

Two clean runs came just before it, and what they found is why the release commit is de25de1:

- Run 64, a clean ``make signoff`` of 06ee80f, the first commit whose shift mode holds ``scan_en`` on the scan
  flops' SE pins instead of the port (``shift_mode_clock_gates.rst``). Its lanes were those of runs 59 and 61 to the
  figure, but their ``record`` failed, since the new case analysis moved two recorded figures: exceptions 2 to 4 and
  timed endpoints 12,056 to 12,154 (shift mode now times the gated registers). Both lanes were run again with
  ``--record`` on run 64's build, and the file was committed (9898f75). Its top failed ``slack`` in shift mode:
  ``scan_en to u_regport.u_held_gate.u_icg_0/SE``, -3.50 ns at SS on 3 of 6,090 endpoints. With the gates' SE pins
  free, the register port's three gates on ``reg_clk`` saw the ``scan_en`` port, whose budget counts from ``clk``,
  as a ``clk`` to ``reg_clk`` crossing bounded by one core period. de25de1 disables those three gates' SE checks in
  shift mode, as the constant would; with it, ``signoff run --only slack,sdc,constrained,exceptions`` on run 64's
  top passed (setup +10.2 ps, hold +4.9 ps). Every project check of run 64 passed, flat timing in both modes among
  them.
- A clean run of 9898f75, stopped after its lanes had signed off (SIGNOFF PASS, 29 and 30 checks), once run 64's top
  showed the crossing.

Neither change touches the flow's own reading of the constraints (it reads them without a mode), and run 65's
lane and top figures equal run 64's and run 63's: power, cell area, wire length and the slack in ``func``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - nolina_lane
     - nolina_lane_eco
     - nolina_vrs
     - nolina_vrs_eco
   * - verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - OPEN (ir, record), 29 checks pass
     - OPEN (ir, record), 30 checks pass
   * - setup at SS
     - +23.8 ps
     - +24.1 ps
     - +10.2 ps
     - +10.5 ps
   * - hold at FF
     - +8.1 ps
     - +9.4 ps
     - +4.9 ps
     - +8.6 ps
   * - IR drop, worse rail
     - 0.63%
     - 0.45%
     - 2.29% (tool)
     - 2.29% (tool)
   * - power in the virus window (limit)
     - 17.465 mW (18.2)
     - 17.469 mW (18.2)
     - 76.319 mW (81.5)
     - 76.320 mW (81.5)
   * - die area (limit)
     - 8,700 um2 (8,700)
     - 8,700 um2
     - 78,378 um2 (78,500)
     - 78,378 um2
   * - cell area
     - 2,257.5 um2
     - 2,258.6 um2
     - 2,285.9 um2
     - 2,286.1 um2

The top's ECO stage
-------------------

Release 1.1's top ECO gave away 5.7 ps of setup for 2.6 ps of hold (45 cells, 842 nets rerouted,
``top_eco_incremental.rst``). Since then the stage routes the changed nets incrementally, repairs hold only to the
margin kept in hand, and leaves clock gate leaves alone (``repair_clock_sinks``). Its report on run 65:

.. code-block:: text

   signoff SS setup 6.3 ps hold 13.9 ps
   signoff FF setup 235.2 ps hold 3.2 ps
   signoff tns 0.0 ps
   signoff slew violations 0 capacitance 0
   signoff VDD drop 10.597 mV, 1.514%
   signoff VSS drop 9.955 mV, 1.422%
   hot spot 1 at (206.550, 69.390) um: VDD 10.597 mV, 89% of the share, 5.5 times the median of 1.913 mV within the radius (FILLER_256_3824), rule local and share, 80 points on VDD and VSS
   hot spots 1
   clock sinks buffered 0
   moved clkbuf_3_5__f_clk (BUFx12_ASAP7_75t_L) from (206.172, 69.120) to (206.172, 68.310) um
   clock cells moved 1
   cells added 2 resized 2 moved 1
   straps added 1, shapes 174
   strap pair at x 208.558 um, y 65.169 to 76.641 um, vias VDD 21 to rails, VDD 2 to M6, VSS 21 to rails, VSS 2 to M6
   nets rerouted 38
   nets to route 60
   eco SS setup 6.5 ps hold 16.3 ps
   eco FF setup 235.4 ps hold 8.2 ps
   eco tns 0.0 ps
   eco slew violations 0 capacitance 0

The flow's own reading before and after is on its repaired estimate; sign-off read the top at +10.2 ps setup and
+4.9 ps hold before the ECO and +10.5 ps setup and +8.6 ps hold after it, so no setup was traded for hold.

The outline
-----------

The clock-gated freeze's cells, taps and macros took 4,541 um2 at global route; at 54% that is a die 88.1 um high
at the 100 um width, which the locked die area of 8,700 um2 caps at 87 um (specification, floorplan section). The
width stays, since the south edge carries the 552 bus and operand pins and the macro row its four pairs with their
channels. The routed lane of run 65 measures 54.9% (limit 53% to 55%), the top's box 430.06 x 182.25 um (78,378 um2)
with the notch free (``make handoff``'s abstract check).

Project checks and records
--------------------------

Every step of the run passed (above): clock gating 99.5% of the lane's flops behind 98 gates and 99.0% of the top's
behind 102, with the bypassed-gate cases failing; idle power 0.683 mW (lane, 25.4% of release 1.1's 2.684 mW) and
0.892 mW (top, 33.6% of 2.656 mW); flat timing in both modes at SS and FF (func SS setup +13.6 ps, hold +16.3 ps, FF
hold +8.6 ps, every one of 10,923 register clock pins clocked, wakeup clocks 24.1 and 14.6 ps apart); IR in context
1.03% VDD and 1.35% VSS, the top's cells 1.02% and 1.09%. After the run, on its build: ``make test-ir`` 4 passed, 0
failed; ``make handoff`` wrote 22 files and passed the abstract's check (430.056 x 182.25 um, notch free);
``make test-flat`` with the late-grant case of 2eb771d (every select register late) failed each of its
three cases as it must (the case in de25de1 itself, only the entries' valid registers late, failed on slack but not
on the clock difference, 24.1 ps, since the worst wakeup path ends at a pointer register).

What the release run does not meet: the top's sign-off was OPEN on ``record`` as well as the 'tool:' IR rows, since
the top's recorded figures were release 1.1's and can only be recorded from a build of the release; and the top's
hold before its ECO is +4.9 ps at FF, 0.1 ps under the +5 ps kept in hand (after the ECO +8.6 ps).

``runs/signoff.csv`` holds the lanes' figures from run 64's build (equal to run 65's: every lane figure of run 65
matched them, which its ``record`` checks passed on) and the top's from run 65's build, recorded with ``--record``
after the run, each level in a folder of its own.

With the top's figures recorded (e35f7cc), ``signoff run`` of both top levels on run 65's build, each in a folder of
its own at 7 threads, gave ``SIGNOFF OPEN nolina_vrs (not signed off): 30 passed; open: ir`` and ``SIGNOFF OPEN
nolina_vrs_eco (not signed off): 31 passed; open: ir``: the 'tool:' IR rows alone, as release 1.1's top was.
