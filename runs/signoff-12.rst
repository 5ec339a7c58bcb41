signoff-12: rule 5 of the intake, laid out
==========================================

signoff-12 lays out the RTL with rule 5 of the intake (doc/plan.rst,
Operation), which keeps hits out of the intake behind a ``WRITE`` or
``UPDATE`` short of bank-buffer or journal room. The flow is signoff-11's,
unchanged. It ran ``make signoff THREADS=11`` on a clean clone of 68de8b3
with an empty build folder, so every stage ran from synthesis on. The whole
run, own checks included, took about two and a half hours on this machine,
with 22 minutes of detailed routing.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 49,801 cells (signoff-11: 49,724), 11,422 flops, SLVT 25.9%; setup
       +78.6 ps with ideal clocks, +10.7 ps on placement estimates
   * - clock tree
     - engine tree of 1,595 sinks in three levels (120 nets); ungated
       branch padded by one buffer; balance to 294.3 to 315.8 ps with 600
       size steps and 416 buffers, flops at 281.3 to 325.9 ps on estimates;
       the repair at 85 ps on the gates' clock pins started from 1,930
       endpoints; 2,297 hold buffers; setup +40.5 ps, hold +3.8 ps
   * - global routing
     - no overflow, 735,680 um of guides; 400 buffers for design repair, 51
       for setup; setup +39.2 ps, hold +7.0 ps
   * - detailed routing
     - 16,732 violations after the first iteration, then 1,741, 910, 14, 3,
       3 and 0, in 22 minutes at a peak of 30.7 GB; setup +9.2 ps and hold
       -2.8 ps at SS on the route's SPEF
   * - ECO (eco-14)
     - 32 clock drivers upsized for the slew at TT, two size steps on macro
       clock buffers (earliest flop 256.8 ps), one sizing move for setup
       (+9.2 to +16.3 ps), hold repaired from 521 endpoints inside the
       margin; 546 cells new, resized or moved, 1,102 nets routed to 0
       violations, with no DRT-1231
   * - final
     - setup +13.9 ps and hold +25.9 ps at SS, hold +5.8 ps at FF (flow
       timing on the extracted SPEF)

The worst setup path runs from the intake's ``skid_head``, on the ungated
branch behind three balance pads, to the match table's ``waiting_count[5]``
(runs/signoff-12/worst_setup_SS.txt, +13.9 ps). It is the path of signoff-9
and signoff-11, now with rule 5's terms in the intake, and it is 8.4 ps
thinner than on signoff-11. The worst hold path at FF runs from the commit
unit's ``cpl_data[27]`` to the write data of the completion journal
(runs/signoff-12/worst_hold_FF.txt, +5.8 ps). The flow and the sign-off
command read the same figure there. The input ``fbe_cpl_valid``, which
limited hold on signoff-11 at +1.8 ps, is no longer the worst.

Clock tree
----------

.. list-table:: Clock report (scripts/clock_report.tcl on final.odb and its SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - signoff-10
     - signoff-11
     - signoff-12
   * - flops
     - 274.6 to 354.4
     - 264.5 to 321.6
     - 257.7 to 318.2
   * - SRAM clock pins
     - 309.4 to 345.7
     - 298.2 to 335.7
     - 288.7 to 324.9
   * - skew over both (limit 80)
     - 79.8
     - 71.3
     - 67.1
   * - insertion (limit 350)
     - 354.4
     - 335.7
     - 324.9

Both limits pass (runs/signoff-12/clock_report.txt). The latest sink is the
clock pin of record macro 1, and the register clock has 34.6 ps of skew and
124.6 ps of insertion.

Sign-off
--------

``signoff run signoff/l2p.toml -j 11 --record`` at 68de8b3 gave ``SIGNOFF
PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (runs/signoff-12/signoff.txt), with setup +13.9 ps and hold
+5.8 ps at worst over modes and corners, 86.2 mW on the load window, a
static drop of 1.11% (7.8 mV, at the write-through journal) on VDD and
1.09% on VSS, 9,646.4 um2 of cells and 606,210 um of wire
(runs/signoff.csv).

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command, in
the same build folder (runs/signoff-12/own_checks.tsv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist, and its bad case
     - pass
   * - four-state, engine gate bad case
     - pass
   * - hit bound (``make hit-bound``)
     - pass
   * - hit bound with room waits (``make hit-bound-room``)
     - pass: 4 cycles behind an ``UPDATE`` that waits for journal room
   * - hit bound with the merge request port stalled (``make
       hit-bound-stall``, run after ``make signoff`` on the same build)
     - **fail**: a hit right behind a ``WRITE`` that waits k cycles for a
       merge request queue place responds k + 4 cycles after acceptance,
       68 at worst (k = 64)
   * - room replay (``make room-replay``)
     - pass: 80 cases, hits within 5 cycles; both bad cases fail
   * - stage-1 order (``make stage1-order``)
     - pass: three runs with no check failure, every bad case failing as
       expected
   * - lookup order (``make lookup-order``)
     - **fail**: 13 of 15 lookups, as on signoff-11
   * - layout metrics
     - pass: 53.11% of the core with macros, 21.28% SLVT, hold cells 3.75%
       of cell area
   * - clock report
     - pass: insertion 324.9 ps (limit 350), skew 67.1 ps (limit 80)
   * - idle power ratio
     - pass: 9.62% (1.406 mW of 14.604 mW at TT)

``make hit-bound-stall`` was written after this run started and ran on its
own afterwards, in the same build folder and on the same RTL. It is now
among ``make signoff``'s items.

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since
``lookup-order`` and ``hit-bound-stall`` fail.
