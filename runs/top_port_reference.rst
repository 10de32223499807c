Port budgets against the wrong reference register (runs 51 and 53)
=================================================================

Run 51's top failed sign-off on one output, while the flow's own figures on the same database and the same
parasitics showed 7 to 9 ps to spare:

.. code-block:: text

   eco.log (run 51, sign-off's parasitics):   signoff SS setup 6.3 ps hold 22.6 ps
                                             signoff FF setup 237.9 ps hold 8.8 ps
   sign-off of the ECO (run 51):              fail output_setup/func/SS: -0.002731 ns, ... to dsp_rfbusy[25]
                                             hold +0.3 ps FF, msk_data[7] into u_mask.beat_data[7]

Cause
-----

Every port budget counts from the register whose clock arrives nearest the registers' mean (``at_mean_arrival`` of
the command's SDC helper). Sign-off reads the extracted parasitics and then the constraints, so it measures the mean on
the wires. Every routed stage of the flow read the constraints straight after the database, before any parasitics,
and so chose the register nearest the mean of a clock tree without wires. In the top that register,
``u_select.entry_pointer[11]``, is clocked 28 ps after the SS mean once the wires are in, and every output's required
time moved 28 ps later with it. The same session on run 51's ECO database, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Reference register
     - ``dsp_rfbusy[25]`` setup, SS
     - ``msk_data[7]`` hold, FF
   * - before the parasitics (the flow until now)
     - ``u_select.entry_pointer[11]``, 425.2 ps at SS
     - +24.7 ps
     - +19.8 ps
   * - after the parasitics
     - ``u_bist.flush_count[0]``, 399.9 ps at SS (sign-off's)
     - -2.7 ps
     - -0.7 ps
   * - sign-off of the ECO
     - ``u_bist.flush_count[0]``
     - -2.7 ps
     - +0.3 ps

In the lane the two registers lay 2.3 ps apart (setup +32.7 ps against sign-off's +36.1 ps), which is why the lane
never showed it. The hold inputs of the top were read 20 ps too well for the same reason, so hold repair left the mask
bus's inputs at the edge.

Fix
---

``open_routed_stage`` now reads the constraints twice: with ideal clocks and no reference pin after the database, and
with the reference once the stage's parasitics are loaded (the global router's estimate, the flow's extraction or
sign-off's). OpenSTA can't replace a delay that has a reference pin, so the referenced reading comes last. The ECO
route reads its constraints after its own extraction, for its report. Global routing itself is unchanged (297,189 um
on the top, as in run 51).

Result
------

Run 53 rebuilt the top from its clock tree with the fix on run 51's lanes at 8 threads, in a scratch build, and ran
the command's timing groups on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 51
     - Run 53
   * - global route, repaired: setup SS, hold FF
     - +9.1, +10.0 ps
     - +25.9, +10.0 ps
   * - hold buffers from global route
     - 61
     - 130
   * - flow's extraction after the routed repair: setup SS, hold FF
     - (read against the wrong register)
     - +19.4, +8.2 ps
   * - sign-off timing: setup SS, hold FF
     - -2.9, +0.3 ps
     - +19.4, +8.2 ps

The flow's last figures and sign-off's now agree to the tenth of a ps. Run 53's sign-off of the timing groups failed
only on the pending row of the output setup, which had nothing under it any more, so the rows of the output setup
were removed from ``signoff/pending``.
Run 53 is no release build; the release run that follows rebuilds both levels from a clean checkout.
