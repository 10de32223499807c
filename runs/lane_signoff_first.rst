Lane: first sign-off runs
=========================

The lane was taken through the clock tree, routing, fill, GDS and views twice and signed off after each. Both
routed with no overflow and no router marker, and the deck, LVS, routing, placement, grid, macros, clocks,
corners, parasitics and sdc checks passed in both. The second run failed only slack, electrical, power, ir and
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, func SS (ns)
     - -0.031 (39 endpoints)
     - -0.035 (68 endpoints)
   * - hold slack, func FF (ns)
     - 0.008
     - 0.003
   * - pins over the 0.32 ns slew limit (SS)
     - 5, worst 0.321 ns
     - 88, worst 0.387 ns
   * - ports that meet logic with no buffer
     - 64 inputs
     - 30 outputs (``cov_fina_tag``)
   * - clock skew, latency, slew
     - 37 ps, 217 ps, 48.6 ps
     - 48 ps, 228 ps, 38.1 ps
   * - cell area (um2)
     - 2,263.6
     - 2,349.8

First run
---------

The worst setup path starts at ``isc_entry[3]`` (450 ps input budget) and fans out through a BUFx16f and a BUFx6f to
73 and 65 ``bypass_data`` registers. The flow's estimate at global routing gave it 5.1 ps, extraction -31 ps. The
64 unbuffered inputs had their port buffers removed by ``repair_timing`` (``UnbufferMove``) after the clock tree and
at global routing, and the five slew misses are the loads of such ports, driven by the SDC's BUFx2.

Changes for the second run: ``repair_timing -skip_buffer_removal`` in both stages, and a 40 ps setup margin at global
routing.

Second run
----------

The port buffers stayed, and the input misses went. Setup at global routing read 11.0 ps, but extraction read
-35 ps, now from ``rst_n`` to ``u_opd_b.bypass_data[21]``. The margin made repair upsize the loads of
high-fanout nets without splitting them again: ``net1519`` has 98 loads on one BUFx10, at 0.387 ns. The 30 output
ports are driven by logic because ``buffer_ports`` is not run on outputs.

Next: ``repair_design`` after each ``repair_timing`` at global routing, ``buffer_ports -outputs`` before the tree,
and setup repair on extracted parasitics after detailed routing.
