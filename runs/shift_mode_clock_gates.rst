Shift mode and the clock gates
==============================

``make flat-timing`` stopped in ``shift`` mode on run 62's top after its ECO with ``lane 0: no wakeup path through
u_lane0/cov_groups``, while ``func`` passed on the same netlists. Release 1.1, with no clock gates on those paths,
had passed both modes.

Cause
-----

The constraints held ``scan_en`` at 1 in ``shift`` by case analysis on the port, which reaches the SE pin of every
scan flop and of every clock gate. The ICG's output is ``CLK & IQ`` with ``IQ`` from a statetable. With SE constant
at 1, OpenSTA 3.1 (the timer of the flow, of the project's checks and of sign-off) disables the gate's unconditional
CLK to GCLK arc (``report_disabled_edges``: ``u_icg CLK GCLK constant SE=1``), so the gated registers have no clock
arrival in that mode and every path that starts or ends at one is left out of both slack figures. The pin's
``clocks`` property still names ``clk`` and ``check_setup`` reports no unclocked register, which is why no check saw
it. An open gate passes the clock; the timer should too.

Probes in OpenSTA sessions of their own (SS libraries, no parasitics, ideal clocks) on the synthesis netlists of
both levels and the lane's netlist after scan insertion, written from the stages of a build of 14abfd9 (the RTL and
flow of release 1.2); each read the level's constraints with ``::SIGNOFF_MODE`` set, as sign-off does, then
``find_timing_paths -through``, ``report_disabled_edges`` and the ``arrival_max_rise`` of each SDFH clock pin:

.. code-block:: text

   top synthesis + lane synthesis, flat        func   1 path through u_lane0/cov_groups (+398.3 ps)
                                               shift  0 paths, also with -unconstrained
     scan_en 1, test_mode 0                           0 paths
     scan_en 0, test_mode 1                           1 path
   lane after scan insertion (2,187 SDFH, 98 ICG), nolina_lane.sdc
     case on the port (as before)       shift  176 hold endpoints timed, 2,177 of 2,195 register clock pins
                                               without a clock arrival (bist_address[0] first)
     case on the scan flops' SE pins    shift  3,923 hold endpoints timed, 0 register clock pins without arrival
                                        func   3,841 hold endpoints timed
   top synthesis + lane after scan insertion, flat, case on the scan flops' SE pins
                                        shift  1 path through u_lane0/cov_groups (+9,285 ps at 10 ns)

So in every shift-mode sign-off of release 1.2 so far (runs 59 to 63), the gated registers, 99.5% of a lane's flops
and 99.0% of the top's, were not timed in that mode. Their paths are timed in ``func`` with the same clock arrivals
(the SI and D setup and hold arcs of the SDFH are not conditioned on SE), so the hold of the shift paths was judged
there, but not in the mode that names it.

Change
------

Both constraint files now hold ``test_mode`` at 1 on its port and ``scan_en`` at 1 on the SE pin of every scan flop
in ``shift``, and leave the clock gates' SE pins free, so each gate passes the clock through the arcs that ``func``
times. ``func`` is unchanged (both ports held at 0). The flow reads the files without a mode and is unchanged too.
A netlist before scan insertion has no scan flop to hold, so there ``scan_en`` is held nowhere; the top's early
sign-off run in CI reads its synthesis netlist, and it stopped on the first form of the change, which raised an error
there (``shift mode: no scan flops in the design``), before it passed with this one.

``scripts/flat_timing.tcl`` now fails when any register clock pin has no clock arrival in the mode it times, and its
case ``tests/cases/flat_scan_en_port.tcl`` (the case on the port, as before) must fail it (``make test-flat``). The
check reads the flat netlist of the top with its four lanes, so it covers both levels, but only after routing; the
sign-off command's own shift mode has no such check, and the levels' sign-off runs rely on the constraints alone.

The figures of the routed release build in shift mode are in the release record.
