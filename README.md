# Bogbean-L2P

Bogbean-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map of 32-bit physical addresses (one per 64 KB
indirection unit) that lives in DRAM, answers lookups at one per clock, turns
partial writes into whole-unit merges at the flash back end, and commits the
new addresses that come back. It is one flat ASAP7 block at 850 MHz with
about 50,000 cells and 16 SRAM macros.

![routed block of signoff-16 (release 1.7): standard cells, macros, M7 supply straps and pins](runs/signoff-16/l2p.png)

**Release 1.7** is tagged `v1.7`. The sign-off command gives it **SIGNOFF PASS**, and both clock limits pass. It is **not signed
off at every target**: the same-bank lookup rate and the `WRITE` rate on
one merge bank miss (below). Its layout is signoff-16's
(runs/signoff-16.rst). Its RTL counts a parked match table, in which every
entry waits for a merge slot, as empty in `STATUS.IDLE` while `CTRL.ENABLE`
is 0, so firmware can change the map base while a `WRITE` or `UPDATE`
waits for the slot of a merge that the back end holds
(`test=base_change_wait`), and its merge request queue holds nine
requests, so that `WRITE` operations over the four merge banks meet the
write rate (`test=write_four_banks`). Its flow gives `scan_en` a port
buffer of its own in the placement and keeps every signal port's net out
of the later repairs. That run was `make signoff THREADS=10` on a clean
clone of 4982578 with an empty build folder, so every stage ran from
synthesis, and the sign-off command ran by hand in the clone at bba0312,
whose changes since 4982578 (tests, documents and signoff/pending) touch
no stage input. Release 1.6 (tag `v1.6`, commit 4d31ea7,
runs/signoff-15.rst) is the RTL before these two changes, and failed the
sign-off command on the port buffer of `scan_en`. Release 1.5 (`v1.5`,
5ac2222, runs/signoff-14.rst) is the flow without the setup sizing stage
on the RTL before the match table room rule, release 1.4 (`v1.4`, 0f7331f,
runs/signoff-13.rst) the RTL before the port, reset and room_wait mends,
release 1.3 (`v1.3`, c1aa4da, runs/signoff-12.rst) the RTL before the
lookup history, release 1.2 (`v1.2`, 848618c, runs/signoff-11.rst) the RTL
before rule 5 of the intake, release 1.1 (`v1.1`, 203d5f6,
runs/signoff-9.rst) the RTL before the intake rules, and release 1.0
(`v1.0`, 4ecffa2, runs/release-1.rst) had an LVT clock tree and missed the
clock insertion delay at 382.6 ps.

The sign-off command gave **SIGNOFF PASS** on signoff-16: `signoff run signoff/l2p.toml -j 8 --record` in the clone at bba0312 passed all 28 checks that apply (runs/signoff-16/signoff.txt). Its electrical check finds every port behind a buffer, so the port-buffer row is gone from `signoff/pending`. Setup is +21.5 ps and hold +6.0 ps at worst over both modes and corners (runs/signoff.csv). Since not every target is met, `signoff run signoff/l2p.toml --release` was not run.

The clock limits pass on the extracted route: skew 69.4 ps at SS and
insertion 323.1 ps at SS with the late derate (`make clock-report`,
signoff-16). The
tree stage repairs long clock wires after the last tree level moves to its
leaves and clusters the engine sinks within 40 um, which keeps the engine
tree at three levels (runs/cts-16.rst). Every cell of the clock tree is
SLVT (runs/cts-13.rst). The clock gates' enables are repaired with 85 ps of
setup uncertainty at the gates' clock pins before routing, the ECO stage
sizes for setup on the route's parasitics with the project's own script
(flow/lib/eco_sizing.tcl), and it runs again from the routed block if its
router stops on a pin without an access point (DRT-1231).

What is open, each in `signoff/pending`:

- the same-bank lookup rate, 89.2% against 100% (`test=same_bank`), where
  four proposals failed their reviews;
- the `WRITE` rate on one merge bank, 75.7% (`make write-rate`: 3,000
  `WRITE` operations of one bank with 2,827 commits take 11,654 cycles
  against 8,827). It has the same cause as the lookup rate: every `WRITE`
  reads and writes its bitmap and record rows, and a commit reads and then
  writes its record in the same single-port bank. The bank-cycle account in
  doc/plan.rst (Merge records and bitmaps) finds no schedule within the
  four record macros. The same stream over four banks meets the rate
  (`test=write_four_banks`: 7,734 to 7,775 cycles against bounds of 8,704
  to 8,722 in three draws).

