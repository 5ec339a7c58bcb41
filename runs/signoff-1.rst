signoff-1: first whole sign-off run
===================================

``signoff run signoff/l2p.toml -j 8 --record`` on the routed database of
route-6 and its GDS, both modes, every corner, with the RTL of commit 0a4b860.
The route stops after the router's first iteration, so the layout carries
21,206 router violations, and the run was made to list what fails, not to
pass.

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed
   * - function
     - design, bench (12 runs), coverage, mutants, gatesim
     -
   * - logic
     - size, equiv, rtl, structure, crossings
     -
   * - layout
     - placement, macros, grid, power, ir
     - routing (39 of 43 rule items), lvs (1,159 shorts)
   * - decks
     -
     - drc (21 of 24 rule items in 92 of 459 windows)
   * - timing
     - corners, parasitics, clocks, sdc, constrained, exceptions
     - slack (setup, func, SS), electrical (scan_out port buffers)

Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt and
levels (nothing frozen, no rebuilt view, no hardened block).

Setup misses by 34.5 ps at SS on six endpoints, all the stage-2 clock gate's
enable, 95.5 ps in all. After global routing the same path was 0.3 ps short
(grt-4), so routing cost it about 34 ps. Hold is met in both modes at every
corner. The worst path::

    Startpoint: u_intake.skid_head$_SDFFE_PP0P_
    Endpoint:   u_pipe.u_s2_gate.u_icg/ENA
                                       -0.0345   slack (VIOLATED)

The eight scan_out ports fail electrical because the chains' output AND
gates drive them with no port buffer; the stitching step places those gates
after the ports were buffered.

Every routing, DRC and LVS miss comes from the unfinished route. Most router
markers are cut spacing between signal vias and the grid's vias on V3 to V6
(LEF58 cut spacing table, 890 in the first items alone) and spacing on M2 to
M7. The deck's misses, which it reads in 92 of the die's 459 windows, are
spacing, bends and corner spacing on M2 to M7.

The run ended ``SIGNOFF FAIL l2p (not signed off): 23 passed; failed:
routing, drc, lvs, slack, electrical``, because these misses were written
into signoff/pending only after it. Each now stands there with its figure;
the whole run has not been repeated with them listed. Its figures went to
runs/signoff.csv (``--record``): setup slack -0.0345 ns, hold slack
+0.0005 ns, 9,391.5 um2 of cells, 597 mm of wire, and 84.8 mW on the
workload, most of it the macros' own figures. The project's own
checks on the same layout: utilization 52.5%, SLVT 18.7% and hold cells 4.3%
pass (make layout-metrics); scan shift passes on all eight chains and fails
on a cut chain (make scan-sim, scan-sim-bad); the four-state run passes; skew
110.1 ps and insertion 451.3 ps at SS late fail (make clock-report, with the
route's SPEF); idle power 19.74% of load fails (make power-ratio).
