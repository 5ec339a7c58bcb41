# Bogbean-L2P

Bogbean-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map of 32-bit physical addresses (one per 64 KB
indirection unit) that lives in DRAM, answers lookups at one per clock, turns
partial writes into whole-unit merges at the flash back end, and commits the
new addresses that come back. It is one flat ASAP7 block at 850 MHz with
about 50,000 cells and 16 SRAM macros.

![placed block](runs/place-3/l2p.png)

The block is **not signed off**. RTL, testbench, protocol models,
constraints and the flow through the clock tree and global routing with
repair are in place and have run; the flow's detailed routing, fill and GDS
stages are written, but the first detailed route had not finished after two
hours (runs/route-1.rst), so the whole sign-off has not run yet and the RTL is
not frozen. The flow as committed here (clock gates cloned before the tree)
was taken to global routing (runs cts-3 and grt-3), and a detailed route of
it was started but stopped with the session.

## Targets and results

Figures come from the runs named in each row (runs/runs.rst): cts-3 and
grt-3 are the clock tree and global routing of the RTL of commit 0a4b860
with the flow as committed here; the testbench figures come from
`signoff run --only lock,design,bench,coverage,mutants` on this commit's
sources.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), setup at SS | WNS -10.8 ps, TNS -19.2 ps after global routing and repair (grt-3), all on clock-gate enables | open |
| hold at SS and FF | met | every hold check within its 10 ps margin after global routing (grt-3) | met at global routing |
| register clock, scan shift | 200 MHz asynchronous, 100 MHz | in the SDC; shift paths get hold repair with `scan_en` free | open until sign-off |
| uncertainty, OCV | setup 35 ps, hold 10 ps, 5% | in the SDC (10% on the typical-only macros) | open until sign-off |
| port budgets | west 45%, east 55%, north 50%, south 2.5 ns | in the SDC, against the mean clock arrival | open until sign-off |
| clock skew | 80 ps over flops and SRAM clock pins | 121 ps at SS late (cts-3, `make clock-report`) | open |
| insertion delay | 350 ps | 489 ps at SS late (cts-3) | open |
| outline | 1.6:1 at 52% | core 255.744 x 159.840 um, 53.6% after the tree (cts-3) | met after the tree; fixed at RTL freeze |
| layers | M1 to M7 | signal M2 to M7 (M1 for pins), clock M5 to M7, supply pins on M7 | met |
| static IR drop | 3% per rail | not run | open |
| SLVT share | at most 32% of cells | 17.4% of logic cells (cts-3) | met at the tree |
| hold buffers | under 10% of cell area | 8.7% (cts-3) | met at the tree |
| idle power | at most 15% of full load | 19.96% at TT, placement parasitics (cts-3, `make power-ratio`; 17.2% before the cloning) | open |
| lookup rate | at least 100% | 100% (`test=workload`) | met |
| write slots | at least 100% | 105.9% | met |
| hit latency | at most 5 cycles | 5 | met |
| commit visibility | at most 6 cycles | 0 | met |
| size | about 50,000 cells, 16 macros | 49,490 cells after synthesis, 16 macros | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.7%; 29 of 30 and 20 of 20 | met |

The block is one flat level with no hardened partitions, so the flat timing
across a hierarchy that the requirements ask of partitioned designs does not
apply, and sign-off's timing is the block's own.

On the netlist of the globally routed database, `signoff run --only
size,structure,crossings,equiv,rtl` passed size, crossings, equivalence with
the synthesized netlist and the comparison with the RTL; structure then
listed the fixed AXI fields and reserved request bits, which
`signoff/l2p.toml` now allows with their reasons (not rerun since).

Open beyond the targets: lookups that all hit one merge bank while its
commits arrive reach 89.2% of the lookup rate (`test=same_bank`, listed in
`signoff/pending`), because a single-port bank cannot give every commit a read
and a write between back-to-back lookups.

The bench's `test=drain_bound` resets the core with 129 map writes queued,
while the DRAM controller holds every AW and W for 8 cycles and answers each
request in 8. Every cycle in which a map write waits on `axi_awready` or
`axi_wready` is added to the 600-cycle drain bound, once even when both wait,
and the core must become ready within that bound plus the 256-cycle clear and
the configuration copy. In `signoff run signoff/l2p.toml --only bench` the
core became ready at cycle 2437 against a bound of cycle 3224, with 1031 such
cycles counted, and the test is now part of the run list.

The clock tree is the main open item. A clock gate is one sink of the tree,
with its whole subtree as insertion delay, so the gates sat high in the tree
and their enables were the worst setup paths (cts-1). Cloning each gate per
cluster of 32 sinks before the tree brought setup to -11 ps after global
routing, skew to 121 ps and insertion to 489 ps, but raised idle power from
17.2% to 20% of load, since the ungated tree now reaches about 400 gates.
Cloning only the gates whose enables fail, or computing those enables a
cycle early, is the next step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/FILES` gives the order |
| `tb/`, `model/l2p_model.sv` | self-checking testbench and its transaction-level reference model |
| `model/murphi/` | Murphi models of the message protocol and of the pipeline |
| `model/fakeregfile_128x64.v`, `model/fakeram*.v` | SRAM models with the LEF's ports, whose writes replace the word |
| `constraints/` | SDC by mode (`l2p_func.sdc`, `l2p_shift.sdc`) with the shared interface budgets |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, hand-off and checks; `flow/l2p/` holds the block's stages |
| `scripts/` | the project's own checks and simulations, the GDS check and the layout picture |
| `signoff/` | sign-off configuration; `l2p.limits.toml` holds the specification's limits, `l2p_power.toml` the feed points |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks must fail on |

## Tools

The flow uses the tools installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog (Debian package
`iverilog`), KLayout, and the ASAP7 platform of OpenROAD-flow-scripts where it
lies (`$FLOW_HOME`). The project's sign-off is the machine's `signoff`
command (version 1.6d); only its SIGNOFF PASS counts as signed off.
`make model` needs the Debian package `rumur`.

## Building and testing

The test command is `make ci` (`.ci/run` calls it from a clean clone). It runs
`signoff run signoff/l2p.toml --only lock,design,bench,coverage,mutants`,
synthesis, the flow through global placement, the sign-off's early check on
the placed database, and the floorplan and scan check (which is first seen to
fail on `tests/cases/floorplan_bad.def`). On a clean clone at six threads,
with a detailed route running beside it, it took 35 minutes (2,099 s), most
of it in the two placement runs.

| target | what it builds |
|---|---|
| `make synth` | scan netlist `build/synth/l2p.v` and its timing at the slow corner |
| `make place` | floorplan, power grid, placement: `build/pnr/placed.odb` |
| `make cts`, `make grt`, `make route` | clock tree and repair, global routing and repair, detailed routing and fill: `build/pnr/final.odb` |
| `make handoff` | GDS `build/pnr/final.gds` and the views for integration in `build/handoff/views/` |
| `make checks`, `make power-ratio`, `make scan-sim` | the project's own checks on the final database |
| `make model` | both Murphi models (about 7 minutes, outside CI) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run (recorded in `runs/signoff.csv`) and the own checks, with a summary in `build/signoff_summary/summary.tsv` |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, not their dates. OpenROAD stages run at a fixed
thread count (four, eight for detailed routing), because their results repeat
only at the same count.
