# Bogbean-L2P

Bogbean-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map of 32-bit physical addresses (one per 64 KB
indirection unit) that lives in DRAM, answers lookups at one per clock, turns
partial writes into whole-unit merges at the flash back end, and commits the
new addresses that come back. It is one flat ASAP7 block at 850 MHz with
about 50,000 cells and 16 SRAM macros.

![placed block](runs/place-3/l2p.png)

The block is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through detailed placement are in place; the clock
tree, routing, GDS and the whole sign-off run are not built yet.

## Targets and results

Figures come from commit 3585ebf: the testbench figures from `signoff run
--only design,bench`, the layout figures from run place-3 (runs/place-3.rst),
and synthesis from runs/synth-1.rst. Layout timing is at the SS corner with
ideal clocks, since the clock tree is not built yet.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS | setup WNS +5 ps, TNS 0 after placement, ideal clocks (place-3) | open: no tree, routing or extraction yet |
| register clock, scan shift | 200 MHz asynchronous, 100 MHz | in the SDC; shift mode WNS +824 ps at synthesis | open |
| modes, scan, clock gating | func and shift, full scan, gating | 11,412 of 11,412 flops scan flops in 8 chains; ICG per unit and on wide registers | scan shift simulation passes (`make scan-sim`) |
| uncertainty | setup 35 ps, hold 10 ps | in the SDC | open until sign-off |
| hold at SS and FF | met | not run | open |
| port budgets | west 45%, east 55%, north 50%, south 2.5 ns | in the SDC, from the mean clock arrival | open until sign-off |
| outline | 1.6:1 at 52% | core 255.744 x 159.840 um (1.600:1), 50.1% after placement | met at placement; not frozen |
| layers | M1 to M7 | signal M2 to M7, supply pins on M7 | met at placement |
| static IR drop | 3% per rail | not run | open |
| SLVT share | at most 32% of cells | 19.9% of 51,558 placed cells | met at placement |
| clock skew, insertion | 80 ps, 350 ps | no tree yet | open |
| hold buffers | under 10% of cell area | no hold repair yet | open |
| idle power | at most 15% of full load | not measured | open |
| lookup rate | at least 100% | 100% (`test=workload`) | met |
| write slots | at least 100% | 105.4% | met |
| hit latency | at most 5 cycles | 5 | met |
| commit visibility | at most 6 cycles | 0 | met |
| size | about 50,000 cells, 16 macros | 49,490 cells after synthesis at `MATCH_DEPTH` 55 (place-3); 16 macros | met |

Open beyond the targets: lookups that all hit one merge bank while its
commits arrive reach 89.2% of the lookup rate (`test=same_bank`, listed in
`signoff/pending`), because a single-port bank cannot give every commit a read
and a write between back-to-back lookups.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/FILES` gives the order |
| `tb/`, `model/l2p_model.sv` | self-checking testbench and its transaction-level reference model |
| `model/murphi/` | Murphi models of the message protocol and of the pipeline |
| `model/fakeregfile_128x64.v` | model of the journal register file with the LEF's ports |
| `constraints/` | SDC by mode (`l2p_func.sdc`, `l2p_shift.sdc`) with the shared interface budgets |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts; `flow/l2p/` holds the block's settings |
| `scripts/` | the floorplan and scan checks, the scan shift simulation and the layout picture |
| `signoff/` | sign-off configuration; `l2p.limits.toml` holds the specification's limits |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs that the project writes itself |

## Tools

The flow uses the tools installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts where it lies (`$FLOW_HOME`). The
project's sign-off is the machine's `signoff` command (version 1.6d); only its
SIGNOFF PASS counts as signed off. `make model` needs the Debian package
`rumur`.

## Building and testing

The test command is `make ci` (`.ci/run` calls it from a clean clone). It runs
`signoff run signoff/l2p.toml --only lock,design,bench,mutants`, synthesis, the flow
through global placement, the sign-off's early check on the placed database,
and the floorplan and scan check (which is first seen to fail on
`tests/cases/floorplan_bad.def`). The mutants join the sign-off checks, and
their survivors stand in `signoff/pending`. On a clean clone at six threads
it took 33 minutes, most of it in the two placement runs.

| target | what it builds |
|---|---|
| `make synth` | scan netlist `build/synth/l2p.v` and its timing at the slow corner |
| `make place` | floorplan, power grid, placement: `build/pnr/placed.odb` |
| `make picture` | `build/pnr/l2p.png` |
| `make model` | both Murphi models (about 7 minutes, outside CI) |
| `make signoff` | every stage that exists and the whole sign-off run |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, not their dates.
