signoff-3: the converged route with the ECO stage
=================================================

``make signoff THREADS=12`` at commit 7ee1712. Its build folder held the
stages of this commit from synthesis to extraction: synthesis to detailed
routing were built from an empty folder in a clean clone, at commit eb6ed0b
up to the clock tree and at 4ba95b9 from global routing on,
whose inputs to those stages are the same, and copied here; the ECO stage
and extraction were built here. Every stage said "inputs unchanged", and the
run built the GDS and hand-off views, ran ``signoff run signoff/l2p.toml -j
12 --record`` and the project's own checks. From
build/signoff_summary/summary.tsv: hand-off 365 s, sign-off 2,193 s, scan
shift 159 s and its cut chain 155 s, four-state 4 s, layout metrics 9 s,
clock report 383 s, power ratio 314 s.

Stages
------

The RTL change of eb6ed0b (the stage-2 gate's enable from the sources' valid
flags) changes the netlist, so every stage ran again.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - place-4
     - placement of the eb6ed0b netlist
     - setup +9.8 ps at the placement estimate
   * - cts-6
     - clock tree and repair
     - setup +0.1 ps, hold +14.8 ps
   * - grt-7
     - global routing, repair with a 20 ps hold margin
     - stopped: before repair setup read -17.0 ps (merge bank 3's
       buffer-gate enable) and +8.6 ps after it; hold repair then found
       5,037 endpoints under the margin, rerouted each buffer globally at
       once, and had not ended after 32 minutes
   * - grt-8
     - global routing, hold margin 10 ps again
     - no overflow, 711,946 um; setup +13.6 ps, hold +9.3 ps
   * - route-10
     - detailed routing to the router's end, twelve threads
     - 64 minutes; violations after each iteration 15,647, 1,333, 617, 9,
       5, 5, then 1 to the end; 586,381 um of wire and 712,274 vias; on the
       route's SPEF, setup -1.6 ps and hold -4.5 ps
   * - eco-1
     - the ECO stage (flow/l2p/eco.tcl), twelve threads
     - 48 minutes, most of it the router; 13 clock drivers upsized, 35 hold
       buffers, 105 cells new, resized or moved, 210 nets rerouted, one
       router violation left; setup -2.4 ps at SS, hold +28.0 ps at SS and
       +6.7 ps at FF

The router's remaining violation, the same in route-10 and eco-1::

    violation type: Metal Spacing
        srcs: inst:u_cache.u_tag1.u_macro net:u_cache.tag_read\[0\]\[0\]
        bbox = (175.2400, 120.0000) - (175.2640, 120.0480) on Layer M4

Clock slew at TT, read by flow/l2p/clock_slew.tcl on the SPEF of route-10
and of eco-1 (limit 60 ps in sign-off, 55 ps in the script): 91 pins over
55 ps on 13 drivers before the ECO, and 86 after it, 60 of them over 60 ps.
Eleven of the drivers are the leaf buffers of match-table entries' gated
clocks, whose flops lie 30 to 77 um away. BUFx16f in place of BUFx12 did
not help there, since the wire sets the slew. One BUFx8 leaf drives the map
cache's data capture gate 113 um away (78.2 ps after the ECO).

Sign-off
--------

::

    SIGNOFF FAIL l2p (not signed off): 23 passed; failed: drc, lvs, clocks; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -2.4 ps on copies 6 and 7 of merge bank 3's buffer-gate
       enable (3 endpoints, 5.1 ps in all), listed; hold met in both modes
       at SS and FF
   * - clocks
     - clock slew at TT over 60 ps on 59 of 11,412 flop clock pins in both
       modes (worst 73.5 ps at u_match.gen_entry[43].entry_operand[25]),
       not listed
   * - electrical
     - passes: the slew misses of signoff-2 are repaired
   * - routing
     - one router violation (M4 spacing, above), listed
   * - drc
     - passes in the judged rules; the listed row had nothing under it
   * - lvs
     - passes with no shorts; the listed row had nothing under it

The verdict was FAIL, because two rows of signoff/pending (drc and lvs) had
nothing left under them and the clock slew miss was not listed. The rows now
match what fails.


Own checks
----------

From the same ``make signoff``, on the final database and its SPEF:

- scan shift: pass, 8 chains, 3,270 cycles; the cut chain fails as it must;
- four-state run: pass, no control output unknown after reset;
- layout metrics: utilization 52.76% of the core with macros, SLVT 19.67%
  of 59,611 logic cells, hold cells 4.57% of cell area (434.1 um2);
- clock report at SS late: skew 121.5 ps (flops 334.3 to 444.5 ps, map
  cache data macro D1 at 455.8 ps), insertion 455.8 ps; reg_clk 22.0 ps and
  178.6 ps; fails on clk's skew and insertion;
- idle-to-load power at TT: 19.86% (2.633 mW of 13.260 mW, 2.090 mW of it
  clock); fails.

The three misses stand in signoff/pending under keys without a colon.

.. image:: signoff-3/l2p.png

The picture shows cells, macros, M7 supply straps and pins of the final
database. Wires are not drawn.

signoff-4
---------

``signoff run signoff/l2p.toml -j 12 --record`` again at commit 50b0b61, on
the same layout, with signoff/pending matching what signoff-3 found failing.
It took 38 minutes::

    SIGNOFF OPEN l2p (not signed off): 25 passed; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-3's (runs/signoff.csv).
