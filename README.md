# Nolina-VRS

Nolina-VRS is the vector reservation station of one core's vector unit: 16 entries, each with two vector source slots
and a mask slot, that capture their operands element by element from the writeback buses while the producers stream
them, and issue element groups to the functional units in age order. VLEN is 2048 bits over four lanes of 128 bits.
It is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one hardened lane partition (`nolina_lane`, eight 128x64
two-port operand macros) placed four times under a top level (`nolina_vrs`, two 64x64 mask macros) shaped as an L
around the vector register file.

LAYOUT_PICTURE

The design is not signed off. The status below says what has been run and what is open.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane instances (planned) | about 19,000 | 15,335 after synthesis, 14,523 placed | lane placement, MEASURED_COMMIT |
| Top instances of its own (planned) | about 14,000 | 11,761 after synthesis, 12,930 placed | top placement, MEASURED_COMMIT |
| Core clock at SS, placed, ideal clock | 1.111 ns | lane +7.5 ps, top +8.9 ps worst setup slack | placement, MEASURED_COMMIT |
| Wakeup path (bus register to `cov_`) | 450 ps in the lane | 442.5 ps | lane placement |
| Wakeup path (`cov_` to grant register) | 520 ps in the top | 310 ps (210 ps slack) | top placement |
| SLVT share | at most 32% | lane 10.1%, top 16.0% | placement |
| Lane utilization | 54% | 52.2% | lane placement |
| Channels between partitions | at most 10 um | 5 um (lanes 0/1, 2/3) | floorplan |
| LMUL-2 issue | 8 cycles | 8 (`bench_lmul2_issue_cycles`) | `+test=workload` on RTL |
| Lane capture | 256 bits a cycle | 256 (`bench_lane_capture_bits`) | `+test=workload` on RTL |
| Chained latency | at most 9 cycles | 4 (`bench_chain_latency_cycles`) | `+test=workload` on RTL |
| Dispatch, bus, operand, issue budgets | 500, 445, 500, 555 ps | met before the clock tree | placement |
| Register port | 4.0 ns each way | met before the clock tree | placement |
| Static IR drop at 1.25 times virus power | 3% (lane 0.7%, top 1.7% at 1.0 times) | not yet run | |
| BIST and scan shift on final netlists | pass | not yet run | |

## Status

Closed: specification, interface specification and design review; reference model, RTL and the self-checking
testbench; constraints by mode; the flow through placement at both levels on the designed floorplan, with scan flops
swapped in and chains stitched by placement.

Open: clock trees, routing, GDS and the hand-off views; sign-off runs beyond function, constraints and taps; power
and IR; flat timing across the hierarchy; scan shift and four-state simulations. Every miss that is known stands in
`tb/pending` or `signoff/pending` with its figure and cause.

## Using it

The tools come with the machine image: Yosys (with read_slang), OpenROAD, Verilator, KLayout, and `signoff`, the
sign-off command that the project needs and does not contain. The ASAP7 kit is read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the lane's flow through global placement with its placement and floorplan checks, and the early sign-off run of each level |
| `make LEVEL=nolina_lane place` | synthesis, floorplan, power grid, scan, global placement, stitching and detailed placement of a level (`nolina_vrs` for the top) |
| `make LEVEL=nolina_lane check` | holds the placed level to the floorplan and scan targets |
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
