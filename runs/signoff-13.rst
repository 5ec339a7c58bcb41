signoff-13: the lookup history, laid out
========================================

signoff-13 lays out the RTL with the lookup history (doc/plan.rst, Lookup
history), which answers a lookup that waits behind a ``WRITE`` or
``UPDATE`` of its IU from the state before a later commit, on top of rule 5
of the intake. The flow is signoff-12's, unchanged. It ran ``make signoff
THREADS=11`` on a clean clone of fbfd0a3 with an empty build folder, so
every stage ran from synthesis on. While it ran, the tests of 216d04d
(``test=slot_share`` and ``test=displace`` reach the match table's depth
again) were merged into the clone before the sign-off command started, so
the command's bench and mutant checks ran at 216d04d. That merge changes
only the testbench and the design review, and no stage input.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 50,808 cells (signoff-12: 49,801), 11,778 flops, SLVT 25.8%; setup
       +79.9 ps with ideal clocks, +27.3 ps on placement estimates
   * - clock tree
     - engine tree of 1,635 sinks in three levels (123 nets); ungated
       branch padded by two buffers; balance to 298.9 to 336.8 ps with 544
       size steps and 498 buffers, flops at 293.3 to 376.4 ps on estimates;
       the repair at 85 ps on the gates' clock pins started from 1,784
       endpoints; 78 hold buffers; setup +16.5 ps, hold +3.6 ps
   * - global routing
     - no overflow, 732,872 um of guides; 232 buffers for design repair,
       121 for setup, 745 hold buffers; setup +38.8 ps, hold +7.3 ps
   * - detailed routing
     - 16,608 violations after the first iteration, then 1,576, 708, 11, 0
       and 0, in 29 minutes at a peak of 31.1 GB; setup +60.0 ps and hold
       +1.1 ps at SS on the route's SPEF
   * - ECO (eco-15)
     - 39 clock drivers upsized for the slew at TT, seven size steps on
       macro clock buffers (earliest flop 255.8 ps), no sizing move for
       setup, hold repaired from 439 endpoints inside the margin; 470 cells
       new, resized or moved, 975 nets routed to 0 violations, with no
       DRT-1231
   * - final
     - setup +58.8 ps and hold +20.6 ps at SS, hold +7.6 ps at FF (flow
       timing on the extracted SPEF)

The worst setup path now runs from the pipeline's ``s3_slot_forward``
through the response queue's write side to its ``write_pointer[0]``
(runs/signoff-13/worst_setup_SS.txt, +58.8 ps). The intake's path to the
match table's waiting count, which limited signoff-9 to signoff-12, is no
longer the worst. The worst hold path at FF runs from ``line1[45]`` into
cache data macro 2 (runs/signoff-13/worst_hold_FF.txt, +7.6 ps).

The tree stage's estimate put the latest flop at 376.4 ps, 50 ps later than
on signoff-12, but the extracted route gives 326.5 ps at worst
(runs/signoff-13/clock_report.txt). The estimate is not judged, and the
extracted figure is.

Clock tree
----------

.. list-table:: Clock report (scripts/clock_report.tcl on final.odb and its SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - signoff-11
     - signoff-12
     - signoff-13
   * - flops
     - 264.5 to 321.6
     - 257.7 to 318.2
     - 257.8 to 326.5
   * - SRAM clock pins
     - 298.2 to 335.7
     - 288.7 to 324.9
     - 282.6 to 331.0
   * - skew over both (limit 80)
     - 71.3
     - 67.1
     - 73.2
   * - insertion (limit 350)
     - 335.7
     - 324.9
     - 331.0

Both limits pass. The latest sink is the clock pin of cache data macro 2,
and the register clock has 35.5 ps of skew and 134.0 ps of insertion.

Sign-off
--------

``signoff run signoff/l2p.toml -j 11 --record`` at 216d04d gave ``SIGNOFF
PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (runs/signoff-13/signoff.txt), with setup +58.8 ps and hold
+7.6 ps at worst over modes and corners, 86.7 mW on the load window, a
static drop of 1.11% (7.8 mV, at the write-through journal) on VDD and
1.09% on VSS, 9,895.9 um2 of cells, 53.72% of the core with macros and
604,887 um of wire (runs/signoff.csv). The mutant check caught 29 of 30 and
20 of 20 in control logic, with the extra bench ``test=lookup_history``.
The survivor is the write replay term of the bank load, which only ``make
room-replay`` catches.

Own checks
----------

The project's own checks ran where the table says.

.. list-table::
   :header-rows: 1

   * - check
     - where it ran
     - result
   * - scan shift on the final netlist, and its bad case
     - ``make signoff``
     - pass
   * - four-state, engine gate bad case
     - ``make signoff``
     - pass
   * - hit bound (``make hit-bound``)
     - ``make signoff``
     - pass: 4 cycles after displacing operations, 5 after two installs
   * - hit bound with room waits (``make hit-bound-room``)
     - ``make signoff``
     - pass: 4 cycles
   * - hit bound with the merge request port stalled (``make
       hit-bound-stall``)
     - fbfd0a3, same clone and RTL, before the sign-off command
     - **fail**: 68 cycles at worst, as on signoff-12
   * - room replay (``make room-replay``)
     - 216d04d, separate checkout
     - pass: hits within 5 cycles, no stage-1 check failure, both bad cases
       fail
   * - stage-1 order (``make stage1-order``)
     - 216d04d, separate checkout
     - pass: three runs with no check failure, every bad case failing as
       expected
   * - lookup order (``make lookup-order``)
     - 216d04d, separate checkout, and fbfd0a3 before the sign-off command
     - pass: 15 of 15 lookups return the old address (signoff-12: 13 of 15
       failed); the bad case fails
   * - lookup history (``make lookup-history``)
     - 216d04d, separate checkout, and fbfd0a3 before the sign-off command
     - pass: 133 of 133 cases; the three bad cases fail
   * - layout metrics
     - final.odb of this run, by hand (``scripts/layout_metrics.tcl``)
     - pass: 53.72% of the core with macros, 21.89% SLVT, hold cells 3.82%
       of cell area
   * - clock report
     - hand-off of this run
     - pass: insertion 331.0 ps (limit 350), skew 73.2 ps (limit 80)
   * - idle power ratio
     - hand-off of this run
     - pass: 9.52% (1.439 mW of 15.116 mW at TT)

``make signoff`` runs its own checks one after another, and they would not
have ended before this release was recorded. So the checks that do not read
the layout ran in separate checkouts at 216d04d beside it, which differs
from fbfd0a3 in the testbench's ``slot_share`` and ``displace`` runs only,
and the layout metrics ran by hand on this run's final.odb. The
``make signoff`` summary in runs/signoff-13/own_checks.tsv holds the items
that it had finished.

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since
``hit-bound-stall`` fails.
