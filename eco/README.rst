ECO on the routed lane
======================

The routed lane (``build/nolina_lane/final.odb``) is frozen. Its RTL, constraints and flow scripts stay as they are,
so that make rebuilds the same database, and the violations that sign-off still finds on it are fixed by an ECO: a
scripted stage (``flow/eco.tcl``) that works on that database and writes its result to ``build/nolina_lane/eco``.

Stage
-----

The stage reads the routed database together with the parasitics that the lane's sign-off run extracted at the
slow and the fast corner, so that repair starts from the slews and slacks that sign-off reported. It stops if a
routed net has no parasitics, which means that the extraction is older than the database. In one round it then:

- takes out the fill and opens incremental global routing,
- finds the hot spots on the sign-off drop maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) by the rule in
  the specification (Power grid and IR drop, Hot spots), with the lane's share (``ir_drop_pct`` in
  ``signoff/nolina_lane.limits.toml``),
- moves the clock buffers, clock inverters and clock gates in each hot spot's window (its points, 1 um to either
  side and two rows above and below) to the nearest free sites outside every window, within 6 um and eight rows,
  so that their current enters other rails; the sinks stay where they are and the tree keeps its nets,
- gives each register whose clock slew exceeds 80 ps at SS a BUFx4 of its own beside it on its leaf net,
- repairs slew and capacitance with a 10% margin, setup with 20 ps in hand by resizing alone (a net that the ECO
  adds or reconnects has no parasitics until extraction, and reads too fast), and hold with 10 ps in hand,
- legalizes the new, resized and moved cells with every other cell locked,
- adds an M5 supply strap pair over each hot spot where the macro keepouts leave room, halfway between the VDD
  straps on either side, from the M6 pair below the hot spot to the pair above, with via stacks down to the M2
  rails and up to both M6 straps,
- takes the markers of every rule that the sign-off run's ``drc`` failed (its ``report.json`` and
  ``drc/violations.txt``), reroutes the nets with shapes within 0.1 um of each, and puts a keep-out 30 nm around a
  marker on a cut layer for the time of routing, so that the router takes another access point; the router's own
  rules lack some of the deck's, such as the corner spacing of two V1 cuts with 5 nm M2 end-caps,
- reroutes every net whose pins changed or moved, that passes within a micron of a changed cell or that crosses a
  new strap, in a session of its own (``flow/eco_route.tcl``), which make starts again, up to four times, when the
  router stops on a pin that lost its access; it fails on any router marker,
- fills the rows and connects the supplies again.

The repair steps are the procedures of ``flow/repair.tcl``, which the layout stage also runs once on its own
extraction after detailed routing, so that the level reaches sign-off with its slews repaired. Repair reads the moved
cells' nets with their sign-off parasitics, since they have no others until extraction. The
moves are short, and the slack on the ECO's own extraction shows what they cost.

``eco_report.txt`` lists slack, slew and drop before the ECO, each hot spot (its worst point, drop, rule and
points), the cells moved out of the hot spots, the cells added and resized, the straps added and the nets rerouted,
and slack and slew on the ECO's own extraction.

Targets
-------

The stage needs the routed lane and a sign-off run of it (``signoff run signoff/nolina_lane.toml``), whose
``parasitics`` and ``ir`` folders it reads from ``build/signoff/nolina_lane`` unless ``ECO_SIGNOFF`` names another.

============== ======================================================================================
Target         Output in ``build/nolina_lane/eco``
============== ======================================================================================
``eco``        ``final.odb``, ``final.def``, ``final.v``, ``eco_report.txt``
``eco-gds``    ``final.gds``
``eco-views``  ``nolina_lane_SS.lib``, ``nolina_lane_TT.lib``, ``nolina_lane_FF.lib``, ``nolina_lane.lef``,
               ``views/`` (SPEF, netlist, SDC)
``eco-layout`` ``eco-gds`` and ``eco-views`` together
============== ======================================================================================

``ECO_DROP_PCT`` sets another share for the hot-spot rule, for instance to try the edits on a level without hot
spots. ``make LEVEL=nolina_lane test-hot-spots`` runs the search on edited copies of the drop maps, one for each
``tests/cases/eco_*.txt``, and checks that it finds the hot spot that a case plants, finds none where a case lowers
the maps, and stops on an unreadable line.

Sign-off
--------

``signoff/nolina_lane_eco.toml`` judges the ECO result with the lane's own limits. Its ``[frozen]`` table holds the
result to the routed database in logic, pins and outline, so that only sizes and buffers may differ. Placement and
the clock tree's places are not held, since the stage moves clock cells.

The top runs the same stage (``make LEVEL=nolina_vrs eco-layout``) on its own routed database, judged by
``signoff/nolina_vrs_eco.toml``. Its hot spots are those of the top's own cells against the top's share; a
lane's drop is the lane's own stage's concern.

Patches
-------

A change to the RTL or to a test that an ECO needs goes in this folder as a patch, applied to a copy of the tree so
that the frozen sources stay as they are. There is none at present.
