signoff-9: the SLVT clock tree with an enable margin and an own ECO sizing
==========================================================================

signoff-9 builds the layout of release-1 again with the SLVT clock tree of
runs/cts-13.rst and three changes that follow from signoff-8
(runs/signoff-8.rst):

- the timing repairs of the tree stage and of the global route time the
  clock gates' clock pins with 85 ps of setup uncertainty, 50 ps over the
  clock's, since the gate enables lost 43 ps (signoff-7) and 69 ps
  (signoff-8) between the global route's estimate and the route's
  parasitics (commit ed7e9ea);
- the ECO stage's router, when it stops on a pin without an access point
  (DRT-1231), records the pin, and the stage runs again from the routed
  block with that pin's net among the nets to route (flow/l2p/eco.sh,
  commit 938af05; eco-10 in runs/signoff-8.rst);
- the ECO stage repairs setup with the project's own sizing
  (flow/lib/eco_sizing.tcl, commit 0abdcff), which times every trial on the
  route's parasitics. The resizer's repair had dropped the parasitics of the
  nets that it changed: on signoff-8's route it read +17.1 ps after five
  cells, where the block extracted after the ECO read -25.9 ps (eco-10). On
  that route the own sizing reached +13.1 ps in 18 moves, in 6 minutes on
  two threads.

It ran ``make signoff THREADS=12`` on a clean clone of ed7e9ea, with the
synthesis, floorplan and placement stages of release-1 copied in (their
input hashes are the same), so the run began at the clock tree. When the
detailed route had ended, the run was stopped and started again on the
same clone moved to 0abdcff, whose changes reach only the ECO stage: the
stages up to detailed routing kept their input hashes, and the ECO stage
and everything after it ran at 0abdcff.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - flops at 295.6 to 333.4 ps on estimates, mean 313.2 ps (as
       signoff-8); the repair at 85 ps on the gates' clock pins started
       from -234.5 ps on 1,719 endpoints and ended at +0.3 ps (44 buffers,
       199 cells resized); 2,222 hold buffers; setup +46.6 ps and hold
       -8.2 ps on one endpoint (signoff-8: +0.35 and +14.04 ps)
   * - global routing
     - no overflow; the repair started from -52.4 ps on 1,275 endpoints
       and ended at +34.0 ps (43 buffers, 431 cells resized), then 731 hold
       buffers; setup +40.8 ps, hold +9.3 ps, the gate enables at +44.4 ps
       and above (signoff-8: +31.5 and +10.0 ps)
   * - detailed routing
     - 16,741 violations after the first iteration, then 1,614, 845, 18
       and 0, in 45 minutes; setup +33.6 ps and hold -8.0 ps (TNS -32.6 ps)
       on the route's SPEF (signoff-8: -37.9 and +2.6 ps)
   * - ECO (eco-11)
     - 25 clock drivers upsized for the slew at TT, no macro clock buffer
       step (earliest flop 262.1 ps), no sizing move for setup (+33.6 ps
       with a 10 ps margin), hold repaired at 580 endpoints to +0.6 ps
       (RSZ-0064: not all within the 12 ps margin); 596 cells new, resized
       or moved, 1,224 nets routed: 1,708 violations after the first
       iteration, then 45, 26, 1, 1 and 0, in 26 minutes, with no DRT-1231
   * - final
     - setup +36.2 ps and hold +24.0 ps at SS, hold +9.5 ps at FF (flow
       timing on the extracted SPEF)

The gate enables, which set the worst slack of signoff-8's route at
-37.9 ps, came out of detailed routing at +33.6 ps, the worst of the block.
Their loss from the global route's estimate to the route's parasitics was
10.8 ps this time (44.4 to 33.6 ps).

.. list-table:: Clock report (scripts/clock_report.tcl on final.odb and its SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - release-1
     - signoff-9
   * - 11,222 flops
     - 308.5 to 382.6
     - 263.3 to 311.9
   * - 18 SRAM clock pins
     - 342.9 to 380.1
     - 297.8 to 332.3
   * - skew over both (limit 80)
     - 74.1
     - 69.0
   * - insertion (limit 350)
     - 382.6
     - 332.3

Both clock limits pass (runs/signoff-9/clock_report.txt): skew 69.0 ps,
from a staging flop of the commit unit to merge bank 1's record macro, and
insertion 332.3 ps at that macro's clock pin.

Sign-off
--------

``signoff run signoff/l2p.toml -j 12 --record`` at 0abdcff ran in 24
minutes and gave ``SIGNOFF PASS l2p: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (runs/signoff-9/signoff.txt).
Its figures are those of runs/signoff.csv.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release-1
     - signoff-9
   * - setup slack, worst over modes and corners (ps)
     - +10.8
     - +36.2
   * - hold slack, worst over modes and corners (ps)
     - +10.5
     - +9.5
   * - power on the load window (mW)
     - 85.8
     - 87.0
   * - static drop, VDD and VSS
     - 1.11% (7.79 mV) and 1.09%
     - 1.11% (7.80 mV) and 1.09%
   * - cell area (um2)
     - 9,836.9
     - 9,686.5
   * - wire length (um)
     - 616,562
     - 614,186

The worst setup path now runs from ``map_write_entry[32]`` to a clock gate
enable of match-table entry 54 (runs/signoff-9/worst_setup_SS.txt, +36.2
ps), and the worst hold path at FF is a scan shift path between two
match-table entries (runs/signoff-9/worst_hold_FF.txt, +9.5 ps). The ECO's
hold repair left some endpoints under its 12 ps margin, and the hold
figure is 1.0 ps lower than release-1's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist, and its bad case
     - pass (103 s and 109 s)
   * - four-state
     - pass
   * - engine gate's bad case
     - fails as expected (pass)
   * - hit bound (``make hit-bound``)
     - **fail**: 6 cycles, as on release-1 (no RTL change)
   * - lookup order (``make lookup-order``)
     - **fail**: 13 of 15 lookups, as on main (no RTL change)
   * - layout metrics
     - pass: 53.21% of the core with macros, 22.57% SLVT (13,412 of 59,432
       logic cells), hold cells 3.90% of cell area (377.65 um2)
   * - clock report
     - pass: skew 69.0 ps, insertion 332.3 ps; ``reg_clk`` 37.0 ps and
       127.8 ps
   * - idle power ratio
     - pass: 9.22% (1.412 mW of 15.320 mW at TT), against 8.23% on
       release-1; the clock's idle power rose from 0.625 to 0.877 mW, and
       the standard cells' leakage from 0.242 to 0.318 mW in idle and from
       0.215 to 0.283 mW at load

``make signoff`` therefore ended with its own checks failing on the hit
bound and the lookup order, as ``build/signoff_summary/summary.tsv`` shows.
The run took 3 hours 9 minutes from the tree stage: 98 minutes for the
tree, the global route and the detailed route, and 91 minutes for the ECO,
the extraction, the hand-off, the sign-off command and the own checks.

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since not every own
check passes. The ECO's recovery from DRT-1231 did not come into play: the
router stopped on no pin in this run. The own sizing made no move here,
since the route met setup with its 10 ps margin; its only run with moves is
the one on signoff-8's route.
