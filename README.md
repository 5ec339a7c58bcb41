# Bogbean-L2P

Bogbean-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map of 32-bit physical addresses (one per 64 KB
indirection unit) that lives in DRAM, answers lookups at one per clock, turns
partial writes into whole-unit merges at the flash back end, and commits the
new addresses that come back. It is one flat ASAP7 block at 850 MHz with
about 50,000 cells and 16 SRAM macros.

![routed block: standard cells, macros, M7 supply straps and pins](runs/signoff-3/l2p.png)

The block is **not signed off**. `make signoff` builds it from the RTL to a
GDS: scan netlist, floorplan and power grid, placement, clock tree with
repair, global routing with repair, detailed routing to the router's end,
an ECO stage on the routed block, extraction, the GDS and the hand-off views,
then the sign-off command and the project's own checks. Its last whole run,
signoff-3 (runs/signoff-3.rst), was at commit 7ee1712; every figure below
comes from it or from the stages it ran (place-4, cts-6, grt-8, route-10 and
eco-1, runs/runs.rst) unless the row names another run. Its verdict was
SIGNOFF FAIL: besides the listed misses, the clock slew at TT failed
unlisted, and the listed DRC and LVS rows had nothing left under them.
`signoff/pending` now lists exactly what failed, with its figure, and the
sign-off command run again on the same layout at commit 50b0b61 (signoff-4)
gave SIGNOFF OPEN: 25 checks passed, and routing, slack and clocks are open.

What is open: setup at SS misses by 2.4 ps on two copies of one clock gate's enable; 59
flop clock pins exceed the 60 ps clock slew limit at TT; one router
violation is left; clock skew (121.5 ps), insertion delay (455.8 ps) and the
idle power ratio (19.86%) miss their targets. Hold at SS and FF, the
electrical checks, DRC, LVS, the drop and every function and logic check
pass.

