Lane power and IR drop
======================

The first power run of the routed lane read the kit's macro Liberty, which states 1.345 pJ on every edge of both
clock pins, and added the specification's 1.2 mW a macro on top::

   macro_power_mw 49.517
   power_mw 58.597

That is the fault that the design review lists as R4. Both configurations now name the copies of the macro Liberty
without internal power that ``make macro_power`` writes, and the second run reads the specification's figure.
Activity is counted over the workload's virus window only, from 2,055 to 3,050 ns of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit Liberty
     - Stripped copies
   * - macro power (mW)
     - 49.5
     - 10.8
   * - lane power (mW)
     - 58.6
     - 19.9
   * - IR drop, VDD
     - 1.136% (7.95 mV)
     - 1.136% (7.95 mV)
   * - IR drop, VSS
     - 0.992%
     - 0.992%

The drop did not move, so it is set by the cells and not by the macros: its worst point is at the ``wba`` input
registers on the south edge (44.1, 5.1 um), where the current of the bus registers and their clock buffers flows to
the lane's eleven M6 supply pins through sparse straps. The lane's share is 0.7%, so the grid south of the macro row
needs denser M5 and M6 straps; that is open in ``signoff/pending``.
