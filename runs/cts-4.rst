cts-4: scan chains reordered on the tree
========================================

After cts-3, 6,646 of the block's 8,362 HB delay cells sat on scan inputs.
The chains were stitched by location at placement, so most shift paths ran
between flops on different leaves of the tree, often behind different clock
gates, and the skew between those leaves ate the hold time of a path that is
one wire long. Timed on the cts-3 tree before repair, with placement
parasitics, the scan inputs looked like this:

.. list-table::
   :header-rows: 1

   * - scan inputs (11,412)
     - stitched by location
     - reordered by leaf
   * - shift paths within one leaf
     - 3,143
     - 9,522
   * - FF hold slack under 15 ps (the repair margin)
     - 7,019
     - 2,386
   * - FF hold slack under 0
     - 1,934
     - 319
   * - SS hold slack under 0
     - 799
     - 120

The tree stage now reorders each chain once the tree is built
(flow/lib/scan_reorder.tcl): a chain keeps its flops, its length and its
ports, visits the leaf nets of the tree nearest first, and the flops of each
leaf nearest first. A synchronizer's two stages stay together. Each SI goes
onto its new predecessor's QN net, and the 12 buffers that fed only old shift
paths are removed. The scan wire grows from about 25.7 mm to 54.3 mm
(reports/scan_chains_tree.txt), about 4% of the block's signal wire.

::

    scan chains reordered: shift paths within one leaf 3143 before, 9522 after; 12 buffers removed
    [INFO RSZ-0046] Found 3868 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2667 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3
     - cts-4
   * - SS setup WNS / TNS (ps)
     - -26.2 / -68
     - +0.4 / 0
   * - hold WNS, worst of SS and FF (ps)
     - -13.9
     - +14.3
   * - hold cells, share of cell area
     - 8,340, 8.66%
     - 3,871, 4.23%
   * - utilization with macros
     - 53.6%
     - 52.4%
   * - SLVT share of logic cells
     - 17.4%
     - 18.7%
   * - skew, SS late (ps)
     - 121.1
     - 121.1
   * - insertion, SS late (ps)
     - 489.4
     - 509.6

Setup closes at the tree as well. The first setup pass stopped at -11.0 ps
on the stage-2 gate's enable, as in cts-3, and the pass after hold repair,
which now inserts 2,667 cells where it inserted about 8,000, took it to
+0.4 ps. The clock figures are the tree's own and
did not move: the flops span 388 to 484 ps at SS late, and the map cache's
data macro D1 lands at 510 ps behind its buffer chain (make clock-report on
cts.odb).
