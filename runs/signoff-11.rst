signoff-11: the three-level engine tree, laid out
=================================================

signoff-11 lays out the RTL of signoff-10 (the intake rules for the hit
bound) with the tree stage of runs/cts-16.rst, in which the long-wire repair
of the clock nets follows the move of the tree's last level and the engine
sinks cluster within 40 um, so the engine tree keeps three levels. It ran
``make signoff THREADS=11`` on a clean clone of 3e4dd71, with the build
folder of signoff-10 copied in. Synthesis, floorplan and placement have the
same input hashes and were reused, and every stage from the clock tree on
ran again.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - signoff-10's: 49,806 cells, 11,420 flops; setup +7.2 ps on
       placement estimates
   * - clock tree
     - 111 leaves and three levels (signoff-10: 113 and four); flops at
       285.3 to 336.4 ps on estimates after balancing (signoff-10: 285.3 to
       378.3 ps); one long clock wire repaired, on the ungated branch; the
       repair at 85 ps on the gates' clock pins started from 2,601
       endpoints; 2,389 hold buffers; setup +39.5 ps, hold +1.07 ps
   * - global routing
     - no overflow; 318 buffers for design repair and 47 for setup, 765
       hold buffers; setup +66.8 ps, hold +6.0 ps
   * - detailed routing
     - 16,808 violations after the first iteration, then 1,645, 839, 5 and
       0, in 58 minutes; setup +21.6 ps and hold -9.8 ps at SS on the
       route's SPEF
   * - ECO (eco-13)
     - 33 clock drivers upsized for the slew at TT, two size steps on macro
       clock buffers (earliest flop 265.9 ps), no sizing move for setup,
       hold repaired from 524 endpoints inside the margin; 551 cells new,
       resized or moved, 1,139 nets routed to 0 violations, with no
       DRT-1231
   * - final
     - setup +22.3 ps and hold +16.2 ps at SS, hold +7.1 ps at FF (flow
       timing on the extracted SPEF)

The worst setup path runs from ``u_intake.skid_count[1]``, on the ungated
branch behind three balance pads, to the match table's ``waiting_count[5]``
(runs/signoff-11/worst_setup_SS.txt, +22.3 ps). It is the path that limited
signoff-9 as well, and the three-level tree brings its capture clock in
earlier than signoff-10's did. The worst hold path at FF runs from the
input ``fbe_cpl_valid`` to the enable of a copy of the completion port's
clock gate (runs/signoff-11/worst_hold_FF.txt, +7.1 ps).

Clock tree
----------

.. list-table:: Clock report (scripts/clock_report.tcl on final.odb and its SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - signoff-9
     - signoff-10
     - signoff-11
   * - flops
     - 263.3 to 311.9
     - 274.6 to 354.4
     - 264.5 to 321.6
   * - SRAM clock pins
     - 297.8 to 332.3
     - 309.4 to 345.7
     - 298.2 to 335.7
   * - skew over both (limit 80)
     - 69.0
     - 79.8
     - 71.3
   * - insertion (limit 350)
     - 332.3
     - 354.4
     - 335.7

Both limits pass (runs/signoff-11/clock_report.txt). The latest sink is now
the clock pin of data macro 0, which the ECO hangs at the flops' mean and
sizes on the route's parasitics, and the latest flop arrives at 321.6 ps,
33 ps earlier than on signoff-10.

Sign-off
--------

``signoff run signoff/l2p.toml -j 11 --record`` at 3e4dd71 gave ``SIGNOFF
PASS l2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (runs/signoff-11/signoff.txt), with setup +22.3 ps and hold
+1.8 ps at worst over modes and corners, 86.8 mW on the load window, a
static drop of 1.54% (10.7 mV, at a macro clock buffer) on VDD and 1.08% on
VSS, 9,650.1 um2 of cells and 598,082 um of wire (runs/signoff.csv).

The hold figure is the input ``fbe_cpl_valid`` to the enable of
``u_commit.u_cpl_gate.u_icg_2`` at FF, the path that the flow reads at
+7.1 ps. Sign-off reads it 5.3 ps tighter, and signoff-10 had +8.1 ps on
another input. It passes, but it leaves less than the 4 to 6 ps by which
flat timing at a top can read hold inside a block worse, so the integration
notes name it. The setup margin of +22.3 ps is half of signoff-10's, on the
match table's waiting count behind the ungated branch's padded leaf.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command, in
the same build folder (runs/signoff-11/own_checks.tsv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist, and its bad case
     - pass
   * - four-state, engine gate bad case
     - pass
   * - hit bound (``make hit-bound``)
     - pass: 4 cycles after one or two displacing ``UPDATE`` or ``WRITE``
       operations, 5 after two installs
   * - stage-1 order (``make stage1-order``)
     - pass: three runs with no check failure, four bad cases failing as
       expected
   * - lookup order (``make lookup-order``)
     - **fail**: 13 of 15 lookups, as on signoff-10
   * - layout metrics
     - pass: 53.12% of the core with macros, 24.72% SLVT, hold cells 3.88%
       of cell area
   * - clock report
     - pass: insertion 335.7 ps (limit 350), skew 71.3 ps (limit 80)
   * - idle power ratio
     - pass: 9.55% (1.455 mW of 15.230 mW at TT)

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since
``lookup-order`` fails. The hold margin at ``fbe_cpl_valid`` was not
widened by a further ECO.
