signoff-8: the SLVT clock tree
==============================

signoff-8 builds the layout of release-1 again with the SLVT clock tree of
runs/cts-13.rst, to close the insertion delay. It ran ``make signoff
THREADS=12`` on a clean clone of a commit that adds only that tree to
main's flow (commit 09f5c37, outside main), with the synthesis, floorplan
and placement stages of release-1 copied in (their input hashes are the
same), so the run began at the clock tree. Its ECO stage stopped or ended
unclean in four tries, and the run did not reach the hand-off or the
sign-off command. The tree was not adopted after this run. signoff-9
(runs/signoff-9.rst) routed it again with the fixes that this run pointed
to, and main's flow now has it.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - flops at 295.6 to 333.4 ps on estimates, mean 313.2 ps; setup
       +0.35 ps, hold +14.04 ps (release-1: 337.0 to 397.2 ps, +3.6 and
       +10.4 ps)
   * - global routing
     - 748,158 um of wire, no overflow; setup +31.5 ps, hold +10.0 ps
       (release-1: 749,544 um, +35.3 and +10.0 ps)
   * - detailed routing
     - 17,202 violations after the first iteration, then 1,613, 779, 12
       and 0; setup -37.9 ps and hold +2.6 ps at SS on the route's SPEF
       (release-1: -7.5 and +4.2 ps)
   * - ECO, first try (eco-6)
     - 27 clock drivers upsized for the slew at TT, one size step on a
       macro clock buffer, setup repaired by sizing (134 endpoints, 5
       cells), 38 hold buffers; 137 cells new, resized or moved, 313 nets
       rerouted; the router stopped in its second pass with DRT-1231 on
       ``u_match.gen_entry[13].entry_iu[8]``'s scan input, a pin of a net
       that the ECO had not touched
   * - ECO, second try (eco-7)
     - the router runs again after DRT-1231, with the nets of the pin's
       cell unrouted; the try stopped, since the pin's name was looked up
       without the escapes that the database keeps
   * - ECO, third try (eco-8)
     - the nets of that flop lost their wires after the incremental
       global route had ended, so they had no guides; the router ended
       with 37 violations (14 shorts, 9 spacing, 9 end-of-line keep-out,
       4 cut spacing, 1 end-of-line spacing) around the match table
   * - final, on that database
     - setup -25.9 ps (TNS -490.6 ps) and hold +28.7 ps at SS, hold
       +11.3 ps at FF (flow timing on the extracted SPEF)

The clock report on that final database (``scripts/clock_report.tcl``, the
check of ``make clock-report``, run by hand on ``final.odb`` with its SPEF,
since the hand-off views were not built) passes both clock limits:

.. list-table:: Clock report, clk at SS, late (ps)
   :header-rows: 1

   * - figure
     - release-1
     - signoff-8
   * - flops
     - 308.5 to 382.6
     - 267.5 to 317.6
   * - SRAM clock pins
     - 342.9 to 380.1
     - 301.6 to 336.0
   * - skew (limit 80)
     - 74.1
     - 68.4
   * - insertion delay (limit 350)
     - 382.6
     - 336.0

The worst setup path of that database runs from the intake's
``skid_count[0]`` to a match table entry's clock gate enable. Its launch
flop sits on an ungated leaf that now carries three balance pads and
arrives at 304.3 ps, while the gate's clock pin arrives at 219.9 ps. The
path crosses the area where the second try rerouted nets without guides,
so part of the loss may come from those detours.

A fourth try (eco-9) unrouted only the net of the pin without an access
point, inside a new incremental global route so that it got a guide. The
router stopped on the same pin at the same point, and its second run in
the same session counted 3,846 violations at 40% of its first pass and
9,049 at 90%, against 1,304 after the whole first pass of the first run. It
was stopped unfinished when this record was written, and a router run
after DRT-1231 in one session is not a way out. Before the tree can be
adopted, the ECO must route that pin without the stop (for example with the
net unrouted before the first router run) and the setup loss must be found
and fixed.

A fifth try (eco-10, the ECO stage of commit 938af05) ran on the same
routed block with ``u_match.gen_entry[13].entry_iu[8]``'s scan input in the
stage's list of pins whose nets lose their wires before the incremental
global route ends, as a session after the stop now starts
(flow/l2p/eco.sh). Its repair made the same edits (137 cells new, resized
or moved), and 314 nets were routed. The router ended with no violation
after its first pass and three more iterations (1,309, 45, 25, then 0) in
28.7 minutes at 12 threads, 33.2 GB at its peak. That database was not
extracted; it ran to test the recovery, and signoff-9 (runs/signoff-9.rst)
builds the block again with it.
