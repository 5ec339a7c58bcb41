signoff-15: the match table room rule
=====================================

signoff-15 lays out the RTL in which the intake keeps a match table entry
for every operation that it holds, and a commit waits for an older lookup
of its IU in every case (doc/design_review.rst, W1 and W2, and Review of
the match table room rule). It ran ``make signoff THREADS=10`` on a clean
clone of d9c9582 with an empty build folder, so every stage ran from
synthesis on. The tests and documents up to a6469b8, which change no stage
input, were merged into the clone during the route.

The first final block missed setup. The ECO's hold repair put an HB4xp67
on the net from ``fbe_req_ready`` that feeds both ``u_merge.ready_seen``
(hold -7 ps at FF) and the merge request payload. The repair times its new
nets without wires, and once extracted the buffer's 6.4 fF load cost 126
ps, so the flow read -2.3 ps at SS into ``fbe_req_data[30]`` and the
sign-off command, started on that block, read -12.4 ps there, with nine
``fbe_req_data`` endpoints from ``fbe_req_ready`` and ``axi_bready`` from
``axi_awready`` below zero
(runs/signoff-15/first_final_setup_SS.txt). That sign-off run was stopped.
The flow gained a stage between the ECO and the final extraction
(``eco-setup``, flow/l2p/eco_setup.tcl): it extracts the ECO's block, sizes
cells on the worst paths with the flow's own sizing to a 20 ps margin,
legalizes only the resized cells and routes their nets again. Its first
version started the incremental global route after the sizing and left 100
nets unrouted. Started first, the route still lost the output net of the
hold buffer once the sizing had swapped the Vt of its load, because the
ECO's own nets have no guides, so the stage now leaves cells on such nets
as they are (f631574). ``make signoff`` then ran on from the ECO's
database, with every earlier stage skipped by its input hash.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 50,725 cells (signoff-14: 50,953), 11,774 flops, SLVT 26.8%; setup
       +165.2 ps with ideal clocks and buffered ports, +45.2 ps on placement
       estimates
   * - clock tree
     - setup +30.6 ps, hold -2.7 ps before the global route's repair
   * - global routing
     - no overflow, 741,037 um of wire; 251 buffers for design repair, 49
       for setup, 739 hold buffers; setup +35.1 ps, hold +7.5 ps
   * - detailed routing
     - 16,725 violations after the first pass, then 1,838, 932, 8 and 0;
       setup +40.1 ps and hold -3.7 ps at SS on the route's SPEF
   * - ECO (eco-17)
     - five size steps on macro clock buffers (earliest flop 266.2 ps), no
       setup sizing needed at +40.2 ps, hold repaired from 576 endpoints
       with 593 buffers; 620 cells new, resized or moved, 1,250 nets routed
       to 0 violations; setup -2.3 ps and hold +15.4 ps at SS, hold +4.6
       ps at FF
   * - setup sizing (eco-18)
     - twelve sizing moves reach +20.2 ps on the ECO's parasitics; the move
       on the NOR2 behind the hold buffer is dropped, since the buffer's
       output net has no guide, which leaves +14.1 ps; 11 cells resized, 14
       nets routed, 66 violations after the first pass, then 8, 7 and 0
   * - final
     - setup +18.0 ps and hold +15.3 ps at SS, hold +4.6 ps at FF (flow
       timing on the extracted SPEF); 53.68% utilization, 21.90% SLVT,
       4.02% hold cells (``make layout-metrics``)

The worst setup path at SS runs from the input ``fbe_req_ready`` to the
merge request payload (runs/signoff-15/worst_setup_SS.txt), on the east
budget of 55% of the period, and the worst hold path at FF from a
completion candidate's flop into the stage-2 operand
(runs/signoff-15/worst_hold_FF.txt).

The sign-off command gave SIGNOFF FAIL with 27 checks passed and one failed
(runs/signoff-15/signoff.txt): the electrical check's port-buffer item
finds ``scan_en`` meeting the SE pin of ``u_regs.map_base[32]`` directly.
The placement's repair of the ``scan_en`` fanout had left two scan enables
on the port's own net, and the hold repair after the tree put a hold buffer
there in place of the fanout buffers, which every database from the tree
stage on shows (traced in runs/signoff-16.rst); signoff-14 passed the item.
It stands in signoff/pending, and the next layout needs a port buffer of
its own on ``scan_en``. Setup is +7.9 ps at SS in
the functional mode into ``fbe_req_data[51]``, 10.1 ps less than the flow's
figure, and hold +4.6 ps at FF into ``u_pipe.s2_operand[30]``, as in the
flow. The drop is 1.11% on VDD and 1.35% on VSS at 86.7 mW, coverage is
99.9% of lines and 99.8% of branches, and the mutant check passes with one
survivor, the write replay term of the bank load (rtl/l2p_pipe.v:295), as
on signoff-14. The run took 52 minutes at eight threads beside the
hand-off.

Own checks
----------

The own checks that need only the bench ran in two clean clones at the
same RTL (runs/signoff-15/own_checks.tsv). The four-state run, the engine
gate's bad case, ``make hit-bound``, ``make hit-bound-room``, ``make
hit-bound-stall``, ``make room-replay``, ``make stage1-order``, ``make
lookup-order``, ``make lookup-history`` and ``make full-table`` passed, the
last with 17 of 17 cases (hits at most 5 cycles, no lookup answered a later
commit, at most 54 operations held). ``make write-rate`` failed as listed.
The layout figures pass: 53.68% utilization, 21.90% SLVT, 4.02% hold cells.
The clock report passes with 68.0 ps of skew at FF and 332.4 ps of
insertion at cache data macro 1, and the idle power is 9.78% of load (1.478
mW of 15.113 mW). The scan shift simulation passed through all eight chains in
3,374 cycles (chains 0 to 6 of 1,654 or 1,655 flops, chain 7 of 191), run
by hand on the final database after the sign-off run, since make signoff
was stopped at its own start of the sign-off command. Its bad case failed
as expected.

What was not run or stays open
------------------------------

- ``make write-rate`` fails, as listed in signoff/pending
  (``write_rate_pct``), with the figures of release 1.5.
- ``make bench-cases`` was not run as a whole. The four rebased or new bad
  cases (``bench_hit_mixed``, ``bench_order_foreign``,
  ``bench_update_replay``, ``bench_full_table``) and ``bench_cpl_hold`` were
  run on their own and failed as expected, and every patch applies to this
  RTL.
- The own checks that need only the bench ran in two separate clean clones,
  not inside this run's ``make signoff``.
- ``test=reg_reset`` fails at one of 20 seeds (seed 9) with "the core
  stopped taking operations during a register reset", and at four of 20 on
  the RTL of release 1.5 with the same bench; the listed seed passes.
