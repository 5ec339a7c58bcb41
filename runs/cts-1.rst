cts-1: clock tree and repair at SS and FF
=========================================

The tree of flow/l2p/cts.tcl on the placed database of place-3, then setup
and hold repair at SS and FF (flow/l2p/cts_repair.tcl), with placement
estimates and the clock wire on M5.

Macro clock pins
----------------

The first attempt hung each macro on the leaf net nearest to its clock pin.
Most flops sit behind clock gates, so the ungated leaves are few, and the map
cache's data macros got leaves 91 to 100 um away. The second took any net of
the buffer tree, and the macros then arrived anywhere from 189 to 547 ps:

::

    u_cache.u_data3.u_macro          clk    clknet_1_1_0_clk             41.5    (189 ps)
    u_commit.u_wt_journal.u_macro    wclk   clknet_leaf_10_clk_regs      16.2    (511 ps)

The flow now hangs each pin on the nearest tree net that arrives before the
flops' mean and fills the gap with a chain of BUFx4 beside the pin, grown in
rounds of one buffer per 30 ps missing. All 18 pins then land within 12 to
55 ps of the 493 ps mean (reports/macro_clocks.txt), with 0 to 10 buffers
each, 97 in all. The clock report (``make clock-report``) puts the 16 macros
at 431 to 465 ps early at SS, among the flops' 374 to 519.

Tree and repair
---------------

The builder treats the 106 clock gates as the sinks of a separate tree and
balances the 249 ungated registers against it with nine BUFx12 delay buffers
(about 270 ps). The gates' own clock pins arrive at 227 to 424 ps, ahead of
the flops that launch their enables, so the enable paths were the only
setup misses after repair:

::

    SS  worst slack max -56.22   tns max -404.49   worst slack min -2.28
    FF  worst slack max 220.31   tns max 0.00      worst slack min -16.52

    u_pipe.u_s2_gate.u_icg/ENA          1365.84 1422.06  -56.22 (VIOLATED)
    u_match.u_table_gate.u_icg/ENA      1293.29 1348.87  -55.58 (VIOLATED)
    u_response.u_port_gate.u_icg/ENA    1364.27 1406.26  -41.98 (VIOLATED)

Before repair the table gate's enable missed by 238 ps. Hold repair placed
8,999 cells, 8,983 of them HB delay cells, mostly on scan-in pins where a
chain crosses from one gated subtree to another. Hold cells are 9.4% of the
logic cell area (limit 10%).

.. list-table:: Own checks on cts.odb
   :header-rows: 1

   * - figure
     - value
     - target
   * - skew over flops and macro clock pins, SS late
     - 165.1 ps
     - 80 ps
   * - insertion delay, SS late
     - 576.8 ps
     - 350 ps
   * - utilization (cells and macros over the core)
     - 53.3%
     - 52%
   * - SLVT share of logic cells
     - 17.7%
     - at most 32%
   * - hold cells over logic cell area
     - 9.4%
     - under 10%

The skew and insertion misses come from the depth of the gated branches,
which the register branch is padded to. Two routes are open: clock-gate
enables that are early supersets of today's where the gated registers hold
nothing (the pipeline stages and the match table's common state), which would
let the gates move down the tree, or a tree built with the gates placed at
the level of the leaf buffers. Neither was tried in this run.