The thinnest margin of release 1.7 is hold, +6.0 ps at FF at sign-off
(+2.6 ps in the flow) from the input `op_data[80]` through its port buffer
and a hold buffer into the intake's port register, which rests on the
budget's 0 ps minimum input delay. Setup has +21.5 ps at SS at sign-off and
in the flow, from the stage-3 set forward flop into the response queue
(`u_response.u_queue.storage`).

The RTL was frozen at commit 0a4b860. Nine changes have followed, each
with its reason. In eb6ed0b the stage-2 clock gate of the pipeline takes its
enable from the valid flags of the slot sources instead of the slot
decision, which reached the gate 56.1 ps late at SS on the routed block
(signoff-2). In c036be2 an engine clock gate at the clock root stops every
clock gate and macro that needs work in flight, for the idle power of 19.86%
on eco-1 (doc/plan.rst, Clock gating). In 5a8347a the response queue keeps
draining through a core reset: an UPDATE whose response waited behind a held
one had already written its map entry, and the reset dropped the response
(`test=core_reset` at seed 16, and now a directed case in that run). The
specification now says that an operation answered before a core reset has
taken effect and keeps its response. Release 1.0 is built on all three.
In 90d496b and fd1e69b the intake rules for the hit bound change the
stage-1 priority and the intake (doc/plan.rst, Operation), for the 6-cycle
hits of `make hit-bound`; signoff-10 and release 1.2 are built on them.
In baf09fe rule 5 of the intake drops `op_ready` behind a WRITE or UPDATE
short of bank-buffer or journal room, for the 14 to 46-cycle hits of `make
hit-bound-room`; signoff-12 and release 1.3 are built on it.
In cf8807a the lookup history answers a lookup that waits behind a WRITE
or UPDATE of its IU from the state before a later commit, for the 13 of 15
lookups of `make lookup-order` that returned the committed address;
signoff-13 and release 1.4 are built on it. In b5d4f16 and 99ce8ea the
port, reset and pipeline mends above follow faults found at the ports of
release 1.4, each with a directed run that failed on it; signoff-14 and
release 1.5 are built on them. In d9c9582 the intake counts its operations
against the match table's 55 entries and the commit hold no longer gives
way when no entry is free, for the lookups that answered a later commit
and the 1017-cycle hit of `make full-table`; signoff-15 and release 1.6 are
built on it. In 8609bb7 `STATUS.IDLE` counts a parked match table as empty
while `CTRL.ENABLE` is 0 and the merge request queue grows from five places
to nine, for the map base change that could never finish while an
operation waited for its merge slot and for the four-bank `WRITE` stream
that missed the write rate at 96.6%; signoff-16 and release 1.7 are built
on it.

