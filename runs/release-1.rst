release-1: release 1.0
=======================

release-1 is the run behind release 1.0 (commit 4ecffa2, tag ``v1.0``). It
builds the layout of signoff-7 again from an empty build folder, with one
change to the ECO stage: the buffer in front of each late SRAM clock pin is
upsized on the route's extracted parasitics, which closes the clock skew.

It ran in two parts, on two clean clones.

1. ``make signoff THREADS=12`` on a clean clone of 9047a0f, with an empty
   build folder, built synthesis, the floorplan, placement, the clock tree,
   global routing and detailed routing. Every figure of those stages equals
   signoff-7's (below), as the flow runs at fixed thread counts. Its ECO
   stage was then killed by the kernel for lack of memory, at about 32 GB,
   while a trial of the ECO change below ran beside it on a copy of the
   same route. The items that need the layout were blocked, and the run was
   stopped during the hit-bound check.
2. The ECO change was committed (4ecffa2). Its stage inputs differ from
   9047a0f's only in ``flow/l2p/eco.tcl``, so the stages up to detailed
   routing keep their input hashes. The trial's build folder, which holds
   part 1's stages and the trial's ECO stage run from a checkout of 4ecffa2,
   was given to ``make signoff THREADS=12`` on a clean clone of 4ecffa2.
   That run took synthesis to the ECO as made (inputs unchanged) and ran the
   extraction, the GDS, the hand-off, the sign-off command and the
   project's own checks.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,746 cells, 27.3% SLVT (as signoff-7)
   * - placement
     - setup +10.7 ps at SS on placement estimates (as signoff-7)
   * - clock tree
     - flops at 337.0 to 397.2 ps on estimates, mean 366.9 ps; setup
       +3.6 ps, hold +10.4 ps (as signoff-7)
   * - global routing
     - 749,544 um of wire, no overflow; setup +35.3 ps, hold +10.0 ps (as
       signoff-7)
   * - detailed routing
     - 17,009 violations after the first iteration, then 1,906, 969, 17, 2,
       2 and 0; setup -7.5 ps and hold +4.2 ps at SS on the route's SPEF
       (as signoff-7)
   * - ECO (eco-5)
     - 110 clock drivers upsized for the slew at TT; 7 size steps on the
       buffers of 5 SRAM clock pins; setup repaired by sizing (16 endpoints,
       3 cells); 75 endpoints within the 12 ps hold margin; 191 cells new,
       resized or moved and 472 nets rerouted, 3,400 violations after the
       first iteration, then 81, 31, 4, 4 and 0
   * - final
     - setup +0.9 ps and hold +24.3 ps at SS, hold +10.5 ps at FF (flow
       timing on the extracted SPEF)

SRAM clock pins
---------------

