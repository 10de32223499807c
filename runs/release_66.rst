Release runs 66 and 67 (register port repair)
=============================================

Run 66 was ``make signoff`` on a clean checkout of commit d3afdb6 (the register port's repair) with an empty build
folder at 8 threads, started at 17:09 and done at 20:43 (3 h 34 min); CI, a copy of its top's ECO and that copy's
``drc`` check shared the machine with it. The lane's RTL is the freeze's, and both lanes came out equal to run 65
in every figure. The top was synthesized and laid out again from the changed RTL.

.. code-block:: text

   PASS lane layout:
   PASS signoff nolina_lane: SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS lane hot-spot cases: PASS tests/cases/eco_share_rule.txt: finds what it must
   PASS lane eco:
   PASS signoff nolina_lane_eco: SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS top layout:
   FAIL signoff nolina_vrs: SIGNOFF FAIL nolina_vrs (not signed off): 28 passed; failed: drc, record; open: ir; not applicable: frozen, antenna, rebuilt
   PASS top eco:
   FAIL signoff nolina_vrs_eco: SIGNOFF FAIL nolina_vrs_eco (not signed off): 29 passed; failed: drc, record; open: ir; not applicable: antenna, rebuilt
   PASS lane floorplan targets:
   FAIL top floorplan targets: PASS layers: signals to M7, supply to M9;
   PASS lane clocks: PASS skew: 38.9 ps between registers, limit 60
   PASS top clocks: PASS balance: top registers 269.5 ps, lane registers 256.4 ps, apart by 13.2, limit 30
   PASS lane clock gating: PASS gated_share: 99.5% of 2187 flops behind 98 gates, limit 90%
   PASS top clock gating: PASS gated_share: 99.0% of 2142 flops behind 106 gates, limit 80%
   PASS top idle power: PASS idle_power: 1.002 mW, 37.7% of release 1.1's 2.656 mW, limit 1.328 mW (50%)
   PASS top scan, reset and bist: PASS data reg_rdata known in 4631 cycles
   PASS flat timing:
   PASS ir in context: PASS
   PASS ir maps:

(The lane's idle power, scan, reset, BIST and clock gating cases passed as in run 65 and are left out above.)

Three failures
--------------

The deck found one marker in the top, the same before and after the ECO stage:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1380 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
           end-cap : 23nm' at (141.91, 106.01) in nolina_vrs; stock blocks have none

The VIA12 of ``clk_delay_4_26`` at (141.921, 106.029) um, the pin access of a clock delay cell in the strip, stands
corner to corner with a cut of the rail's V1 row below it. The router's technology LEF has no such rule, so nothing
in the flow sees it. The ECO stage read only the drop maps and parasitics, so it left the marker. The stage now
reads the rules that the run's ``drc`` failed from its ``report.json``, takes their markers from
``drc/violations.txt``, reroutes the nets with shapes within 0.1 um of each marker, and keeps the router off the
marker's cut layer 30 nm around it while it routes (3cdbefb). On a copy of run 66's top the stage rerouted 43 nets
(35 before), left no VIA12 within 120 nm of the marker, and ``signoff run --only drc,routing`` of the ECO level
passed.

The top's ``record`` failed on the figures that the repair moved: synthesis gave 12,726 cells against 11,873 (the
changed register port and reset logic are a few cells, and ABC maps the flat top differently around them), cell
area 2,368.3 um2 against 2,285.9, excepted endpoints 476 against 480 (the reply registers lost their reset). The
top's figures were recorded with ``--record`` from this build, each level in a folder of its own.

``make check-final`` on the top failed the band target on 5 of its 2,208 bus and operand port buffers, 2.07 to 2.22
um from their pin against 2.0 um. At x 23 and 252 um the band's lowest rows also hold hold buffers and upsized input
buffers, and legalization pushed the port buffers aside. The ports' budgets pass at sign-off, so it stands as a row
of ``signoff/pending``.

Run 67: the ECO stage again on run 66's build
---------------------------------------------

``make LEVEL=nolina_vrs eco-layout`` of 3cdbefb on run 66's build, then ``signoff run signoff/nolina_vrs_eco.toml
--record``, ``make LEVEL=nolina_vrs dft clock-gating test-clock-gating idle-power``, ``make flat-timing ir-context
ir-maps handoff test-ir test-flat``. The ECO's report:

.. code-block:: text

   signoff SS setup 13.5 ps hold 19.2 ps
   signoff FF setup 243.6 ps hold 4.6 ps
   hot spot 1 at (206.550, 70.470) um: VDD 10.348 mV, 87% of the share, 4.9 times the median of 2.119 mV within the radius (FILLER_259_3824), rule local and share, 68 points on VDD and VSS
   moved clkbuf_3_5__f_clk (BUFx12_ASAP7_75t_L) from (206.172, 70.470) to (206.172, 69.660) um
   cells added 5 resized 0 moved 1
   deck marker V1.S.2 at 141.908 105.997
   deck markers 1, cut keep-outs 1
   nets rerouted 43
   eco SS setup 13.4 ps hold 19.1 ps
   eco FF setup 243.5 ps hold 6.2 ps

and its sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1402 s
   OPEN  ir           0 of 2 items passed, 601 s
   SIGNOFF OPEN nolina_vrs_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - nolina_lane
     - nolina_lane_eco
     - nolina_vrs
     - nolina_vrs_eco, run 66
     - nolina_vrs_eco, run 67
   * - verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - FAIL (drc, record), 28 pass
     - FAIL (drc, record), 29 pass
     - OPEN (ir), 30 pass
   * - setup at SS
     - +23.8 ps
     - +24.1 ps
     - +16.7 ps
     - +6.0 ps
     - +16.4 ps
   * - hold at FF
     - +8.1 ps
     - +9.4 ps
     - +4.6 ps
     - +4.0 ps
     - +4.0 ps
   * - power in the virus window
     - 17.465 mW
     - 17.469 mW
     - 76.505 mW
     - 76.505 mW
     - 76.505 mW
   * - cell area
     - 2,257.5 um2
     - 2,258.6 um2
     - 2,368.3 um2
     - 2,368.7 um2
     - 2,368.7 um2

Run 65's top had +10.2 ps setup and +4.9 ps hold before its ECO and +10.5 and +8.6 after it, at 76.319 mW. Run 66's
ECO read +6.0 ps of setup on the feedthrough from ``wba2_sew[1]`` to ``u_lane2/wba_sew[1]``, and run 67's, which
rerouted 8 nets more at the marker, +16.4 ps on the same path; the cause of that difference was not traced. The hold after the ECO,
+4.0 ps on ``dsp_uop[27]`` into dispatch place 1, is an input's hold against sign-off's reference register, which
the flow reads 2 ps better (+6.2), so the ECO, which repairs below its 6 ps margin, did not touch it.

Project checks on run 67's ECO: flat timing in both modes (func SS setup +18.3 ps, hold +19.2 ps, FF hold +6.2 ps,
10,924 register clock pins clocked, wakeup clocks 17.0 ps at SS and 12.1 ps at FF apart); IR in context 1.028% VDD
and 1.356% VSS, the top's own cells 0.886% and 1.095%; scan (41 chains, 79 flops on ``reg_clk``), four-state reset
and BIST of all 34 macros pass; clock gating 99.0% of 2,142 flops behind 106 gates with both bad cases failing;
idle power 1.002 mW (37.7% of release 1.1's); ``make handoff`` 22 files with the abstract check passing; ``make test-flat``: each of its three cases fails as it
must. ``make test-ir`` gave 3 passed, 1 failed: ``tests/cases/ir_top_power_x2.txt``, which doubles the top's power,
no longer fails the top's share (1.591% VDD and 1.453% VSS in the top's cells against 1.7%), since the top's own cells
drop 0.886% and 1.095% in run 67 against 1.020% and 1.092% in run 65; the four-times case still fails. The case stays
as it is, and its row is back in ``signoff/pending``.

With the records and pending rows committed (c8e67d3), ``signoff run`` of both top levels on this build, each in a
folder of its own at 7 threads, gave ``SIGNOFF OPEN nolina_vrs (not signed off): 29 passed; open: ir, drc`` and
``SIGNOFF OPEN nolina_vrs_eco (not signed off): 31 passed; open: ir``, with ``record`` passing at both.

Not run: a clean ``make signoff`` of a commit that holds both the ECO stage's marker step and the top's records.
