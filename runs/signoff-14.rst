signoff-14: the mends of the faults found at the ports of release 1.4
=====================================================================

signoff-14 lays out the RTL that mends the port, reset and pipeline faults
found in release 1.4 (doc/design_review.rst, Faults found in release 1.4):
the W beat no longer waits for ``axi_awready``, completions wait while
``CTRL.ENABLE`` is 0, the core reset's drain waits for a valid merge
request, only a 128-cycle overlap of both resets clears at once, and a
``WRITE`` or ``UPDATE`` without its queue place waits in the match table
(room_wait). The shift mode now times ``scan_en``. The flow is signoff-13's,
with the synthesis timing session buffering input ports as placement does.
It ran ``make signoff THREADS=10`` on a clean clone of 1f24b55 with an empty
build folder, so every stage ran from synthesis on. The tests, bad cases
and documents up to 98c2dfa, which change no stage input, were merged into
the clone at the global route. The sign-off command was started by hand
once the final database and GDS were there, beside the hand-off, as
``signoff run signoff/l2p.toml -j 8 --record``. The project's bench-only
own checks ran in two other clean clones of integ at 98c2dfa, since run
one after another they would have taken more than an hour.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 50,953 cells (signoff-13: 50,808), 11,781 flops, SLVT 26.2%; setup
       +167.1 ps with ideal clocks and buffered ports, +9.4 ps on placement
       estimates (a crossing bound; signoff-13: +27.3 ps)
   * - clock tree
     - engine tree of 1,571 sinks clustered to 104; ungated branch padded
       by two buffers; balance to 298.2 to 321.5 ps with 547 size steps and
       348 buffers, flops at 297.9 to 333.5 ps on estimates; setup +46.2 ps,
       hold +1.7 ps
   * - global routing
     - no overflow, 735,722 um of wire; 280 buffers for design repair, 42
       for setup, 679 hold buffers; setup +35.1 ps, hold +7.6 ps
   * - detailed routing
     - 9,857 violations after the first iteration, then 983, 556, 5, 2, 2
       and 0; setup +39.2 ps and hold -1.7 ps at SS on the route's SPEF
   * - ECO (eco-16)
     - 48 clock drivers upsized for the slew at TT, five size steps on
       macro clock buffers (earliest flop 263.2 ps), hold repaired from 599
       endpoints with 559 buffers; 610 cells new, resized or moved, 1,257
       nets routed to 0 violations
   * - final
     - setup +43.1 ps and hold +15.4 ps at SS, hold +7.1 ps at FF (flow
       timing on the extracted SPEF)

The worst setup path at SS now runs from the input ``op_data[32]`` through
the intake to ``op_ready`` (runs/signoff-14/worst_setup_SS.txt), on the west
budget of 45% of the period. The worst hold path at FF runs from a merge
bank's record buffer into record macro 3 (runs/signoff-14/worst_hold_FF.txt).

The sign-off command gave SIGNOFF PASS with 28 checks passed and none
failed (runs/signoff-14/signoff.txt): setup +27.1 ps at SS in the
functional mode from ``op_data[32]`` to ``op_ready``, 16 ps less than the
flow's figure, and hold +7.1 ps at FF into record macro 3. The shift mode
times ``scan_en`` now, and its sdc, constrained and exceptions checks pass.
The drop is 1.11% on VDD and 1.09% on VSS at 86.3 mW, and the mutant check
caught 29 of 30 and 20 of 20 with the new directed runs as extra benches.
The run took 56 minutes at eight threads beside the hand-off.

Own checks
----------

All own checks ran on this RTL (runs/signoff-14/own_checks.tsv). The scan
shift simulation passed through all eight chains in 3,376 cycles (chains 0
to 6 of 1,655 or 1,656 flops, chain 7 of 191), and its bad case failed as
expected. The four-state run, the engine gate's bad case, ``make
hit-bound``, ``make hit-bound-room``, ``make hit-bound-stall`` (5 cycles at
worst, 68 on signoff-13), ``make room-replay``, ``make stage1-order``,
``make lookup-order`` and ``make lookup-history`` passed. ``make
write-rate`` failed (one bank: 11,718 cycles against 8,854; four banks:
9,125 against 8,811), and so did ``make full-table`` (two lookups answered
the committed address, and a hit took 1017 cycles). The layout figures
pass: 53.72% utilization, 20.94% SLVT, 3.79% hold cells. The clock report
passes with 73.9 ps of skew and 336.6 ps of insertion at cache data macro
0, and the idle power is 9.15% of load (1.347 mW of 14.717 mW).

What was not run or stays open
------------------------------

- ``make write-rate`` and ``make full-table`` fail, as listed in
  signoff/pending (``write_rate_pct``, ``full_table_lookups_committed``,
  ``full_table_hit_max_cycles``).
- ``make bench-cases`` was not run as a whole. Each of the six new bad
  cases was run on its own and failed as expected, and every older patch
  applies to this RTL.
- The own checks that need only the bench ran in separate clones at
  98c2dfa, not inside this run's ``make signoff``.
