cts-3: clock tree with clock-gate cloning
=========================================

The flow's tree stage with the cloning of run cts-2 put in: every clock gate
with more than 32 sinks is split into copies by location, and repair_design
mends the enable and test-enable nets before the tree is built. Otherwise as
cts-1, from the same placed database.

::

    clock gates split: 105
    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 50 buffers in 29 nets.
    mean flop arrival of clk: 448.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-3
   * - SS setup WNS / TNS (ps)
     - -56.2 / -404
     - -26.2 / -68
   * - SS / FF hold WNS (ps)
     - -2.3 / -16.5
     - -13.9 / -12.1 (one endpoint, ``u_pipe.s3_kind[1]``)
   * - skew, SS late (ps)
     - 165.1
     - 121.1
   * - insertion, SS late (ps)
     - 576.8
     - 489.4
   * - hold cells, share of cell area
     - 8,999, 9.44%
     - 8,340, 8.66%
   * - SLVT share of logic cells
     - 17.7%
     - 17.4%
   * - utilization with macros
     - 53.3%
     - 53.6%

The only setup misses left are the three copies of the stage-2 gate, whose
enable (stage 1 continues) is the stage-1 decision itself. The slew misses of
cts-2 are gone. The latest sink is now the map cache's data macro D1, whose
buffer chain starts 64.6 um away on the nearest early net and lands at 504 ps
against the flops' 448 ps mean; without it the flops span about 100 ps. The
attachment weighs only arrival, not the wire to the pin, which is the next
thing to change there.

The cloning costs clock power. ``make power-ratio`` on this database (TT,
placement parasitics) gives 13.18 mW under load and 2.63 mW idle, 19.96%,
against 10.83 mW, 1.86 mW and 17.2% on cts-1; clock power rose from 3.50 to
5.90 mW under load and from 1.33 to 2.10 mW idle, because the ungated tree
now reaches about 400 gates. Splitting only the gates whose enables fail
(the stage-2, table and response gates), or enables computed a cycle early,
would keep the timing gain at less cost.