The RTL is frozen at commit 0a4b860. Two changes have followed, with their
reasons: in eb6ed0b the stage-2 clock gate of the pipeline takes its enable
from the valid flags of the slot sources instead of the slot decision, which
reached the gate 56.1 ps late at SS on the routed block (signoff-2). That
path met timing afterwards. Then a coarse engine clock gate near the root
was added for the idle power of 19.86%. It stops every clock gate and macro
that needs work in flight (doc/plan.rst, Clock gating), and the layout
figures below predate it. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), setup at SS | WNS -2.4 ps, 3 endpoints, on copies of merge bank 3's buffer-gate enable (signoff-3); +13.6 ps after global routing and repair (grt-8) | open |
| hold at SS and FF | met | met in both modes at SS and FF (signoff-3); +6.7 ps at FF after the ECO (eco-1) | met |
| register clock, scan shift | 200 MHz asynchronous, 100 MHz | reg_clk and shift mode meet setup and hold (signoff-3) | met |
| uncertainty, OCV | setup 35 ps, hold 10 ps, 5% | in the SDC (10% on the typical-only macros); sign-off's sdc check passes (signoff-3) | met |
| port budgets | west 45%, east 55%, north 50%, south 2.5 ns | in the SDC, against the mean clock arrival; sdc passes, and clocks passes its port items (signoff-3) | met |
| clock slew | 60 ps at TT (sign-off's ASAP7 limit) | 73.5 ps, 59 of 11,412 flop clock pins over (signoff-3) | open |
| clock skew | 80 ps over flops and SRAM clock pins | 121.5 ps at SS late, extracted parasitics (eco-1, `make clock-report`); the flops alone span 110.2 ps | open |
| insertion delay | 350 ps | 455.8 ps at SS late, at map cache data macro D1 (eco-1) | open |
| outline | 1.6:1 at 52% | core 255.744 x 159.840 um, die 262.656 x 164.160 um; 52.76% of the core with macros after the ECO (signoff-3, `make layout-metrics`) | met |
| layers | M1 to M7 | signal M2 to M7 (M1 for pins), clock M5 to M7, supply pins on M7 | met |
| routing, DRC, LVS | clean | one router violation, M4 spacing at tag macro T1 (route-10, eco-1); drc and lvs pass (signoff-3) | open |
| static IR drop | 3% per rail | ir passes at the workload's power, fed at the chip straps' crossings (signoff-3) | met |
| SLVT share | at most 32% of cells | 19.67% of logic cells (signoff-3) | met |
| hold buffers | under 10% of cell area | 4.57% (434.1 um2 of HB cells, signoff-3) | met |
| idle power | at most 15% of full load | 19.86% at TT, extracted parasitics (eco-1, `make power-ratio`): 2.633 mW of 13.260 mW | open |
| lookup rate | at least 100% | 100% (`test=workload`, signoff-3) | met |
| write slots | at least 100% | 105.9% | met |
| hit latency | at most 5 cycles | 5 | met |
| commit visibility | at most 6 cycles | 0 | met |
| size | about 50,000 cells, 16 macros | 50,515 cells after synthesis of eb6ed0b (49,490 at the freeze), 59,611 logic cells after the ECO without fill or taps (signoff-3), 16 macros | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage and mutants pass (signoff-3); one survivor, in the commit unit's map-read count | met |

The block is one flat level with no hardened partitions, so the flat timing
across a hierarchy that the requirements ask of partitioned designs does not
apply, and sign-off's timing is the block's own.

Open beyond the targets: lookups that all hit one merge bank while its
commits arrive reach 89.2% of the lookup rate (`test=same_bank`, listed in
`signoff/pending`), because a single-port bank cannot give every commit a read
and a write between back-to-back lookups.

The bench's `test=core_reset` ends with a core reset taken with 129 map
writes queued, while the DRAM controller holds every AW and W for 8 cycles and
answers each request in 8. Every cycle in which a map write waits on
`axi_awready` or `axi_wready` is added to the 600-cycle drain bound, once even
when both wait, and the core must become ready within that bound plus the
256-cycle clear and the configuration copy. In `signoff run signoff/l2p.toml
--only bench` the core became ready at cycle 10022 against a bound of cycle
10809, with 1031 such cycles counted.

Detailed routing now runs to the router's end: with M2 and M3 held back at
global routing and the non-default rules kept on the main tree only, the
violations fall from 15,647 after the first iteration to one after the
seventh, in 64 minutes at twelve threads (route-10). The one left is M4
spacing between a read wire of tag macro T0 and tag macro T1's obstruction.

The ECO stage (flow/l2p/eco.tcl) repairs the routed block on its own
extracted parasitics and reroutes only the nets it touched. On eco-1 it
brought hold from -4.5 ps on the route to +6.7 ps (worst, at FF) and cleared the slew misses
that signoff-2 had. Setup repair is not in it yet, and its upsizing of
clock leaf buffers did not cure the clock slew at TT: the gated clock nets
of eleven match-table entries reach flops up to 77 um from their leaf
buffer, so the wire sets the slew. Splitting those nets' loads, in the ECO
or in the tree stage, is the next step, with setup repair in the ECO.

The clock tree's skew, insertion delay and idle power share one cause. A
clock gate is one sink of the tree, with its whole subtree as insertion
delay, so the gates sat high in the tree and their enables were the worst
setup paths (cts-1). Cloning each gate per cluster of 32 sinks before the
tree brought setup close, but the ungated tree now reaches about 400 gates,
which raised idle power from 17.2% to about 20% of load, and the tree pads
ungated registers to the gated branches' depth only coarsely. Cloning only
the gates whose enables fail, or computing those enables a cycle early,
would keep the timing gain at less cost.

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
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, protocol models, integration notes (`integration.rst`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks must fail on |

## Tools

The flow uses the tools installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog (Debian package
`iverilog`), KLayout, and the ASAP7 platform of OpenROAD-flow-scripts where it
lies (`$FLOW_HOME`). The project's sign-off is the machine's `signoff`
command (version 1.6d); only its SIGNOFF PASS counts as signed off.
`make model` needs the Debian package `rumur`, and the pin and register maps
need `python3` with docutils, which reads the specification's tables.

## Building and testing

The test command is `make ci` (`.ci/run` calls it from a clean clone with
all the machine's cores). It runs `signoff run signoff/l2p.toml --only
lock,design,bench,coverage,mutants`, synthesis, the flow through global
placement, the sign-off's early check on the placed database, the floorplan
and scan check (which is first seen to fail on
`tests/cases/floorplan_bad.def`), and the sign-off's placement, macro and grid
checks on the global placement legalized without repair (`make place-legal`).
The source checks run beside synthesis and placement, and the three checks of
the placed block run beside each other. Synthesis and placement keep four
threads and the layout check two, the source checks take the rest, and the
early check takes what the source checks have given back by then. Each
stage's start, time and result go to `build/ci/times.tsv`.

On a clean clone of commit 6e6eaf7 at six threads, it took 16.5 minutes
(988 s), with other builds and simulations beside it (load average 3.6 to
11.2 on the 15 cores). The stages of the last sequential run (a clean clone
of 50b0b61 at four threads, 41 minutes) are given for comparison.

| stage | 50b0b61, sequential (s) | 6e6eaf7, start (s) | 6e6eaf7, time (s) |
|---|---|---|---|
| source checks | 581 | 0 | 763 |
| synthesis | 238 | 0 | 203 |
| floorplan and global placement | 618 | 203 | 624 |
| early check | 178 | 827 | 161 |
| floorplan and scan check | 5 | 827 | 5 |
| layout check | 850 | 832 | 108 |
| whole run | 2,470 | | 988 |

Global placement sets the pace. In a profiled run of that step alone, about
480 of its 590 s went to the repair inside the timing-driven placer, which
keeps little more than one core busy. The layout check legalizes the global
placement in seconds, where it used to repeat the whole of `make place` with
its repair.

| target | what it builds |
|---|---|
| `make synth` | scan netlist `build/synth/l2p.v` and its timing at the slow corner |
| `make place` | floorplan, power grid, placement: `build/pnr/placed.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree and repair, global routing and repair, fill and detailed routing, repair on the routed block, extraction: `build/pnr/final.odb` |
| `make handoff` | everything for chip integration in `build/handoff/`, listed in its `MANIFEST`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, clock and power reports, scan chains, pin and register maps (`doc/integration.rst`) |
| `make checks`, `make power-ratio`, `make scan-sim` | the project's own checks on the final database |
| `make engine-gate-bad` | the workload on a copy of the RTL without one term of the engine clock gate's enable, which must stop on the engine clock check (tests/cases/engine_busy_bad.patch) |
| `make bench-cases` | the bench's bad cases: each `tests/cases/bench_*.patch` breaks a copy of the sources, and the run that it names must fail with its message (about 2 minutes a case) |
| `make register-map` | the register map from the RTL, checked against `doc/interface.rst` after its bad case has failed |
| `make model` | both Murphi models (about 7 minutes, outside CI) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run (recorded in `runs/signoff.csv`) and the own checks, with a summary in `build/signoff_summary/summary.tsv` |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, not their dates. OpenROAD stages run at a fixed
thread count (four, twelve for detailed routing and the ECO stage, which
run alone), because their results repeat only at the same count. From an
empty build folder, the layout stages take about three hours on 15 cores
(detailed routing 64 minutes, the ECO stage 48), and the sign-off run
about half an hour at twelve threads.
