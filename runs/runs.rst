Runs
====

Each row is one run of the flow. Slack is at SS with 35 ps of setup and 10 ps
of hold uncertainty, with ideal clocks up to placement and propagated clocks
from the tree on; hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - synthesis
     - -0.101
     - -16.3
     - not run
     - not run
     - not run
     - 7,343
     - synth-1.rst
   * - place-1
     - detailed placement, scratch global route
     - -0.521
     - -393.2
     - not run
     - 0
     - not run
     - 8,652
     - place-1.rst
   * - place-2
     - detailed placement, scratch global route
     - +0.009
     - 0
     - not run
     - 0
     - not run
     - 8,663
     - place-2.rst
   * - place-3
     - detailed placement
     - +0.005
     - 0
     - not run
     - not run
     - not run
     - 8,590
     - place-3.rst
   * - cts-1
     - clock tree, setup and hold repair
     - -0.056
     - -0.404
     - -0.017
     - not run
     - not run
     - 9,725 (logic cells)
     - cts-1.rst
   * - cts-2
     - clock tree with gate cloning, experiment
     - -0.009
     - -0.037
     - -0.012
     - not run
     - not run
     - not read
     - cts-2.rst
   * - grt-1
     - global routing, stopped during repair
     - -0.699
     - -242.9
     - -0.116
     - 0
     - not run
     - not read
     - grt-1.rst
   * - grt-2
     - global routing with repair
     - -0.052
     - -0.148
     - -0.002
     - 0
     - not run
     - not read
     - grt-1.rst
   * - route-1
     - detailed routing, stopped unfinished after two hours
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - route-1.rst
   * - cts-3
     - clock tree with gate cloning, setup and hold repair
     - -0.026
     - -0.068
     - -0.014
     - not run
     - not run
     - 9,828 (logic cells)
     - cts-3.rst
   * - grt-3
     - global routing with repair, cloned tree
     - -0.011
     - -0.019
     - +0.010
     - 0
     - not run
     - not read
     - grt-1.rst
   * - route-2
     - detailed routing of grt-3, stopped in its first iteration
     - not read
     - not read
     - not read
     - 0
     - 4,517 at 50% of the first iteration
     - not read
     - route-1.rst
   * - cts-4
     - clock tree, scan chains reordered by leaf, setup and hold repair
     - +0.000
     - 0
     - +0.014
     - not run
     - not run
     - 9,372 (logic cells)
     - cts-4.rst
   * - grt-4
     - global routing with repair, reordered chains
     - -0.0003
     - -0.0003
     - +0.010
     - 0
     - not run
     - not read
     - grt-1.rst
   * - route-3
     - detailed routing of grt-3 with fill placed first, stopped for grt-4
     - not read
     - not read
     - not read
     - 0
     - 4,515 at 50% of the first iteration
     - not read
     - route-1.rst
   * - route-4
     - detailed routing of grt-4, stopped in its second iteration
     - not read
     - not read
     - not read
     - 0
     - 21,206 after the first iteration
     - not read
     - route-1.rst
   * - route-5
     - the same, meant to stop after one iteration, stopped in its second
     - not read
     - not read
     - not read
     - 0
     - 21,206 after the first iteration
     - not read
     - route-1.rst
   * - route-6
     - detailed routing, first iteration only, fill, GDS
     - -0.034 (signoff-1)
     - -0.096 (signoff-1)
     - met (signoff-1)
     - 0
     - 21,206
     - 9,391 (logic cells)
     - route-1.rst
   * - route-7
     - detailed routing of grt-4 without the gated-clock nets' non-default rules, stopped at 30% of the first iteration
     - not read
     - not read
     - not read
     - 0
     - 3,903 at 30% of the first iteration
     - not read
     - route-1.rst
   * - grt-5
     - global routing of cts-4 with M2, M3 and M4 held back, experiment
     - -0.0115
     - not read
     - not read
     - 0
     - not run
     - not read
     - route-1.rst
   * - cts-5
     - clock tree, scan outputs buffered, non-default rules on the main tree only
     - +0.0004
     - 0
     - +0.014
     - not run
     - not run
     - not read
     - signoff-2.rst
   * - grt-6
     - global routing with repair to a 35 ps setup margin, M2 and M3 held back
     - +0.018
     - 0
     - +0.010
     - 0
     - not run
     - not read
     - signoff-2.rst
   * - route-8
     - detailed routing, first iteration only, fill, GDS (signoff-2)
     - -0.056 (signoff-2)
     - -0.125 (signoff-2)
     - -0.001 at FF (signoff-2)
     - 0
     - 16,033
     - 9,385 (logic cells)
     - signoff-2.rst
   * - route-9
     - detailed routing of grt-6 to the router's end, stopped with the machine in its later iterations
     - not run
     - not run
     - not run
     - 0
     - 1 from iteration 6 on
     - not read
     - route-1.rst
   * - place-4
     - detailed placement of the eb6ed0b netlist
     - +0.0098
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-3.rst
   * - cts-6
     - clock tree, setup and hold repair
     - +0.0001
     - 0
     - +0.0148
     - not run
     - not run
     - not read
     - signoff-3.rst
   * - grt-7
     - global routing, repair with a 20 ps hold margin, stopped in hold repair
     - +0.0086
     - not read
     - not read
     - 0
     - not run
     - not read
     - signoff-3.rst
   * - grt-8
     - global routing with repair, 10 ps hold margin
     - +0.0136
     - 0
     - +0.0093
     - 0
     - not run
     - not read
     - signoff-3.rst
   * - route-10
     - detailed routing to the router's end, fill
     - -0.0016
     - -0.0031
     - -0.0045
     - 0
     - 1
     - not read
     - signoff-3.rst
   * - eco-1
     - repair on the routed block, GDS (signoff-3)
     - -0.0024 (signoff-3)
     - -0.0051 (signoff-3)
     - +0.0067 at FF
     - 0
     - 1
     - 9,503 (logic cells, signoff-3)
     - signoff-3.rst
   * - cts-7
     - clock tree trials on the placed database of signoff-3, no repair
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - cts-7.rst
   * - cts-8
     - clock tree of 4b4237d on the engine gate's netlist (c036be2), no repair
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - cts-7.rst
   * - handoff-1
     - hand-off views, reports and maps from eco-1's database
     - -0.0024 (its functional SDC read back)
     - not read
     - +0.0301 at SS (the same)
     - not run
     - not run
     - not read
     - handoff-1.rst
   * - place-5
     - detailed placement (signoff-5)
     - +0.0287
     - 0
     - not run
     - not run
     - not run
     - 20,563 (with macros and taps: 50%)
     - signoff-5.rst
   * - cts-9
     - clock tree of the engine gate with repair (signoff-5)
     - +0.0032
     - 0
     - +0.0123
     - not run
     - not run
     - not read
     - signoff-5.rst
   * - grt-9
     - global routing with repair (signoff-5)
     - +0.0375
     - 0
     - +0.0073
     - 0
     - not run
     - not read
     - signoff-5.rst
   * - route-11
     - detailed routing to the router's end (signoff-5)
     - +0.0066 (route SPEF)
     - 0
     - -0.0156 at SS
     - 0
     - 0
     - 21,631 (with macros)
     - signoff-5.rst
   * - eco-2
     - repair on the routed block, GDS (signoff-5)
     - +0.0158
     - 0
     - +0.0079 at FF
     - 0
     - 0
     - 21,655 (with macros)
     - signoff-5.rst
   * - cts-10
     - clock tree trials on the signoff-5 and signoff-6 placements (sizes, levels, centring, macro pins, balance), estimates only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - cts-10.rst
   * - place-6
     - detailed placement of the response-queue fix (signoff-6, signoff-7)
     - +0.0107
     - 0
     - not run
     - not run
     - not run
     - 20,514 (with macros and taps: 50%)
     - signoff-7.rst
   * - cts-11
     - three-level tree, all levels centred, macro pins behind a buffer, balance (signoff-6; stopped in detailed routing)
     - +0.0003
     - 0
     - +0.0082
     - not run
     - not run
     - not read
     - signoff-7.rst
   * - cts-12
     - as cts-11, last level centred, ungated branch padded to the 90th percentile (signoff-7)
     - +0.0036
     - 0
     - +0.0104
     - not run
     - not run
     - 21,799 (with macros)
     - signoff-7.rst
   * - grt-10
     - global routing with repair, wires over 80 um buffered (signoff-7)
     - +0.0353
     - 0
     - +0.0100
     - 0
     - not run
     - 21,892 (with macros)
     - signoff-7.rst
   * - route-12
     - detailed routing to the router's end (signoff-7)
     - -0.0075 (route SPEF)
     - -0.0075
     - +0.0042 at SS
     - 0
     - 0
     - 21,892 (with macros)
     - signoff-7.rst
   * - eco-3
     - repair on the routed block (signoff-7), stopped by RSZ-0074 in the setup repair
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - signoff-7.rst
   * - eco-4
     - repair on the routed block by sizing, GDS, hand-off (signoff-7)
     - +0.0036 (flow), +0.0121 (sign-off)
     - 0
     - +0.0102 at FF
     - 0
     - 0
     - 21,906 (with macros)
     - signoff-7.rst
   * - eco-5
     - repair on the routed block with the SRAM clock buffers upsized, GDS, hand-off (release-1; synthesis to detailed routing as signoff-7)
     - +0.0009 (flow), +0.0108 (sign-off)
     - 0
     - +0.0105 at FF
     - 0
     - 0
     - 21,902 (with macros)
     - release-1.rst
   * - cts-13
     - SLVT clock tree on the release-1 placement, balance pads in one and then in three rounds (signoff-8)
     - +0.0004
     - 0
     - +0.0140
     - not run
     - not run
     - not read
     - cts-13.rst
   * - grt-11
     - global routing with repair of the SLVT tree (signoff-8)
     - +0.0315
     - 0
     - +0.0100
     - 0
     - not run
     - not read
     - signoff-8.rst
   * - route-13
     - detailed routing to the router's end (signoff-8)
     - -0.0379 (route SPEF)
     - -0.529
     - +0.0026 at SS
     - 0
     - 0
     - 21,873 (with macros)
     - signoff-8.rst
   * - eco-6
     - repair on the routed block (signoff-8), router stopped by DRT-1231
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - signoff-8.rst
   * - eco-7
     - as eco-6 with a retry of the router, which stopped on the pin's name
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - signoff-8.rst
   * - eco-8
     - as eco-7, the retry's nets rerouted without guides, extraction (signoff-8)
     - -0.0259 (flow)
     - -0.491
     - +0.0113 at FF
     - 0
     - 37
     - 21,885 (with macros)
     - signoff-8.rst
   * - eco-9
     - as eco-8, the retry's net unrouted inside an incremental global route; stopped unfinished in the router's second run (9,049 violations at 90% of its first pass)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - signoff-8.rst
   * - eco-10
     - the ECO stage of 938af05 on signoff-8's route, the pin of eco-6 in the list of nets to route from the start; router ended with 0 violations in 28.7 min (not extracted)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - signoff-8.rst
   * - cts-14
     - as cts-13, the repair timing the clock gates' clock pins with 85 ps of setup uncertainty (signoff-9)
     - +0.0466
     - 0
     - -0.0082
     - not run
     - not run
     - 21,525 (with macros)
     - signoff-9.rst
   * - grt-12
     - global routing with repair, gate clock pins at 85 ps in the setup repair (signoff-9)
     - +0.0408
     - 0
     - +0.0093
     - 0
     - not run
     - 21,693 (with macros)
     - signoff-9.rst
   * - route-14
     - detailed routing to the router's end (signoff-9)
     - +0.0336 (route SPEF)
     - 0
     - -0.0080
     - 0
     - 0
     - 21,693 (with macros)
     - signoff-9.rst
   * - eco-11
     - repair on the routed block with the own setup sizing and the DRT-1231 recovery, GDS, hand-off (signoff-9)
     - +0.0362 (flow), +0.0362 (sign-off)
     - 0
     - +0.0095 at FF
     - 0
     - 0
     - 21,752 (with macros)
     - signoff-9.rst
   * - synth-10
     - synthesis of the intake rules for the hit bound (signoff-10)
     - +0.1477
     - 0
     - not run
     - not run
     - not run
     - 49,806 cells
     - signoff-10.rst
   * - place-10
     - detailed placement (signoff-10)
     - +0.0072
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-10.rst
   * - cts-15
     - as cts-14, on the netlist with the intake rules (signoff-10)
     - +0.0479
     - 0
     - +0.0001
     - not run
     - not run
     - not read
     - signoff-10.rst
   * - grt-13
     - global routing with repair (signoff-10)
     - +0.0802
     - 0
     - +0.0077
     - 0
     - not run
     - not read
     - signoff-10.rst
   * - route-15
     - detailed routing to the router's end (signoff-10)
     - +0.0462 (route SPEF)
     - 0
     - +0.0030
     - 0
     - 0
     - not read
     - signoff-10.rst
   * - eco-12
     - repair on the routed block, GDS, hand-off (signoff-10)
     - +0.0459 (flow), +0.0459 (sign-off)
     - 0
     - +0.0078 at FF
     - 0
     - 0
     - 21,731 (with macros)
     - signoff-10.rst
   * - cts-16
     - tree stage trials on the signoff-10 placement: repair after the last level moves, builder options, cluster settings
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - cts-16.rst
   * - cts-17
     - as cts-16's built setting, clusters within 40 um and three levels (signoff-11)
     - +0.0395
     - 0
     - +0.0011
     - not run
     - not run
     - not read
     - signoff-11.rst
   * - grt-14
     - global routing with repair (signoff-11)
     - +0.0668
     - 0
     - +0.0060
     - 0
     - not run
     - not read
     - signoff-11.rst
   * - route-16
     - detailed routing to the router's end (signoff-11)
     - +0.0216 (route SPEF)
     - 0
     - -0.0098
     - 0
     - 0
     - not read
     - signoff-11.rst
   * - eco-13
     - repair on the routed block, GDS, hand-off (signoff-11)
     - +0.0223 (flow), +0.0223 (sign-off)
     - 0
     - +0.0071 at FF (flow), +0.0018 (sign-off)
     - 0
     - 0
     - 9,650 (sign-off)
     - signoff-11.rst
   * - synth-11
     - synthesis of the RTL with rule 5 (signoff-12)
     - +0.0786
     - 0
     - not run
     - not run
     - not run
     - 49,801 cells
     - signoff-12.rst
   * - place-11
     - detailed placement (signoff-12)
     - +0.0107
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-12.rst
   * - cts-18
     - clock tree of the RTL with rule 5, three engine levels (signoff-12)
     - +0.0405
     - 0
     - +0.0038
     - not run
     - not run
     - not read
     - signoff-12.rst
   * - grt-15
     - global routing with repair (signoff-12)
     - +0.0392
     - 0
     - +0.0070
     - 0
     - not run
     - not read
     - signoff-12.rst
   * - route-17
     - detailed routing to the router's end (signoff-12)
     - +0.0092 (route SPEF)
     - 0
     - -0.0028
     - 0
     - 0
     - not read
     - signoff-12.rst
   * - eco-14
     - repair on the routed block, GDS, hand-off (signoff-12)
     - +0.0139 (flow), +0.0139 (sign-off)
     - 0
     - +0.0058 at FF (flow), +0.0058 (sign-off)
     - 0
     - 0
     - 9,646 (sign-off)
     - signoff-12.rst
   * - synth-12
     - synthesis of the RTL with the lookup history (signoff-13)
     - +0.0799
     - 0
     - not run
     - not run
     - not run
     - 50,808 cells
     - signoff-13.rst
   * - place-12
     - detailed placement (signoff-13)
     - +0.0273
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-13.rst
   * - cts-19
     - clock tree of the RTL with the lookup history, three engine levels (signoff-13)
     - +0.0165
     - 0
     - +0.0036
     - not run
     - not run
     - not read
     - signoff-13.rst
   * - grt-16
     - global routing with repair (signoff-13)
     - +0.0388
     - 0
     - +0.0073
     - 0
     - not run
     - not read
     - signoff-13.rst
   * - route-18
     - detailed routing to the router's end (signoff-13)
     - +0.0600 (route SPEF)
     - 0
     - +0.0011
     - 0
     - 0
     - not read
     - signoff-13.rst
   * - eco-15
     - repair on the routed block, GDS, hand-off (signoff-13)
     - +0.0588 (flow), +0.0588 (sign-off)
     - 0
     - +0.0076 at FF (flow), +0.0076 (sign-off)
     - 0
     - 0
     - 9,896 (sign-off)
     - signoff-13.rst
   * - synth-13
     - synthesis of the RTL with the port, reset and room_wait mends (signoff-14)
     - +0.1671
     - 0
     - not run
     - not run
     - not run
     - 50,953 cells
     - signoff-14.rst
   * - place-13
     - detailed placement (signoff-14)
     - +0.0094
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-14.rst
   * - cts-20
     - clock tree, three engine levels (signoff-14)
     - +0.0462
     - 0
     - +0.0017
     - not run
     - not run
     - not read
     - signoff-14.rst
   * - grt-17
     - global routing with repair (signoff-14)
     - +0.0351
     - 0
     - +0.0076
     - 0
     - not run
     - not read
     - signoff-14.rst
   * - route-19
     - detailed routing to the router's end (signoff-14)
     - +0.0392 (route SPEF)
     - 0
     - -0.0017
     - 0
     - 0
     - not read
     - signoff-14.rst
   * - eco-16
     - repair on the routed block, GDS, hand-off (signoff-14)
     - +0.0431 (flow), +0.0271 (sign-off)
     - 0
     - +0.0071 at FF (flow), +0.0071 (sign-off)
     - 0
     - 0
     - 9,895 (sign-off)
     - signoff-14.rst
   * - synth-14
     - synthesis of the RTL with the match table room rule (signoff-15)
     - +0.1652
     - 0
     - not run
     - not run
     - not run
     - 50,725 cells
     - signoff-15.rst
   * - place-14
     - detailed placement (signoff-15)
     - +0.0452
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-15.rst
   * - cts-21
     - clock tree, three engine levels (signoff-15)
     - +0.0306
     - 0
     - -0.0027
     - not run
     - not run
     - not read
     - signoff-15.rst
   * - grt-18
     - global routing with repair (signoff-15)
     - +0.0351
     - 0
     - +0.0075
     - 0
     - not run
     - not read
     - signoff-15.rst
   * - route-20
     - detailed routing to the router's end (signoff-15)
     - +0.0401 (route SPEF)
     - 0
     - -0.0037
     - 0
     - 0
     - not read
     - signoff-15.rst
   * - eco-17
     - repair on the routed block; its sign-off run was stopped at -0.0124 (signoff-15)
     - -0.0023 (flow), -0.0124 (sign-off)
     - not read
     - +0.0046 at FF (flow)
     - 0
     - 0
     - not read
     - signoff-15.rst
   * - eco-18
     - setup sizing on eco-17's extracted block, GDS, hand-off (signoff-15)
     - +0.0180 (flow), +0.0079 (sign-off)
     - 0
     - +0.0046 at FF (flow), +0.0046 (sign-off)
     - 0
     - 0
     - 9,876 (sign-off)
     - signoff-15.rst
   * - synth-15
     - synthesis of the RTL with the parked table and nine merge places (signoff-16)
     - +0.1821
     - 0
     - not run
     - not run
     - not run
     - 53,186 cells
     - signoff-16.rst
   * - place-15
     - detailed placement, ``scan_en`` with a port buffer of its own (signoff-16)
     - +0.0266
     - 0
     - not run
     - not run
     - not run
     - not read
     - signoff-16.rst
   * - cts-22
     - clock tree, three engine levels (signoff-16)
     - +0.0491
     - 0
     - -0.0034
     - not run
     - not run
     - not read
     - signoff-16.rst
   * - grt-19
     - global routing with repair (signoff-16)
     - +0.0306
     - 0
     - +0.0086
     - 0
     - not run
     - not read
     - signoff-16.rst
   * - route-21
     - detailed routing to the router's end (signoff-16)
     - +0.0250 (route SPEF)
     - 0
     - +0.0012
     - 0
     - 0
     - not read
     - signoff-16.rst
   * - eco-19
     - repair on the routed block, in a second router session after DRT-1231 (signoff-16)
     - +0.0215 (flow)
     - 0
     - +0.0243 at SS (flow)
     - 0
     - 0
     - not read
     - signoff-16.rst
   * - eco-20
     - setup sizing stage with no move, GDS, hand-off (signoff-16)
     - +0.0215 (flow), +0.0215 (sign-off)
     - 0
     - +0.0026 at FF (flow), +0.0060 (sign-off)
     - 0
     - 0
     - 10,003 (sign-off)
     - signoff-16.rst