On signoff-7 the flops met the skew limit by themselves (74.1 ps), but four
SRAM clock pins arrived after the latest flop, and merge bank 1's record
macro 84.5 ps after the earliest flop. Each macro pin is driven by a BUFx4
beside its tree net's driver, over a wire of up to 65 um, into a clock pin
of 25 fF. The clock tree stage places these buffers on placement estimates,
which read such wires poorly (a pin that read 459 ps there came out at
386.8 ps extracted, where the flops' mean moved by 52 ps).

The ECO stage now corrects them on the route's extracted parasitics, after
the clock drivers have been upsized for the slew at TT. The buffer in front
of each pin that arrives more than 70 ps after the earliest flop, at SS
with the late derate, takes the next size while that makes the pin earlier.
On the route of release-1 (the same as signoff-7's) it gave:

.. list-table:: SRAM clock pins moved by the ECO, on the route's SPEF at SS, late (ps after the earliest flop, 307.6 ps)
   :header-rows: 1

   * - pin
     - before
     - after
     - buffer
   * - merge bank 1 record
     - 85.7
     - 65.2
     - BUFx8
   * - merge bank 0 record
     - 82.1
     - 64.6
     - BUFx8
   * - merge bank 1 bitmap
     - 80.1
     - 61.4
     - BUFx8
   * - data macro 0
     - 79.9
     - 72.7
     - BUFx16f
   * - data macro 3
     - 77.5
     - 57.5
     - BUFx8
   * - merge bank 0 bitmap
     - 75.5
     - 58.0
     - BUFx8

The other twelve pins were within 70 ps and kept their buffers.

The fix sits in the ECO because neither earlier stage reads these pins well
enough. A trial at the tree stage, on the same placement, tried the twelve
nearest taps of each pin on estimates and hung the pin through a buffer at
each end of its wire; it put the pins at 381 to 422 ps on estimates
against a target of 387 ps, and on signoff-7 the estimates of the macro pins had missed the
extracted arrivals by 14 to 80 ps against the flops' 52 ps, so no target on
estimates was safe. On the global route's parasitics of the same route the
flops read 221 to 294 ps, about 65 ps earlier than extracted. The trial was
not routed.

.. list-table:: Clock report (make clock-report on the hand-off's SPEF), clk at SS, late (ps)
   :header-rows: 1

   * - sinks
     - signoff-7
     - release-1
   * - 11,222 flops
     - 308.5 to 382.6
     - 308.5 to 382.6
   * - 18 SRAM clock pins
     - 342.8 to 393.0
     - 342.9 to 380.1
   * - skew over both (limit 80)
     - 84.5
     - 74.1
   * - insertion (limit 350)
     - 393.0
     - 382.6

The skew now passes, and the latest sink is a flop of the ungated branch
(``u_intake.port_data[30]``). The insertion delay still misses by 32.6 ps.
The stages from the south-edge pin (port, engine gate, its drive, trunk,
three levels, leaf and gate copy) set it, and no tree tried so far has taken
one out (runs/cts-10.rst).

Sign-off
--------

``signoff run signoff/l2p.toml -j 12 --record`` at 4ecffa2 ran in 31
minutes and gave ``SIGNOFF PASS l2p: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are those of
runs/signoff.csv.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - signoff-7
     - release-1
   * - setup slack, worst over modes and corners (ps)
     - +12.1
     - +10.8
   * - hold slack, worst over modes and corners (ps)
     - +10.2
     - +10.5
   * - power on the load window (mW)
     - 85.7
     - 85.8
   * - static drop, VDD and VSS
     - 1.11% and 1.09%
     - 1.11% (7.79 mV) and 1.09%
   * - lines and branches covered
     - 99.88% and 99.75%
     - 99.88% and 99.75%
   * - mutants and control mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst setup path is still the ``rsp_ready`` input into the response
queue's storage gate (runs/release-1/worst_setup_SS.txt, +0.9 ps in the
flow's own timing), and the worst hold path at FF runs from the commit
unit's ``b_resp`` flop (runs/release-1/worst_hold_FF.txt).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist, and its bad case
     - pass (119 s and 125 s)
   * - four-state
     - pass
   * - engine gate's bad case
     - fails as expected (pass)
   * - hit bound (``make hit-bound``)
     - **fail**: 6 cycles after two displacing UPDATEs, two displacing
       WRITEs and two installs in consecutive stage-1 cycles; 5 after one
       displacing UPDATE
   * - layout metrics
     - pass: 53.58% of the core with macros, 17.64% SLVT, hold cells 5.52%
       of cell area (542.68 um2)
   * - clock report
     - **fail** on the insertion delay alone: 382.6 ps against 350; skew
       74.1 ps, ``reg_clk`` 43.3 ps and 147.0 ps
   * - idle power ratio
     - pass: 8.23% (1.160 mW of 14.095 mW at TT)

``make signoff`` therefore ended with its own checks failing on the hit
bound and the clock report, as ``build/signoff_summary/summary.tsv``
shows. The hand-off (``make handoff``) built every view and its manifest.

Not run
-------

``signoff run signoff/l2p.toml --release`` was not run, since not every own
check passes. ``make lookup-order`` came after the release commit and is not
part of this run; on main it fails with 13 of 15 lookups (README).
