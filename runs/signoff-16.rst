signoff-16: the parked match table, nine merge places and a port buffer on scan_en
===================================================================================

signoff-16 lays out the RTL of release 1.7 and the flow change for the port
buffers. The RTL makes two changes. ``STATUS.IDLE`` counts a parked match
table (every entry waits for a merge slot, directly or chained behind one)
as empty while ``CTRL.ENABLE`` is 0, and the merge request queue holds nine
requests instead of five (doc/design_review.rst, Faults found in release
1.6). It ran ``make signoff THREADS=10`` on a clean clone of 4982578 with an
empty build folder, so every stage ran from synthesis on. The tests and
documents up to bba0312, which change no stage input, were merged into the
clone before the sign-off command ran.

The port-buffer failure of signoff-15 started in the placement, not in the
global route. ``buffer_ports`` leaves an input alone while a case analysis
holds it, and the functional constraints hold ``scan_en`` at 0, so it got
no port buffer. The repair of its 11,900 loads then split them into three
buffers and left two scan enables (``u_regs.map_base[32]`` and the register
reset synchronizer's first stage) on the port's own net, and the hold
repair after the tree replaced the three buffers with a hold buffer. Every
database of signoff-15 from the tree on shows the port's net with the hold
buffer and ``u_regs.map_base[32]``. The placement now gives ``scan_en`` a
BUFx8 of its own beside the port after ``buffer_ports``
(flow/lib/scan_chains.tcl), and marks the nets of all 836 signal ports
except the two clocks dont-touch (flow/lib/place.tcl), so no later repair
puts a cell on a port's net or removes a port buffer. In every database of
this run, from the placement to the final block, ``scan_en`` drives only
that buffer.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 12,097 flops (signoff-15: 11,774), SLVT 27.9%; setup +182.1 ps with
       ideal clocks and buffered ports, +26.6 ps on placement estimates
   * - clock tree
     - 23 buffers for setup and 2,148 hold buffers in the tree stage's
       repair; setup +49.1 ps, hold -3.4 ps before the global route's repair
   * - global routing
     - no overflow, 745,233 um of wire; 215 buffers for design repair, 42
       for setup, 697 hold buffers; setup +30.6 ps, hold +8.6 ps
   * - detailed routing
     - 17,130 violations after the first pass, then 1,715, 844, 4 and 0;
       setup +25.0 ps and hold +1.2 ps at SS on the route's SPEF
   * - ECO (eco-19)
     - 15 clock drivers upsized, six size steps on macro clock buffers
       (earliest flop 253.8 ps), no setup sizing needed at +25.0 ps, hold
       repaired from 547 endpoints with 546 buffers; 568 cells new, resized
       or moved. The first router session stopped on a pin without an
       access point (DRT-1231, ``fbe_req_valid``'s SI pin), and the stage
       ran again from the routed block as it does in that case: 1,145 nets
       routed, 1,312 violations after the first pass, then 43, 15, 1, 1 and
       0; setup +21.5 ps and hold +24.3 ps at SS
   * - setup sizing (eco-20)
     - no sizing move, since setup was above the 20 ps margin; the detailed
       route of the stage ended with 0 violations (4 after its first pass)
   * - final
     - setup +21.5 ps and hold +24.3 ps at SS, hold +2.6 ps at FF (flow
       timing on the extracted SPEF); 53.99% utilization, 22.83% SLVT,
       3.80% hold cells, 61,689 logic cells (``make layout-metrics``)

The worst setup path at SS runs from the stage-3 set forward flop into the
response queue (runs/signoff-16/worst_setup_SS.txt). The worst hold path at
FF runs from the input ``op_data[80]`` through its port buffer and a hold
buffer into the port register of the intake
(runs/signoff-16/worst_hold_FF.txt).

The sign-off command gave SIGNOFF PASS with all 28 checks that apply
passed (runs/signoff-16/signoff.txt), in the clone at bba0312, which
removes the port-buffer row from signoff/pending. The command was first
started at 4982578 and stopped after ten minutes, once the release's tests
were merged into the clone. A second start at cb6a777, which still listed
the row, found nothing under it (``nothing fails under the pending row``)
and was stopped. Setup is +21.5
ps at SS in the functional mode into ``u_response.u_queue.storage[0][19]``,
as in the flow, and hold +6.0 ps at FF into ``u_intake.port_data[80]``, 3.4
ps more than the flow's figure. The drop is 1.11% on VDD and 1.14% on VSS
at 86.5 mW, coverage is 99.9% of lines and 99.8% of branches, and the
mutant check passes at 90.0% of all mutants and 85.0% of the control
mutants by the design's own bench, with two survivors: the write replay
term of the bank load (rtl/l2p_pipe.v:295), as on signoff-15, and the
third bank's pending count in the merge unit's empty term
(rtl/l2p_merge.v:367), which no run catches. The run took 79 minutes at
eight threads beside the own checks.

Own checks
----------

The own checks that need only the bench ran in two clean clones at
4ad4d88, whose RTL is the laid-out one and whose tests differ from the
release only in ``test=hit_mixed`` (runs/signoff-16/own_checks.tsv). The
four-state run, the engine gate's bad case, ``make hit-bound``, ``make
hit-bound-room``, ``make hit-bound-stall``, ``make room-replay``, ``make
lookup-order`` and ``make stage1-order`` passed. ``make write-rate`` failed
as listed. ``make full-table`` passed with 17 of 17 cases (hits at most 5
cycles, no lookup answered a later commit, at most 54 operations held).
``make lookup-history`` had failed its three bad cases as expected, and its
run on the release was still going when the release landed, so it has no
result here. The layout figures pass: 53.99% utilization, 22.83%
SLVT, 3.80% hold cells. The clock report passes with 69.4 ps of skew and
323.1 ps of insertion at SS, at merge record macro 1, and the idle power is
9.75% of load (1.453 mW of 14.906 mW). The scan shift simulation passed
through all eight chains in 3,466 cycles (chains 0 to 6 of 1,700 or 1,701
flops, chain 7 of 191), and its bad case failed as expected, both in the
clone's ``make signoff``, which was stopped after them because its later
own checks would have run the clone's older tests.

What was not run or stays open
------------------------------

- ``make write-rate`` fails, as listed in signoff/pending
  (``write_rate_pct``): 3,000 ``WRITE`` operations of one merge bank with
  2,827 commits take 11,654 cycles against 8,827. The same stream over four
  banks meets the rate (``test=write_four_banks``, three draws, 7,734 to
  7,775 cycles against 8,704 to 8,722).
- ``make bench-cases`` was not run as a whole. The new and changed bad
  cases (``bench_base_change_wait``, ``bench_write_four_banks``,
  ``bench_hit_mixed``, ``bench_cpl_hold``, ``bench_order_foreign``,
  ``bench_merge_queue``, ``bench_hit_bound_stall`` and
  ``bench_hit_bound_stall_early``) were run on their own and failed as
  expected.
- The survivor at rtl/l2p_merge.v:367 (the third bank's pending count in
  ``u_merge.empty``) has no test that kills it yet.
- ``test=hit_mixed`` reaches a ``WRITE`` refused for a merge place only
  while the queue drains after ``fbe_req_ready`` was held low. With nine
  places, no stream tried refused a ``WRITE`` with ``fbe_req_ready`` high
  from the start, so that input of the fault is not reproduced.
- The bound of two register reads for ``STATUS.IDLE`` in
  ``test=base_change_wait`` rests on the synchronizers' depth, not on a
  stated latency.
