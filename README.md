# Bogbean-L2P

Bogbean-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map of 32-bit physical addresses (one per 64 KB
indirection unit) that lives in DRAM, answers lookups at one per clock, turns
partial writes into whole-unit merges at the flash back end, and commits the
new addresses that come back. It is one flat ASAP7 block at 850 MHz with
about 50,000 cells and 16 SRAM macros.

![routed block: standard cells, macros, M7 supply straps and pins](runs/route-6/l2p.png)

The block is **not signed off**. The whole flow has run from the scan
netlist to a GDS: clock tree with repair, global routing with repair,
detailed routing and fill (runs cts-4, grt-4 and route-6). The detailed
route is dirty. Its router stops after the first iteration, which took 56
minutes at twelve threads and left 21,206 design-rule violations, because the
second iteration ran for hours on earlier runs (runs/route-1.rst). The whole
sign-off run on that layout is recorded in runs/signoff-1.rst and
runs/signoff.csv, and every miss is listed in `signoff/pending`. Its items
and the project's own checks ran one by one on the stages' saved databases;
`make signoff` has not yet run as one piece from a clean checkout.

The RTL is frozen at commit 0a4b860, the last RTL change, now that coverage
is part of CI and the whole sign-off has run. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in each row (runs/runs.rst). cts-4, grt-4
and route-6 are the clock tree, global routing and detailed routing of the
frozen RTL with the flow as committed here, and signoff-1 is the whole
sign-off run on route-6. The testbench figures come from the same run.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), setup at SS | WNS -34.5 ps, 6 endpoints, all on the stage-2 clock gate's enable (signoff-1); -0.3 ps after global routing and repair (grt-4) | open |
| hold at SS and FF | met | worst +0.5 ps, no miss in either mode at any corner (signoff-1) | met |
| register clock, scan shift | 200 MHz asynchronous, 100 MHz | reg_clk and shift mode meet setup and hold (signoff-1) | met |
| uncertainty, OCV | setup 35 ps, hold 10 ps, 5% | in the SDC (10% on the typical-only macros); sign-off's sdc check passes (signoff-1) | met |
| port budgets | west 45%, east 55%, north 50%, south 2.5 ns | in the SDC, against the mean clock arrival; sdc and clocks pass (signoff-1) | met |
| clock skew | 80 ps over flops and SRAM clock pins | 110.1 ps at SS late, extracted parasitics (route-6, `make clock-report`) | open |
| insertion delay | 350 ps | 451.3 ps at SS late (route-6) | open |
| outline | 1.6:1 at 52% | core 255.744 x 159.840 um, 52.5% after routing (route-6, `make layout-metrics`) | met |
| layers | M1 to M7 | signal M2 to M7 (M1 for pins), clock M5 to M7, supply pins on M7 | met |
| routing, DRC, LVS | clean | 21,206 router violations after its first iteration (route-6); routing, drc and lvs (1,159 shorts) fail (signoff-1) | open |
| static IR drop | 3% per rail | ir passes at the workload's power, fed at the chip straps' crossings (signoff-1) | met |
| SLVT share | at most 32% of cells | 18.7% of logic cells (route-6) | met |
| hold buffers | under 10% of cell area | 4.3% (route-6) | met |
| idle power | at most 15% of full load | 19.74% at TT, extracted parasitics (route-6, `make power-ratio`) | open |
| lookup rate | at least 100% | 100% (`test=workload`) | met |
| write slots | at least 100% | 105.9% | met |
| hit latency | at most 5 cycles | 5 | met |
| commit visibility | at most 6 cycles | 0 | met |
| size | about 50,000 cells, 16 macros | 49,490 cells after synthesis, 58,334 after routing (no fill or taps), 16 macros | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% and 99.7%; 29 of 30 and 20 of 20 | met |

The block is one flat level with no hardened partitions, so the flat timing
across a hierarchy that the requirements ask of partitioned designs does not
apply, and sign-off's timing is the block's own.

The whole sign-off run on route-6 (runs/signoff-1.rst) passed the function
and logic groups (bench, coverage, mutants, gate-level simulation,
equivalence, comparison with the RTL, structure, crossings) and placement,
macros, grid, power, drop, corners, parasitics, clocks, SDC, constraints and
exceptions. It failed setup at SS by 34.5 ps on the stage-2 clock gate's
enable, the port buffers of the eight scan outputs, and routing, DRC and LVS,
which all follow from the unfinished route. Its verdict was SIGNOFF FAIL,
since the misses were listed in `signoff/pending` only after it; each now
stands there with its figure, and the run has not been repeated since.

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

Detailed routing is the main open item. The router's first iteration takes
about an hour on this block and leaves 21,206 violations, half of them on
M2, and the second ran for hours without finishing (runs/route-1.rst).
Halving the hold cells, by reordering the scan chains along the clock tree
(cts-4), did not shorten it. Moving routing demand off M2 at global routing
is the next step, judged by the first iteration's count.

The clock tree comes next. A clock gate is one sink of the tree, with its
whole subtree as insertion delay, so the gates sat high in the tree and their
enables were the worst setup paths (cts-1). Cloning each gate per cluster of
32 sinks before the tree brought setup within 0.3 ps after global routing,
skew to 110 ps and insertion to 451 ps after routing, but raised idle power
from 17.2% to about 20% of load, since the ungated tree now reaches about 400
gates. Cloning only the gates whose enables fail, or computing those enables
a cycle early, would keep the timing gain at less cost.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/FILES` gives the order |
| `tb/`, `model/l2p_model.sv` | self-checking testbench and its transaction-level reference model |
| `model/murphi/` | Murphi models of the message protocol and of the pipeline |
| `model/fakeregfile_128x64.v`, `model/fakeram*.v` | SRAM models with the LEF's ports, whose writes replace the word |
| `constraints/` | SDC by mode (`l2p_func.sdc`, `l2p_shift.sdc`) with the shared interface budgets |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, extraction, hand-off and checks; `flow/l2p/` holds the block's stages |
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
fail on `tests/cases/floorplan_bad.def`). On a clean clone of commit de87420
at six threads, with a detailed route running beside it, it took 35 minutes
(2,110 s), most of it in the two placement runs.

| target | what it builds |
|---|---|
| `make synth` | scan netlist `build/synth/l2p.v` and its timing at the slow corner |
| `make place` | floorplan, power grid, placement: `build/pnr/placed.odb` |
| `make cts`, `make grt`, `make route`, `make final` | clock tree and repair, global routing and repair, fill and detailed routing, extraction: `build/pnr/final.odb` |
| `make handoff` | GDS `build/pnr/final.gds` and the views for integration in `build/handoff/views/` |
| `make checks`, `make power-ratio`, `make scan-sim` | the project's own checks on the final database |
| `make model` | both Murphi models (about 7 minutes, outside CI) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run (recorded in `runs/signoff.csv`) and the own checks, with a summary in `build/signoff_summary/summary.tsv` |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, not their dates. OpenROAD stages run at a fixed
thread count (four, twelve for detailed routing, which runs alone), because
their results repeat only at the same count.
