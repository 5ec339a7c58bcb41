signoff-2: make signoff from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit 65a4559, with an empty build
folder: synthesis, floorplan, placement, clock tree (cts-5), global routing
(grt-6), detailed routing (route-8, the router's first iteration only),
extraction, GDS and hand-off views, then ``signoff run signoff/l2p.toml -j 8
--record`` and the project's own checks. It took 2 h 25 min
(build/signoff_summary/summary.tsv: synthesis 221 s, layout to extraction
3,871 s, hand-off 333 s, sign-off 2,757 s, own checks 1,495 s).

Stages
------

cts-5 repeated cts-4 (setup +0.4 ps, hold +14.3 ps at the placement
estimate), with the scan outputs now buffered and the gated-clock nets' 799
non-default rules taken off. grt-6 needed 2 rounds to clear overflow (21 in
grt-4) and took 4 min 13 s (13 min 21 s), with 706 mm of wire and none left
over; after repair to a 35 ps setup margin it read setup +18.0 ps and hold
+10.4 ps, the stage-2 gate's enable still the only path short of the margin.
route-8's first router iteration took 19 minutes at twelve threads (56 for
route-6) and left 16,033 violations (21,206), with 583 mm of wire and 715,780
vias. The extraction stage, one corner a session on the SPEF read back, read
setup -56.1 ps at SS and hold -1.0 ps at FF, as sign-off did.

Sign-off
--------

::

    SIGNOFF FAIL l2p (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, drc, lvs

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -56.1 ps on the three copies of the stage-2 gate's enable
       (-56.1, -40.3, -29.1 ps; 125.4 ps in all), listed; hold at FF
       -0.95 ps on one endpoint (u_commit.b_resp[0] to count_write_error),
       not listed
   * - electrical
     - the scan outputs' port buffers pass; slew at SS over 0.32 ns on 6
       pins (worst 0.3328 ns at u_match.gen_entry[2].entry_pred1[1]/SI),
       not listed
   * - clocks
     - clock slew at TT over 60 ps on 7 of 11,412 flop clock pins (worst
       65.2 ps at buffer_record[23]/CLK), not listed
   * - routing, drc, lvs
     - listed: 8,883 router markers in 38 of 42 rule items, 880 deck
       markers in 18 of 21 rule items, 502 shorts, all from the unfinished
       route

The three unlisted misses are new on this layout, so the verdict was FAIL.
Everything else passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power
(84.8 mW), ir (1.10%), corners, parasitics, sdc, constrained, exceptions and
goals.

Own checks: scan shift passes on all eight chains and fails on a cut chain;
the four-state run passes; utilization 52.5%, SLVT 18.9% and hold cells
4.27% pass. The clock report and the power ratio ran on placement estimates,
since the sign-off targets passed them no SPEF: 121.1 ps of skew, 509.6 ps
of insertion and an idle ratio of 19.89%, none of them routed figures. The
targets now pass the route's SPEF.
