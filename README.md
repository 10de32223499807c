# Nolina-VRS

Nolina-VRS is the vector reservation station of one core's vector unit: 16 entries, each with two vector source slots
and a mask slot, that capture their operands element by element from the writeback buses while the producers stream
them, and issue element groups to the functional units in age order. VLEN is 2048 bits over four lanes of 128 bits.
It is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one hardened lane partition (`nolina_lane`, eight 128x64
two-port operand macros) placed four times under a top level (`nolina_vrs`, two 64x64 mask macros) shaped as an L
around the vector register file.

![Lane layout: eight operand macros in mirrored pairs across the middle, slot logic north and bus logic south](doc/images/nolina_lane.png)

The lane partition, routed (cell outlines grey, macro obstructions blue, M6 supply straps and wires orange).

The design is not signed off. The lane runs through the whole flow to GDS, and its sign-off run ends SIGNOFF OPEN:
24 checks pass, and setup at SS, slew and port buffers, and IR drop are open. The top places and builds its clock
tree but does not yet route, so it has no GDS. The figures below name the run that
made them; the layout runs are listed in `runs/runs.md`. The lane figures come from the lane built and signed off
on the tree of commit 8ba42cb (RTL unchanged since f6dd89a); the top's placement figures come from the RTL of commit
488a054, before the lane lost its unread allocation input; the bench figures hold at every later commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane instances (planned) | about 19,000 | 15,335 after synthesis; 18,857 placed after routing, 3,460 of them hold buffers | lane sign-off |
| Top instances of its own (planned) | about 14,000 | 11,761 after synthesis, 12,930 placed | top placement |
| Lane setup at SS, routed, 5% OCV | 1.111 ns, slack at least 0 | -35.1 ps (68 endpoints), TT +89 ps, FF +161 ps | lane sign-off |
| Lane hold | at least 0 | +2.5 ps (FF), +27.3 ps (SS) | lane sign-off |
| Top setup at SS, placed, ideal clock | slack at least 0 | +8.9 ps | top placement |
| Wakeup path, bus register to `cov_` | 450 ps in the lane | 442.5 ps at placement | lane placement |
| Wakeup path, `cov_` to grant register | 520 ps in the top | 310 ps at placement | top placement |
| SLVT share | at most 32% | lane 10.1%, top 16.0% | placement |
| Lane utilization | 54% | 56.8% routed (cells, taps and macros over the core) | lane sign-off |
| Channels between partitions | at most 10 um | 5 um (lanes 0 and 1, 2 and 3) | floorplan |
| Static IR drop, lane share | 0.7% at 1.0 times virus power | 1.14% on VDD, 0.99% on VSS (lane power 19.9 mW in the virus window, 10.8 mW of it macros) | lane sign-off |
| Static IR drop, top share | 1.7% at 1.0 times virus power | not run (no routed top) | |
| LMUL-2 issue | 8 cycles | 8 | `+test=workload` on RTL and netlists |
| Lane capture | 256 bits a cycle | 256 | `+test=workload` |
| Chained latency | at most 9 cycles | 4 | `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% (lane) | lane sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 at each level | `signoff --only mutants` |
| Scan shift on netlists | pass | routed lane: 8 chains of 273, pass | `make LEVEL=nolina_lane dft-scan` |
| Four-state reset and BIST on netlists | pass | pass on the placed top with the lane netlists, in a copy whose stray scan-output buffers were removed by hand (the flow now removes them); not run on final top netlists | `make dft` |
| Register port | 4.0 ns each way | met at placement | top placement |

## Status

Closed: specification, interface specification, integration notes and design review; reference model, RTL and the
self-checking testbench with fault patches for every bench assertion; constraints by mode; the flow through
placement at both levels on the designed floorplan, with scan flops swapped in and chains stitched by placement; the
lane's clock tree, routing, fill, GDS and views; the lane's sign-off checks of function, logic, layout and decks
(bench, gate simulation, coverage, mutants, equivalence, structure, crossings, placement, macros, grid, routing, DRC
and LVS).

Open, with each figure in `signoff/pending`: the lane's setup at SS, slew, output port buffers and IR drop; the top's
routing, which overflows in the short leg and the strip because the top's cells fill 81% of the free area there, so
the outline must grow; the top's sign-off, power and IR; flat timing across the hierarchy; RTL freeze. The ECO stage
is not written yet.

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
| `make LEVEL=nolina_lane layout` | clock tree, routing, GDS and views of a level |
| `make dft` | scan shift, four-state reset and BIST simulations on the netlists |
| `make signoff` | rebuilds every level and runs the sign-off command on each (hours) |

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
| `runs/` | table of runs and records of the runs that decided something |
