signoff-5: the engine gate and its tree, from RTL to sign-off
=============================================================

signoff-5 is the first whole run on the engine clock gate (commit c036be2)
and the tree built from it (runs/cts-7.rst). Every stage ran from an empty
build folder on a clean clone. The layout stages ran at commit d4c6b5b; the
hand-off and the sign-off command ran at e394354, whose stage inputs are
the same, with the register map's bad case patched as in 1ab0f36, since
patch refused to write through a build folder that is a link. The tree
stage failed twice first, on the engine gate placed off the site grid and
then over an endcap, and it now legalizes the gate and its drive before
fixing them (e1a656e, d4c6b5b).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 49,695 cells, 25.1% SLVT, setup +80.1 ps at SS
   * - place-5
     - setup +28.7 ps at SS on placement estimates
   * - cts-9
     - 106 gates split into 1,634 copies; the ungated branch's 64 sinks
       padded by 3 BUFx4 to 360.1 ps against 366.8 ps on the engine side;
       3,772 hold cells; setup +3.2 ps, hold +12.3 ps
   * - grt-9
     - no overflow, 736,467 um of wire; setup +37.5 ps, hold +7.3 ps
   * - route-11
     - 16,184 violations after the first iteration, then 1,615, 841, 18, 2
       and 0, in 51 minutes at twelve threads; 605,831 um of wire and
       735,258 vias; on the route's SPEF at SS, setup +6.6 ps and hold
       -15.6 ps (input ports to the intake's port register)
   * - eco-2
     - 5 clock leaf buffers upsized for the slew at TT, setup repaired from
       +6.6 to +10.3 ps at SS, 226 hold cells for 208 endpoints, 238 cells
       new or changed and 477 nets rerouted, no violation left; 34 minutes
   * - final
     - setup +15.8 ps and hold +18.6 ps at SS, hold +7.9 ps at FF

The router needed six iterations against seven on route-10 and left no
violation: the tag macros now stand 0.24 um apart, so T0's lowest pin is
clear of T1's obstruction. The ECO's new setup repair lifted the three clock
gate enables that missed on eco-1 above its 10 ps margin.

::

    clock slew at TT: 5 drivers with a clock pin over 55 ps, of 13064 pins checked
    eco: 5 clock drivers upsized, 0 already at the largest size
    [INFO RSZ-0046] Found 208 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 226 hold buffers.
    eco: 238 cells new, resized or moved; 477 nets to route
    routed (eco) at SS: setup 15.8 ps, hold 18.6 ps
    routed (eco) at FF: setup 250.2 ps, hold 7.9 ps

Sign-off
--------

``signoff run signoff/l2p.toml -j 9 --record`` gave ``SIGNOFF FAIL l2p (not
signed off): 24 passed; failed: routing, slack, clocks, electrical``, in 41
minutes beside the hand-off. Setup was +15.8 ps and hold +4.0 ps at worst
over both modes and corners (runs/signoff.csv). The slack,
clocks and routing checks failed only on their pending rows, under which
nothing failed any more: setup at SS, the clock slew at TT and the router
violation are met. The one new miss is electrical:

::

    FAIL  electrical   7 of 13 items passed, 398 s
            fail slew/func/SS: 59 pins over; worst u_match.gen_entry[13].u_entry_gate.u_icg_5/SE 0.4903 ns (at most 0.32), ...
    FAIL  slack        36 of 37 items passed, 401 s
            fail pending/setup/func/SS: nothing fails under the pending row l2p:slack:setup/func/SS: remove the row
    FAIL  routing      6 of 7 items passed, 1196 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row l2p:routing:rules/Metal_Spacing/M4: remove the row
    FAIL  clocks       16 of 17 items passed, 1488 s
            fail pending/slew/*/TT: nothing fails under the pending row l2p:clocks:slew/*/TT: remove the row

The slew miss sits on the test enables of the clock gate copies. Splitting
the gates into 1,634 copies spread each gate's test-enable net over its
copies, and one BUFx3 that repair had inserted (``wire16307``) drives the
test enable of 15 copies of match-table entry 13's gate over about 125 um
and 45 fF of wire, at 490 ps of slew at SS. The flow's repair at the tree,
at global routing and in the ECO did not mend it; why it passed over these
nets was not found in this run.

Every other check passed: size, placement, structure, design, grid,
crossings, equiv, parasitics, corners, lvs, bench, coverage, exceptions,
constrained, sdc, power, macros, gatesim, drc, ir (1.11% on VDD and 1.09% on
VSS at 85.4 mW) and mutants.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - eco-1 (signoff-3)
     - eco-2 (signoff-5)
     - limit
   * - clock skew at SS, late derate (ps)
     - 121.5
     - 89.9
     - 80
   * - insertion delay at SS, late derate (ps)
     - 455.8
     - 382.8
     - 350
   * - idle to load power at TT
     - 19.86% (2.633 of 13.260 mW)
     - 7.86% (1.078 of 13.722 mW)
     - 15%
   * - idle clock power (mW)
     - 2.090
     - 0.563
     - none
   * - utilization with macros
     - 52.76%
     - 52.97%
     - 49.5 to 54.5%
   * - SLVT share of logic cells
     - 19.67%
     - 16.33%
     - 32%
   * - hold cells, share of cell area
     - 4.57%
     - 4.93%
     - 10%

Scan shift passed on all eight chains (1,603 or 1,604 flops each on
``clk``, 191 on ``reg_clk``) and failed on the cut chain, the four-state
simulation passed, and ``make engine-gate-bad`` saw the engine clock check
stop the workload on the RTL without the operation term. The clock report
and the power ratio are in runs/signoff-5, with the layout picture and the
worst setup path at SS and hold path at FF.

The flops arrive between 292.9 and 382.8 ps at SS with the late derate, and
the macro clock pins between 318.6 and 376.0 ps. The earliest are the map
cache's write registers behind its buffer gate, whose copy the tree builder
hung on a branch buffer one level above the leaves, and the latest are the
configuration counter's return registers behind their gate on the ungated
branch. The run did not measure the ungated branch's own spread, which its
padding does not bound.

With the corrected pending list, ``signoff run --only
electrical,slack,clocks`` on the same layout gave electrical OPEN (its misses
now listed), slack PASS and clocks PASS (16 of 16 items); routing was not run
again. What was not run: ``make
bench-cases`` (the bench's bad cases ran when they were written), and the
whole sign-off command with the corrected pending list.
