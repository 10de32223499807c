Lane views with derated check arcs, and the top's port hold budgets in the flow
==============================================================================

Flat timing failed in release run 42 by 1.7 ps at SS on the issue command into lane 0
(``u_select.grant_onehot[4]`` to ``u_lane0/u_opd_a.bypass_bytes[3]``), while the top's own sign-off read +26.3 ps on
the same path through the lane's Liberty view. Runs 44 and 45 are the top rebuilt in the working build folder at 8
threads on run 40's lane after its ECO (bit-identical to run 42's), run 44 at commit 864d0bc and run 45 at 83f01ea.

Cause
-----

``write_timing_model`` leaves the session's 5% OCV derate out of the setup and hold values that it writes for the
inputs. The top derates its own cells and wires, and the lane model's delay arcs as cell delays, but it takes a
check value as it stands, so every path that ends inside a lane was timed about 5% of its in-lane length (data and
capture clock) short. The lane's own session gives the derated value directly:

.. code-block:: text

   isc_group[1], falling, SS: data 371.9 ps from the pin, capture clock 196.0 ps, library setup 43.8 ps
   view before: setup 193.9 ps        derated path: 371.9 - 196.0 + 43.8 = 219.7 ps (+2.3 ps of the input's driver)

Fix
---

``flow/views.tcl`` now writes each input's setup and hold values again after ``write_timing_model``, from the worst
derated path that each edge of the input starts, in the same session: setup = data delay - capture clock delay +
library setup time, hold = capture clock delay + library hold time - data delay, both measured from the input
delay's edge as the model writer measures its own. Delay arcs stay as written. At the lanes, all 1,458 values are
rewritten at each corner.

.. list-table::
   :header-rows: 1

   * - Lane input and value
     - Before (run 42)
     - After (run 44)
   * - ``isc_group[1]`` setup, rise and fall, SS
     - 175.9, 193.9 ps
     - 203.2, 222.0 ps
   * - ``isc_group[1]`` hold, rise and fall, FF
     - 90.0, 90.2 ps
     - 101.8, 102.0 ps
   * - ``wbl_pos[1]`` setup, rise and fall, SS
     - 311.7, 295.9 ps
     - 345.5, 328.9 ps
   * - ``wbl_pos[1]`` hold, rise and fall, FF
     - 50.4, 63.1 ps
     - 60.3, 72.9 ps

A second fault showed at once. The top's flow reads a fixed 20 ps earlier hold budget on its inputs, because trial
run 36 had found its reference register 10.5 ps later at FF than sign-off's (with both corners in one session, the
flow takes the register nearest the mean at both corners, sign-off the one nearest the mean at each). With the
larger hold values at the lane pins, the flow then put hold buffers on bus inputs that sign-off's own budgets pass by
48 ps, and each cost about 16 ps of setup at SS on the same pins:

.. code-block:: text

   run 44, layout stage, extracted, SS
   u_lane2/wbl_pos[1] (nolina_lane)      926.94  939.18  -12.25 (VIOLATED)
      15.89  925.40 ^ hold9654/Y (BUFx12f_ASAP7_75t_SL)
      13.61  939.01 ^ input6602/Y (BUFx6f_ASAP7_75t_SL)
   [INFO RSZ-0032] Inserted 68 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The flow now measures that distance instead: its input hold budgets count from the fast corner's mean clock arrival,
as sign-off's do (``constraints/nolina_vrs.sdc``, port hold in the flow). On run 45 the flow's reference register
stood 0.4 ps before that mean at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42 (release)
     - Run 44
     - Run 45
   * - hold buffers at the clock tree step
     - 1,990
     - 
     - 1,375
   * - top, global route repaired, SS setup
     - +10.9 ps
     - -4.3 ps
     - +7.6 ps
   * - top, layout stage after its repair round, SS setup and FF hold
     - 
     - stopped (congestion)
     - +12.3 and +9.5 ps
   * - top sign-off, setup at SS and hold at FF
     - +19.6 and +9.5 ps (underated views)
     - 
     - +9.5 and +6.1 ps
   * - flat timing, worst setup at SS
     - -1.7 ps (issue command into lane 0)
     - 
     - +17.7 ps (wakeup from lane 3)
   * - flat timing, worst hold at FF
     - +9.6 ps
     - 
     - +9.5 ps
   * - wakeup clocks apart, SS and FF
     - 18.9 and 5.7 ps
     - 
     - 23.0 and 5.6 ps

In run 45's top sign-off the worst setup is the output ``dsp_rfbusy[22]`` (+9.5 ps, registers +19.7 ps), and the
worst hold the input ``msk_data[7]`` at FF (+6.1 ps). The bus inputs into the lanes pass through one port buffer each
and no longer bind at SS. The top's ECO stage on run 45 found no hot spot and added 3 cells. Its sign-off was OPEN
on the 'tool:' IR row alone (setup +9.6 ps at SS, hold +5.6 ps at FF, cell area 2,376.3 um2), and flat timing after
it passed (setup +17.6 ps at SS, hold +9.6 ps at FF, wakeup clocks 22.3 ps apart at SS and 5.3 ps at FF). The
project's other checks were not run on these builds.
