place-3: the committed RTL at MATCH_DEPTH 55
============================================

The run of record for this version, from commit 0a4b860 with ``make synth
place picture check-floorplan``: scan netlist with every flop a scan flop,
the floorplan of doc/plan.rst, global placement, eight chains stitched by
location, repair and detailed placement, at the SS corner with ideal clocks
and the func SDC.

::

    outline: cells 8039 um2 (11412 flops, 11412 scan), scan growth 0, planned cells 9245, taps 211, macros 11893
    outline: core 255.744 x 159.840 um (592 rows), 40878 um2, die 262.656 x 164.160 um, planned utilization 52.2%
    Design area 20483 um^2 50% utilization.
    worst slack max 5.17
    tns max 0.00

The worst path starts at the commit candidate queue's read pointer and ends at
the stage-2 operand register: the stage-1 arbitration picks a commit over a
new operation and steers its address (60 loads behind one buffer). It meets
the period with 5 ps, so the clock tree and the hold repair of the next stage
leave little room there; splitting the operand mux by source is the next fix
if the tree costs slack.

The floorplan check passed every item (outline 1.600:1, utilization 50.1%
within 3 points of 52%, no macro breach, 838 pins on their sides, ``clk`` the
south pin nearest the centre, signal layers M2 to M7, 11,412 of 11,412 flops
scan flops). The chains:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - wire (um)
   * - 0 to 6
     - ``clk``
     - 1,603
     - 2,679 to 5,230
   * - 7
     - ``reg_clk``
     - 191
     - 400

Not run here: global and detailed routing, the clock tree, hold repair,
IR drop, and the whole sign-off. The region densities are 15 to 45%, the
highest in the select band south of the map cache.

The scan shift simulation (``make scan-sim``) on this database shifted
alternating, paired and random bits through every chain and got each back
after exactly the chain's length:

::

    chain 0: 1603 flops, 1667 bits back in order
    ...
    chain 7: 191 flops, 3079 bits back in order
    scan shift: pass, 8 chains, 3270 cycles
