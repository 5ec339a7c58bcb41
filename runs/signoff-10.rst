signoff-10: the intake rules for the hit bound, laid out
========================================================

signoff-10 lays out the RTL with the intake rules of doc/plan.rst
(Operation), which keep every hit of ``make hit-bound`` within 5 cycles. The
flow is that of signoff-9. It ran ``make signoff THREADS=11`` on a clean
clone of fd1e69b from synthesis on. A first start at 90d496b was stopped in
the tree stage, when the stage-1 model found that its 8-cycle install and
replay hold still let a replay starve (fd1e69b changes that count). The
commits after fd1e69b add tests, the model and documents, and leave every
stage input as it was.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,806 cells (signoff-9: 49,746), 11,420 flops; worst setup +147.7 ps
       before placement (+14.8 ps at 90d496b, on a merge macro address)
   * - placement
     - setup +7.2 ps on estimates (release-1: +10.7 ps)
   * - clock tree
     - flops at 285.3 to 378.3 ps on estimates after balancing (signoff-9:
       295.6 to 333.4 ps); the long-wire repair of the clock nets buffered
       two nets (signoff-9: one); the repair at 85 ps on the gates' clock
       pins started from 2,441 endpoints; 2,507 hold buffers; setup
       +47.9 ps, hold +0.14 ps
   * - global routing
     - no overflow; repair from 1,085 endpoints (28 buffers, 462 cells
       resized), 584 hold buffers; setup +80.2 ps, hold +7.7 ps
   * - detailed routing
     - 17,034 violations after the first iteration, then 1,611, 884, 10 and
       0, in 55 minutes; setup +46.2 ps and hold +3.0 ps on the route's SPEF
   * - ECO (eco-12)
     - 30 clock drivers upsized for the slew at TT, no macro clock buffer
       step (earliest flop 274.4 ps), no sizing move for setup, hold
       repaired at 662 endpoints; 664 cells new, resized or moved, 1,362
       nets routed to 0 violations, with no DRT-1231
   * - final
     - setup +45.9 ps and hold +14.5 ps at SS, hold +7.8 ps at FF (flow
       timing on the extracted SPEF)

The worst setup path runs from ``u_pipe.s2_valid`` to the clock gate enable
of match-table entry 51 (runs/signoff-10/worst_setup_SS.txt, +45.9 ps), and
the worst hold path at FF from the input ``op_data[86]`` to the port
register (runs/signoff-10/worst_hold_FF.txt, +7.8 ps).

Clock tree
----------

.. list-table:: Clock report (scripts/clock_report.tcl on final.odb and its SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - signoff-9
     - signoff-10
   * - flops
     - 263.3 to 311.9
     - 274.6 to 354.4
   * - SRAM clock pins
     - 297.8 to 332.3
     - 309.4 to 345.7
   * - skew over both (limit 80)
     - 69.0
     - 79.8
   * - insertion (limit 350)
     - 332.3
     - **354.4**

Insertion misses by 4.4 ps, at the flops of match-table entry 17
(runs/signoff-10/clock_report.txt). Their clock runs through a BUFx16f
named ``wire11515``, which the tree stage's long-wire repair of the clock
nets (RSZ-0047, "Found 2 long wires") put between the fourth-level buffer
``clkbuf_4_8__f_clock_engine_root`` and six leaf buffers. Leaf 38 then
drives 17 gates over 29 fF in 59.5 ps, and its flops arrive about 40 ps
after the flops' mean (302.2 ps there without derate, 279.4 ps mean with
the late derate over all flops). The balancing step pads early leaves but
cannot pull a late one in, so it left the flops at 285.3 to 378.3 ps on
estimates. signoff-9's tree had one such net, and not on a leaf path. The
fix belongs to the tree stage: keep the long-wire repair off the tree's
trunk, or size and place the fourth level for the leaves it drives, and
judge it at the tree stage's estimate. It was not run in this session.

Sign-off
--------

``signoff run signoff/l2p.toml -j 11 --record`` at fd1e69b gave ``SIGNOFF
PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (runs/signoff-10/signoff.txt), with setup +45.9 ps and hold
+8.1 ps at worst over modes and corners, 86.7 mW on the load window, a
static drop of 1.11% (7.78 mV) on VDD, 9,665.5 um2 of cells and 599,427 um
of wire (runs/signoff.csv).

Own checks
----------

The figures below were read while ``make signoff`` ran, from the same
build folder.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist
     - pass (8 chains, 3,274 cycles)
   * - four-state
     - pass
   * - hit bound (``make hit-bound``)
     - pass: 4 cycles after one or two displacing ``UPDATE`` or ``WRITE``
       operations, 5 after two installs (signoff-9: 6)
   * - lookup order (``make lookup-order``)
     - **fail**: 13 of 15 lookups, as on signoff-9
   * - layout metrics
     - pass: 53.16% of the core with macros, 24.11% SLVT (14,272 of 59,187
       logic cells), hold cells 3.93% of cell area (380.06 um2)
   * - clock report
     - **fail**: insertion 354.4 ps (limit 350), skew 79.8 ps (limit 80)
   * - idle power ratio
     - pass: 9.35% (1.416 mW of 15.148 mW at TT)

``make stage1-order`` is newer than fd1e69b and was not part of this run.
It passed on the same RTL at fb661b4 (three runs, four bad cases failing
as expected).

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since not every own
check passes. The insertion fix at the tree stage was not tried.
