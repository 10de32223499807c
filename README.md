# Nolina-VRS

Nolina-VRS is the vector reservation station of one core's vector unit: 16 entries, each with two vector source slots
and a mask slot, that capture their operands element by element from the writeback buses while the producers stream
them, and issue element groups to the functional units in age order. VLEN is 2048 bits over four lanes of 128 bits.
It is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one hardened lane partition (`nolina_lane`, eight 128x64
two-port operand macros) placed four times under a top level (`nolina_vrs`, two 64x64 mask macros) shaped as an L
around the vector register file.

![Lane layout: eight operand macros in mirrored pairs across the middle, slot logic north and bus logic south](doc/images/nolina_lane.png)

The lane partition, routed (cell outlines grey, macro obstructions blue, M6 supply straps and wires orange).

![Top layout: the four lanes in the long leg, the spine with the mask macros between lanes 1 and 2, the strip along the lanes' north edges and the short leg](doc/images/nolina_vrs.png)

The top after its ECO stage (`make images` on release run 47's build): the lanes
as their abstracts, the two mask macros in blue, the 32 um strip outlined, the band of port buffers along the south
edge, and the top's own cells shaded by the share of each 2 um bin that they cover (fill and taps aside, rows in light
grey). The IR maps in `doc/images` are from release run 47 (`make ir-maps`): the lane before
(`nolina_lane_before_eco_ir_*.png`) and after its ECO (`nolina_lane_ir_*.png`), the top with the lanes' abstracts
before and after its ECO (`nolina_vrs_before_eco_ir_*.png`, `nolina_vrs_ir_*.png`), and the top with the lanes' grids
and cells in place (`nolina_vrs_context_ir_*.png`).

Release 1.0 is commit b32f65b, built and checked by release run 47 (`make signoff` on a clean checkout, 8 threads,
2 h 38 min, `runs/release_47.rst`). It is not signed off, since the top ends OPEN on the 'tool:' IR row:

| Level or check | Release run 47 |
|---|---|
| nolina_lane | SIGNOFF PASS, 29 checks: setup +31.4 ps SS, hold +9.5 ps FF |
| nolina_lane_eco | SIGNOFF PASS, 30 checks: 3 hot spots cleared, IR 0.447%, setup +25.8 ps, hold +9.6 ps |
| nolina_vrs | SIGNOFF OPEN, 30 passed, only ir open (tool): setup +9.5 ps SS, hold +6.1 ps FF |
| nolina_vrs_eco | SIGNOFF OPEN, 31 passed, only ir open (tool): setup +9.6 ps SS, hold +5.6 ps FF, no hot spot, 3 cells added |
| project checks | pass: lane hot-spot cases, floorplan targets and clocks of both levels, scan, reset and BIST of both levels on the netlists after their ECOs, flat timing, IR in context, IR maps |

The command feeds each lane's whole current at one terminal in the lane's middle, so the top's IR figure is that
node's spreading drop, listed in `signoff/pending` with a 'tool:' reason; `make ir-context`, which puts the lanes'
grids and cells in place, stands in for it (run 47: pass). The RTL is frozen (see Status).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane instances (planned) | about 19,000 | 15,368 after synthesis, 18,324 routed (fill and taps aside) | run 47 |
| Top instances of its own (planned) | about 14,000 | 12,381 after synthesis, 18,722 routed, 2,208 of them port buffers in the band | run 47 |
| Lane setup at SS, routed, 5% OCV | slack at least 0 | +31.4 ps (the layout stage's own extraction read +34.8) | lane sign-off, run 47 |
| Lane hold | at least 0 | +9.5 ps (FF) | lane sign-off, run 47 |
| Lane after the ECO | SIGNOFF PASS | PASS, 30 checks: setup +25.8 ps SS, hold +9.6 ps FF, IR 0.447% | lane ECO sign-off, run 47 |
| Top setup at SS, routed | slack at least 0 | +9.5 ps (the output `dsp_rfbusy[22]`; registers +19.7 ps) | top sign-off, run 47 |
| Top hold | at least 0 | +6.1 ps (FF, the input `msk_data[7]`) | top sign-off, run 47 |
| Top after the ECO | SIGNOFF PASS | OPEN, only the 'tool:' IR row: setup +9.6 ps SS, hold +5.6 ps FF, no hot spot on the top's cells, 3 cells added and 1 resized; routing, LVS, DRC and frozen pass | ECO sign-off, run 47 |
| Paths across the hierarchy, flat | slack at least 0, wakeup clocks within 30 ps (nominal) | after the top's ECO: setup +17.6 ps SS on the wakeup from lane 3 into the select (run 42: -1.7 on the issue command into lane 0), hold +23.2 ps SS and +9.6 ps FF, wakeup clocks 22.3 ps (SS) and 5.3 ps (FF) apart; ports are left to the top's own sign-off | `make flat-timing`, run 47 |
| SLVT share | at most 32% | lane 7.7%, top 15.0% | `make check-final`, run 47 |
| Lane utilization | 54% | 53.6% routed (cells, taps and macros over the core of 100 x 90 um) | `make check-final`, run 47 |
| Channels between partitions | at most 10 um | 5 um (lanes 0 and 1, 2 and 3) | floorplan |
| Static IR drop, lane share | 0.7% at 1.0 times virus power | 0.677% (4.74 mV) before the ECO, 0.447% (3.13 mV) after it, at 19.9 mW | lane sign-off, run 47 |
| Static IR drop, top share | 1.7% at 1.0 times virus power | the command: 2.19% VDD and 2.28% VSS at the lanes' single terminals (tool) | top sign-off, run 47 |
| Static IR drop, whole block | 2.4% at 1.0 times virus power | 1.07% on VDD, 1.43% on VSS with the lanes' grids and cells in place (estimate, macro power from the specification); the top's own cells 0.96% and 1.14% (limit 1.7%) | `make ir-context`, run 47 |
| IR drop at 1.25 times virus power | 3% per rail | whole block 1.33% VDD, 1.79% VSS (run 47's context figures times 1.25); lane alone 0.56% after its ECO | scaled from the rows above |
| Lane clock at SS | insertion at most 260 ps, skew at most 60 ps | 256.4 ps at the latest register (227.6 mean), 40.9 ps, on the extracted wires | clock report, run 47 |
| Top clock at SS and FF | lanes within 10 ps, top registers within 30 ps of the lanes' | lane pins 4.9 ps (SS) and 7.6 ps (FF) apart; top registers +7.6 ps (SS) and +0.3 ps (FF) from the middle of the lanes' insertion | `make clock-report`, run 47 |
| Power in the virus window | | 88.1 mW (lanes 4 x 19.9 mW) | top sign-off, run 47 |
| LMUL-2 issue | 8 cycles | 8 | `+test=workload` on RTL and netlists |
| Lane capture | 256 bits a cycle | 256 | `+test=workload` |
| Chained latency | at most 9 cycles | 4 | `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, both levels |
| Mutants | 26 of 30, 14 of 20 in control | passed at both levels (two survivors listed) | sign-off mutants |
| Scan shift on the final netlists | pass | lane: 8 chains of 273 and 274; top: 41 chains with the lanes' | `make dft` at both levels, run 47 |
| Four-state reset and BIST on the final netlists | pass | lane: no control output unknown after reset, BIST of its 8 macros at its `bist_` ports, 0 failures; top with the lanes: the same, BIST of all 34 macros through the register port, 0 failures | `make dft` at both levels, run 47 |
| Register port | 4.0 ns each way | met | top sign-off |

## Status

RTL freeze: the RTL is frozen at commit 1cb8a7d (the lane's reset register was the last change). Later changes to
the RTL or the tests go through the ECO stage as patches in `eco/`.

Closed: specification, interface specification, integration notes and design review; reference model, RTL and the
self-checking testbench with fault patches for every bench assertion; constraints by mode; the flow of both levels
from synthesis to GDS and views on the designed floorplan, with one repair round on extracted wires in the layout
stage and a hot-spot ECO stage; the lane before and after its ECO (SIGNOFF PASS, release run 47); the top's timing,
electrical rules, port buffers, parasitics and clock balance before and after its ECO (run 47); flat timing across
the hierarchy at SS and FF in both modes (run 47); scan shift, four-state reset and BIST on the final netlists at
both levels; the hand-off views (`make handoff`).

Open, with each figure in `signoff/pending`: the top's IR figure at the lanes' single terminals (tool: the command's
model of a hardened block, with `make ir-context` standing in); one IR bad case that the top's grid no longer
fails. The outline set at RTL freeze, with the band of port buffers that the limits allow, is a lane of 100 x
90 um (core 8,594 um2) and an L in a box of 430.06 x 185.49 um (79,771 um2, notch 377.06 x 60.08 um).

`signoff` (the machine's sign-off command) is a tool that the project needs and does not contain. Only its
SIGNOFF PASS signs a level off.

## Using it

The tools come with the machine image: Yosys (with read_slang), OpenROAD, Verilator, KLayout, and `signoff`, the
sign-off command that the project needs and does not contain. The ASAP7 kit is read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the lane's flow through global placement with its placement and floorplan checks, and the early sign-off run of each level |
| `make LEVEL=nolina_lane place` | synthesis, floorplan, power grid, scan, global placement, stitching and detailed placement of a level (`nolina_vrs` for the top) |
| `make LEVEL=nolina_lane check` | holds the placed level to the floorplan and scan targets |
| `make LEVEL=nolina_lane layout` | clock tree, routing, one round of repair on the wires extracted as sign-off extracts them, GDS and views of a level |
| `make LEVEL=nolina_lane eco-layout` | the ECO stage on the routed level, from its sign-off run's parasitics and drop maps: hot spots cleared by moving clock cells and adding strap pairs, then a repair round (`nolina_vrs` for the top) |
| `make LEVEL=nolina_lane dft` | scan shift, four-state reset and BIST simulations on the level's netlist after its ECO stage (`nolina_vrs` for the top, with the lanes' netlists) |
| `make handoff` | gathers the hand-off views of both levels after their ECO stages into `build/handoff/`: the top's GDS, abstracts, Liberty at SS, TT and FF, netlists, SPEF at each corner and SDC of each mode (see the integration notes) |
| `make signoff` | rebuilds every level with its ECO stage, runs the sign-off command on each and the project's own checks (hot-spot search, flat timing, IR with the lane grids in context, IR maps, clocks, floorplan targets, scan, reset and BIST), and writes `build/signoff/summary.txt` (hours) |

Builds go to `build/`, which can be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/`, `macros/` | RTL, one module per file; simulation models of the two macros |
| `model/`, `tb/` | reference model and the top-level testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `tests/cases/` | bad inputs for the project's own checks and fault patches for the bench |
| `eco/` | the ECO stage's notes; RTL or test changes after freeze go here as patches |
| `runs/` | table of runs and records of the runs that decided something |
