Release runs 50 and 51
======================

Run 50 was ``make signoff`` on a clean checkout of commit a0a0a5a with an empty build folder at 8 threads, started
at the beginning of the release 1.1 work. Its lane is the lane of release 1.1. Every sign-off step of the lane failed
on ``record`` alone, because ``runs/signoff.csv`` still held release 1.0's figures:

.. code-block:: text

   FAIL signoff nolina_lane: SIGNOFF FAIL nolina_lane (not signed off): 28 passed; failed: record
           fail cell_area_um2: 2164.7, recorded as 2335.1 (within 46.7)
           fail power_mw: 18.611, recorded as 19.916 (within 0.398)
           fail wire_length_um: 1.2866e+05, recorded as 1.3471e+05 (within 2.69e+03)
   FAIL signoff nolina_lane_eco: SIGNOFF FAIL nolina_lane_eco (not signed off): 29 passed; failed: record

Both lane configurations were then run with ``--record`` on run 50's build (commit abcbfdd), and judged again on the
same build against the recorded file:

.. code-block:: text

   SIGNOFF PASS nolina_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nolina_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 50's top was built with the register tree in clusters of 12 without dummy loads. Its sign-off failed on hold,
-6.1 ps at FF on 22 scan paths from ``mask_write_data`` into ``u_mask.beat_data``, with 2,418 hold buffers from
global route (``power_recovery.rst``), and the run was stopped after that sign-off. Commit 936abba gave the top its
stock tree back, and run 51 rebuilt the top from its clock tree on run 50's build at 8 threads, with run 50's lanes:
the top's layout, its sign-off with ``--record``, its ECO stage, the ECO's sign-off with ``--record``, and the
project checks of ``make signoff``. The stages before the clock tree were those of run 50, whose inputs had not
changed.

A clean ``make signoff`` of the final commit has not been run; the build of release 1.1 is run 50's lane with run
51's top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS nolina_lane: 29 passed (run 50, judged again after recording)
   SIGNOFF PASS nolina_lane_eco: 30 passed (run 50, judged again after recording)
   SIGNOFF FAIL nolina_vrs (not signed off): 28 passed; failed: slack; open: ir (run 51, --record)
           fail output_setup/func/SS: -0.002861 ns (at least 0), u_select.g_entry[15].valid$_SDFFE_PN0P_/QN to dsp_rfbusy[25]
   SIGNOFF FAIL nolina_vrs_eco (not signed off): 29 passed; failed: slack; open: ir (run 51, --record)
           fail output_setup/func/SS: -0.002731 ns (at least 0), u_select.g_entry[15].valid$_SDFFE_PN0P_/QN to dsp_rfbusy[25]
   PASS lane hot-spot cases, lane eco (run 50)
   PASS lane floorplan targets: utilization 52.0%, SLVT 8.8%; lane clocks: 246.6 ps latest, skew 27.7 ps (SS)
   PASS top floorplan targets: SLVT 14.8%, 2,208 band ports; top clocks: balance +5.5 ps SS, +0.1 ps FF
   PASS lane and top scan, reset and BIST on the netlists after their ECOs
   PASS flat timing: SS func setup +22.5 ps, hold +22.7 ps; FF func hold +9.6 ps; wakeup clocks 16.3 and 8.7 ps apart
   PASS ir in context: VDD 1.02%, VSS 1.31%; the top's cells 0.97% and 1.08%
   PASS ir maps, make handoff (22 files, the top's abstract an L)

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
     - +38.1 ps
     - +36.1 ps
     - -2.9 ps
     - -2.7 ps
   * - hold at FF
     - +8.2 ps
     - +8.9 ps
     - +0.3 ps
     - +0.3 ps
   * - IR drop, worse rail
     - 0.54%
     - 0.44%
     - 2.14% (tool)
     - 2.13% (tool)
   * - cell area
     - 2,164.7 um2
     - 2,165.6 um2
     - 2,368.1 um2
     - 2,368.9 um2
   * - power in the virus window
     - 18.61 mW
     - 18.61 mW
     - 82.75 mW
     - 82.75 mW

The top's worst setup path launches from ``u_select.g_entry[15].valid``, clocked at 451.7 ps, 27 ps after the mean of
the top's registers (424.5 ps) from which the output budget of 500 ps counts, and runs 557 ps through the busy logic and
the port buffer ``output6799`` (a BUFx4f that takes 98 ps into the 10 fF load). In run 48 the worst output path,
``dsp_rfbusy[22]``, launched 29 ps after the mean with 542 ps of logic and ended at +9.5 ps. The lanes' insertion, to
which the top's tree is balanced, fell from 213 to 205 ps at SS with the lane's new tree. The ECO's repair round read
+4.4 ps on the flow's own extraction and added 10 cells, and sign-off read -2.7 ps. Neither the rest of the change
against release 1.0 nor a repair of the path was done; both are listed in ``signoff/pending``, as is the top's hold of
+0.3 ps at FF on the input ``msk_data[7]`` (+6.1 ps in release 1.0).

The cause of both was found afterwards: the flow chose the port budgets' reference register before any parasitics
were loaded, 28 ps late at SS on the wires (``top_port_reference.rst``), and release run 54 closed both.
