signoff-7: test-enable slew and the balanced tree
=================================================

signoff-7 is the first whole run on the response-queue fix (commit 5a8347a),
with two changes to the flow: wires over 80 um get a buffer at the tree and
global-route repairs, so that the test enables of the split clock gates no
longer run long (8593a7e), and the clock tree of runs/cts-10.rst (three
levels, the last one centred on its leaves, macro pins behind a buffer at
the tree net's driver, gates and ungated leaves sized and padded into the
middle 80% of the flops' arrival; a0434a6 and 8f66c5d).

Synthesis, the floorplan and placement ran once, on a clean clone of
8593a7e from an empty build folder. Three runs then started from that
placed database, each on a clean clone, with the synthesis, floorplan and
placement stages copied in; their input hashes are the same, so no stage
ran again. The first (8593a7e, the test-enable change alone) and signoff-6
(d6df35b, cts-11 in the table of runs: every level of the tree centred) were
stopped in detailed routing, to give the machine to signoff-7, whose tree
estimates were better (runs/cts-10.rst). signoff-7 ran its layout stages at
8f66c5d. Its first ECO (eco-3) stopped in the setup repair (below), and the
ECO ran again at 8a502e3, which changes only that stage.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,746 cells, 27.3% SLVT
   * - place-6
     - setup +10.7 ps at SS on placement estimates
   * - cts-12
     - 106 gates split into copies; 110 leaves, three levels; 8 last-level
       buffers centred; the ungated branch padded by 3 BUFx4; 680 size steps
       and 450 BUFx2 for balance, flops at 337.0 to 397.2 ps on estimates;
       952 buffers on 675 long wires; setup +3.6 ps, hold +10.4 ps
   * - grt-10
     - no overflow, 749,544 um of wire, 457 buffers on long wires; setup
       +35.3 ps, hold +10.0 ps
   * - route-12
     - 17,009 violations after the first iteration, then 1,906, 969, 17, 2,
       2 and 0, in 58 minutes at twelve threads (part of it beside another
       routing run); on the route's SPEF at SS, setup -7.5 ps at one flop of
       the match table and hold +4.2 ps, with no slew violation
   * - eco-3
     - 110 clock drivers upsized for the slew at TT; the setup repair stopped
       on RSZ-0074
   * - eco-4
     - 110 clock drivers upsized for the slew at TT; no slew or capacitance
       to repair; setup repaired by sizing from -7.5 to +14.6 ps at SS
       (three cells); 114 endpoints within the 12 ps hold margin, the worst
       left 1.0 ps inside it; 233 cells new, resized or moved and 558 nets
       rerouted, 3,457 violations after the first iteration, then 86, 38, 4,
       4 and 0; about 45 minutes
   * - final
     - setup +3.6 ps and hold +24.4 ps at SS, hold +10.2 ps at FF

The setup repair of eco-3 stopped at its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7335/Y' and net 'net7334' at grid (49305, 75525): found route to 2 pins, expected 26

The net is a BUFx3 driving 26 XNOR2 inputs of the key compare. The ECO
reads the route's guides back into the global router, and buffer removal
and insertion build their trees from those routes, which for this net
reached 2 of its 26 pins. Routing the upsized drivers' nets again before
the repair (830f758) stopped on the same net, since none of them is on it.
Sizing alone needs no tree: a trial on route-12
with buffering, buffer removal and gate cloning left out repaired the 16
endpoints from -7.5 ps to +14.6 ps with three cells resized, and eco-4 runs
so (8a502e3).

Clock tree
----------

On the extracted parasitics at SS with the late derate, the flops arrive
between 308.5 and 382.6 ps, a spread of 74.1 ps against 89.9 ps on
signoff-5, and the earliest flop is 15.6 ps later than there. The balance
thus met the skew limit over the flops. The SRAM clock pins did not follow:
they arrive between 342.8 and 393.0 ps, and four of them after the latest
flop (merge bank 1's record macro at 393.0 ps, bank 0's at 389.0, bank 1's
bitmap at 387.6, data macro 0 at 386.8). The tree stage's own report
(reports/macro_clocks.txt) shows why. Each macro pin is hung on the nearest
tree net that arrives before the flops' mean (366.9 ps on estimates), and
only then gets the buffer beside that net's driver, whose delay and long
wire the choice did not count. Every macro then arrived after the target
on estimates, at 387 to 459 ps, and the chains, which can only add delay,
took no buffer. Four pins hung on the nets of the balance's BUFx2 pads. The
choice of net must leave room for the first buffer, and pad nets should not
be taps.

.. list-table:: Clock report of signoff-7 (make clock-report, extracted SPEF), SS late (ps)
   :header-rows: 1

   * - sinks
     - least
     - most
   * - 11,222 flops
     - 308.5
     - 382.6
   * - 18 SRAM clock pins
     - 342.8
     - 393.0
   * - skew over both (limit 80)
     - 84.5
     -
   * - insertion (limit 350)
     -
     - 393.0

The ECO upsized 110 clock drivers for the slew at TT, against 5 on
signoff-5: the balance's steps down to ICGx1 and the BUFx2 pads in front of
early gates left their clock pins slower than the stage's 50 ps guard at SS
foresaw. The slew at TT then passed at sign-off.

Sign-off
--------

``signoff run signoff/l2p.toml -j 10 --record`` at 8a502e3 gave ``SIGNOFF
FAIL l2p (not signed off): 27 passed; failed: electrical``, in 35 minutes
beside the hand-off. Electrical failed only on its pending row, under which
nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 285 s
            fail pending/slew/*/*: nothing fails under the pending row l2p:electrical:slew/*/*: remove the row

Every slew and capacitance item passed in both modes at SS, TT and FF; the
worst slew was 0.2705 ns at SS (``place8286/A``) and 0.246 ns at TT on a
test-enable pin, against 0.32 ns. Slack, clocks, routing, drc, lvs, ir,
power, gatesim, equiv, rtl, coverage and mutants passed. Sign-off's own
timing gave setup +12.1 ps and hold +10.2 ps at worst over both modes and
corners (runs/signoff.csv), the drop 1.11% on VDD and 1.09% on VSS at
85.7 mW, and coverage 99.88% of lines and 99.75% of branches.

With the row taken out (8ff04b8), the whole run ran again on the same
build folder, ``signoff run signoff/l2p.toml -j 12 --record``, in 29
minutes, and gave ``SIGNOFF PASS l2p: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are those in
runs/signoff.csv.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout metrics
     - pass: 53.59% of the core with macros (49.5% to 54.5%), 17.63% SLVT,
       hold cells 5.56% of cell area
   * - clock report
     - FAIL: skew 84.5 ps (80), insertion 393.0 ps (350); reg_clk 43.3 ps
       and 147.0 ps
   * - idle power
     - pass: 8.24% (1.160 mW of 14.084 mW at TT)
   * - scan shift, and its bad case
     - pass, and failed as expected
   * - four-state, engine gate's bad case
     - pass
   * - hit bound (``make hit-bound``)
     - FAIL as listed: 6 cycles against 5
   * - hand-off
     - pass: 17 files in the MANIFEST

The layout picture is runs/signoff-7/l2p.png, the worst setup and hold
paths are runs/signoff-7/worst_setup_SS.txt and worst_hold_FF.txt (the
flow's timing of final.odb), and the clock and power reports are
runs/signoff-7/clock_report.txt and power_ratio.txt.