## Targets and results

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), setup at SS | +21.5 ps at SS on the extracted route (eco-20, no sizing move needed), from the stage-3 set forward flop into the response queue; +21.5 ps at sign-off, on the same path (slack passes in both modes); +30.6 ps after global routing; +7.9 ps at sign-off on signoff-15 | met |
| hold at SS and FF | met | met in both modes at SS and FF (slack passes); +6.0 ps at sign-off at FF; +2.6 ps in the flow at FF, from `op_data[80]` through its port buffer and a hold buffer into the intake's port register; +24.3 ps at SS (eco-20); +4.6 ps on signoff-15 | met |
| register clock, scan shift | 200 MHz asynchronous, 100 MHz | reg_clk and shift mode meet setup and hold (signoff-16); the shift mode times `scan_en` to every SE pin and clock-gate test enable | met |
| uncertainty, OCV | setup 35 ps, hold 10 ps, 5% | in the SDC (10% on the typical-only macros); sign-off's sdc check passes | met |
| port budgets | west 45%, east 55%, north 50%, south 2.5 ns | in the SDC, against the mean clock arrival; sdc and clocks pass their port items | met |
| clock slew | 60 ps at TT (sign-off's ASAP7 limit) | clocks passes its slew items, after the ECO upsized 15 clock drivers (signoff-16) | met |
| slew at other pins | 320 ps (Liberty) | met: electrical passes every slew item in every mode and corner; 490 ps on test-enable pins on signoff-5 | met |
| clock skew | 80 ps over flops and SRAM clock pins | 69.4 ps at SS late, 65.9 ps at FF late, extracted parasitics (`make clock-report`): at SS flops at 253.8 to 315.5 ps, SRAM clock pins at 303.9 to 323.1 ps (signoff-16); 68.0 ps on signoff-15 | met |
| insertion delay | 350 ps | 323.1 ps at SS late, at merge record macro 1's clock pin (signoff-16); 332.4 ps on signoff-15, 354.4 ps on signoff-10, whose tree had a fourth level (runs/cts-16.rst) | met |
| outline | 1.6:1 at 52%, fixed at RTL freeze | core 255.744 x 159.840 um, die 262.656 x 164.160 um (the limits' goals); 53.99% of the core with macros (signoff-16; 53.68% on signoff-15) (`make layout-metrics`) | met |
| layers | M1 to M7 | signal M2 to M7 (M1 for pins), clock M5 to M7, supply pins on M7 | met |
| routing, DRC, LVS | clean | no router violation after the router's fifth pass, the ECO or the setup sizing stage (eco-20); routing, drc and lvs pass (signoff-16) | met |
| static IR drop | 3% per rail | ir passes: 1.11% on VDD (7.8 mV) and 1.14% on VSS (8.0 mV) at 86.5 mW, fed at the chip straps' crossings (signoff-16) | met |
| SLVT share | at most 32% of cells | 22.83% of logic cells (`make layout-metrics`, signoff-16; 21.90% on signoff-15) | met |
| hold buffers | under 10% of cell area | 3.80% of cell area in HB cells (signoff-16; 4.02% on signoff-15) | met |
| idle power | at most 15% of full load | 9.75% at TT, extracted parasitics (`make power-ratio`): 1.453 mW of 14.906 mW (signoff-16); 9.78% on signoff-15 | met |
| lookup rate | at least 100% | 100% (`test=workload`) | met |
| write slots | at least 100% | 102.8% in the workload (`test=workload`); 3,000 `WRITE` operations over four merge banks meet the rate (`test=write_four_banks`), and on one merge bank they reach 75.7% (`make write-rate`) | open |
| hit latency | at most 5 cycles | 5 in the workload, on the first operation after idle (`test=wake`), in `make hit-bound`, `make hit-bound-room`, `make hit-bound-stall`, `make room-replay` and `make full-table` (hits behind 53 to 55 waiting misses with `axi_arready` held low), and among `WRITE` operations and completions (`test=hit_mixed`, with `WRITE` operations refused for a merge place while the queue drains) on the laid-out RTL (signoff-16) | met |
| commit visibility | at most 6 cycles | 0 | met |
| size | about 50,000 cells, 16 macros | 53,186 cells after synthesis, 16 macros (signoff-16); 50,725 on signoff-15, before the merge request queue grew to nine places | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.9% of lines and 99.8% of branches by the design's own bench; the mutant check passes at 90.0% of all mutants and 85.0% of control mutants by the design's own bench alone, with two survivors: the write replay term of the bank load (rtl/l2p_pipe.v:295), which `make room-replay` catches through its stage-1 check, and the third bank's pending count in the merge unit's empty term (rtl/l2p_merge.v:367), which no run catches (signoff-16) | met |

The block is one flat level with no hardened partitions, so the flat timing
across a hierarchy that the requirements ask of partitioned designs does not
apply, and sign-off's timing is the block's own.

Open beyond the targets: lookups that all hit one merge bank while its
commits arrive reach 89.2% of the lookup rate (`test=same_bank`, listed in
`signoff/pending`), because a commit reads and then writes its record in a
single-port bank. Four proposals were reviewed and none was built
(doc/design_review.rst, T1 to T7 and B1 to B6). The last writes a final
commit speculatively in its own slot, which the macros allow if they return
the old row during a write, as their behavioural models do; its review
found that its stage-1 order could break commit visibility, that nothing
outside the plan carries the read-first premise, and that the hit bound
still needs two exceptions.

The clock tree (doc/plan.rst, Clock tree) follows the engine gate: the gate
and a BUFx24 stand at the `clk` pin, every fine gate is split into copies of
at most 16 flops within 30 um that drive their flops directly, and the tree
builder balances the engine clock's gates alone in three levels, the last
one centred on its leaves. The ungated branch is built by location and
padded to the engine side's 90th percentile, every clock gate and ungated
leaf is sized or padded into the middle 80% of the flops' arrival, and the
macros hang on the engine tree at the flops' mean through a buffer beside
their tree net's driver (runs/cts-10.rst). Every cell that the tree stage
places or sizes is SLVT (runs/cts-13.rst). The ECO stage upsizes the
buffer of any SRAM clock pin that arrives more than 70 ps after the earliest
flop on the route's extracted parasitics (runs/release-1.rst); on signoff-9
no pin needed it. The flops arrive between 263.3 and 311.9 ps at SS with the
late derate, and the SRAM clock pins at 297.8 to 332.3 ps (release-1, LVT:
308.5 to 382.6 and 342.9 to 380.1 ps).

The bench's `test=core_reset` ends with a core reset taken with 129 map
writes queued, while the DRAM controller holds every AW and W for 8 cycles and
answers each request in 8. Every cycle in which a map write waits on
`axi_awready` or `axi_wready` is added to the 600-cycle drain bound, once even
when both wait, and the core must become ready within that bound plus the
256-cycle clear and the configuration copy. The core became ready at cycle
10022 against a bound of cycle 10809, with 1031 such cycles counted.

Known weaknesses of the bench: `test=reg_reset` waits for traffic that
still holds when the register reset lands, and at 20 seeds it failed at one
(seed 9) on the RTL of release 1.6, which was not run again on release 1.7, with "the core stopped taking operations during a register
reset": 30 operations were open with 3 fills, and no operation was taken in
the 74 cycles of the check. The same bench fails at four seeds on the RTL
of release 1.5 (5, 9, 10 and 11). The cause, most likely the intake waiting
for fills behind lookups that hold history places, was not traced, and the
listed seed passes. In mixed traffic a hit now responds within 5 cycles
(`mixed_hit_latency_max_cycles` 5; 20 on release 1.5 with the same bench),
which the run prints without judging. The reference model lets a lookup that waits behind
another operation of its IU see commits accepted after it, which hides the
lookup-order fault from the twelve runs; `make lookup-order` and `make
lookup-history` judge those cases on their own. `test=order_foreign` fails
on a copy without room_wait and the old commit hold, but not on one that
restores only the old commit hold, because room_wait alone no longer lets
the head of the intake wait for a queue place. When the core leaves a reset
with `CTRL.ENABLE` at 0, no port shows the ready cycle, so the bench takes
it from `STATUS.READY` within about 40 cycles. Writes of `CTRL` back to back
keep the configuration copy from starting, since a waiting access goes
ahead of it (doc/interface.rst, Resets), and no run measures how long
register traffic can delay the copy. With nine merge places,
`test=hit_mixed` reaches a `WRITE` refused for a place only while the queue
drains after `fbe_req_ready` was held low: no stream tried refused one with
`fbe_req_ready` high from the start, so that input is not shown, and the
older cases of the run no longer reach a refused `WRITE` at all.
`make lookup-history` on the laid-out RTL had not finished when the release landed (its three bad cases failed as expected), so it has no result for release 1.7. `test=base_change_wait` expects `STATUS.IDLE` within two register reads,
a bound taken from the depth of the synchronizers, since the interface
states no latency for it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/FILES` gives the order |
| `tb/`, `model/l2p_model.sv` | self-checking testbench and its transaction-level reference model |
| `model/murphi/` | Murphi models of the message protocol and of the pipeline |
| `model/stage1/` | cycle model of stage 1 for the hit bound, former rules and rules as built |
| `model/lookup_history.py` | cycle model of the lookup history for the lookup order, present and proposed rules |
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

On a clean clone of 203d5f6 with `.ci/run` and all 15 cores, alone on the
machine, it took 10.9 minutes (655 s: sources 182, synthesis 150, placement
412, early check 93, floorplan check 3, layout check 77), and every stage
passed. Beside a detailed routing run at twelve threads, a clean clone of
95130bf at five threads took 23.8 minutes. The stages of an earlier run at
six threads (6e6eaf7) and of the last sequential run (a clean clone of
50b0b61 at four threads, 41 minutes) are given for comparison. On the
machine of signoff-12 and signoff-13, `.ci/run` on a clean clone of 0f7331f
at fifteen threads took 7.4 minutes (442 s: sources 335, synthesis 95,
placement 279, early check 68, floorplan check 3, layout check 56), and
every stage passed.

| stage | 50b0b61, sequential (s) | 6e6eaf7, start (s) | 6e6eaf7, time (s) | 203d5f6, start (s) | 203d5f6, time (s) |
|---|---|---|---|---|---|
| source checks | 581 | 0 | 763 | 0 | 182 |
| synthesis | 238 | 0 | 203 | 0 | 150 |
| floorplan and global placement | 618 | 203 | 624 | 150 | 412 |
| early check | 178 | 827 | 161 | 562 | 93 |
| floorplan and scan check | 5 | 827 | 5 | 562 | 3 |
| layout check | 850 | 832 | 108 | 565 | 77 |
| whole run | 2,470 | | 988 | | 655 |

Global placement sets the pace. In a profiled run of that step alone, about
480 of its 590 s went to the repair inside the timing-driven placer, which
keeps little more than one core busy. The layout check legalizes the global
placement in seconds, where it used to repeat the whole of `make place` with
its repair.

| target | what it builds |
|---|---|
| `make synth` | scan netlist `build/synth/l2p.v` and its timing at the slow corner |
| `make place` | floorplan, power grid, placement: `build/pnr/placed.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make eco-setup`, `make final` | clock tree and repair, global routing and repair, fill and detailed routing, repair on the routed block, setup sizing on the repaired block's extracted parasitics, extraction: `build/pnr/final.odb` |
| `make handoff` | everything for chip integration in `build/handoff/`, listed in its `MANIFEST`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, clock and power reports, scan chains, pin and register maps (`doc/integration.rst`) |
| `make checks`, `make power-ratio`, `make scan-sim` | the project's own checks on the final database |
| `make engine-gate-bad` | the workload on a copy of the RTL without one term of the engine clock gate's enable, which must stop on the engine clock check (tests/cases/engine_busy_bad.patch) |
| `make hit-bound` | the bench's run `test=hit_bound`, which is not among the twelve runs of `design.json` that sign-off takes, after its bad case |
| `make hit-bound-room` | the bench's run `test=hit_bound_room`, hits behind an UPDATE that waits for room in the map write path while `axi_awready` is low, also outside the twelve runs, after its two bad cases |
| `make hit-bound-stall` | the bench's run `test=hit_bound_stall`, hits behind a WRITE that waits for a merge request queue place while `fbe_req_ready` is held low for 1 to 64 cycles, also outside the twelve runs, after its two bad cases |
| `make room-replay` | the bench's run `test=room_replay`, WRITEs of one bank among hits next to commits and replays of that bank, with the stage-1 check bound in, also outside the twelve runs, after its two bad cases |
| `make lookup-order` | the bench's run `test=lookup_order`, lookups accepted one or two cycles before a completion of their IU, also outside the twelve runs, after its bad case |
| `make lookup-history` | the bench's run `test=lookup_history`, 133 cases of one IU's lookups, WRITEs and UPDATEs around its completion, judged against the commit points that doc/interface.rst allows, also outside the twelve runs (and an extra bench of the mutant check), after its three bad cases |
| `make write-rate` | the bench's run `test=write_same_bank`, 3,000 `WRITE` operations of one merge bank judged against two cycles a `WRITE` and one a commit; it fails (signoff/pending). The same stream over four banks is `test=write_four_banks`, one of the sign-off command's extra runs |
| `make full-table` | the bench's run `test=full_table`, hits and lookups shown while 46 to 55 misses wait with `axi_arready` held low, with a check from the ports that at most 54 operations are held, after its bad case |
| `make bench-cases` | the bench's bad cases: each `tests/cases/bench_*.patch` breaks a copy of the sources, and the run that it names must fail with its message (about 2 minutes a case) |
| `make register-map` | the register map from the RTL, checked against `doc/interface.rst` after its bad case has failed |
| `make model` | both Murphi models (about 7 minutes, outside CI) |
| `make model-history` | the cycle model of the lookup history of doc/design_review.rst, which must find the lookup-order fault under the present rules and none under the proposed ones (about 2 minutes, outside CI) |
| `make stage1-model` | the cycle model of stage 1, which must find the 6-cycle hits under the present rules and none under the intake rules of doc/design_review.rst (30 s, outside CI) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run (recorded in `runs/signoff.csv`) and the own checks, with a summary in `build/signoff_summary/summary.tsv` |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, not their dates. OpenROAD stages run at a fixed
thread count (four, twelve for detailed routing and the ECO stage, which
run alone), because their results repeat only at the same count. Two
ECO stages or routing runs beside each other do not fit in 48 GB: the ECO
stage alone takes about 32 GB at twelve threads. From an empty build folder,
`make signoff` took two hours and 25 minutes on 15 cores for signoff-12, whose own checks ran one after another. On release-1 synthesis
took 4 minutes and the floorplan and placement 12. On signoff-9 the clock
tree took 20, global routing 30, detailed routing 47, the route's
extraction and clock slew read 4, the ECO 31, the final extraction 3, the
hand-off 20, the sign-off run 24 at twelve threads and the other own checks
10.
