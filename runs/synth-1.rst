synth-1: first synthesis and the match table depth
====================================================

The first full-size synthesis of the RTL (flow/synth/synth.tcl, slow corner,
LVT with SLVT allowed, every flop swapped for its scan twin) was used to size
``MATCH_DEPTH``. The plan expected about 300 cells an entry and 19,000 cells
for the table at a depth of 64.

Each unit was synthesized on its own at a depth of 64 (``make synth-units``),
and the table again at 32 and 96:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - match table
     - 20,886
   * - merge
     - 10,896
   * - map cache
     - 7,525
   * - fill
     - 2,481
   * - commit
     - 2,188
   * - config
     - 1,909
   * - pipe
     - 1,725
   * - response
     - 1,552
   * - intake
     - 1,053
   * - regs
     - 772
   * - reset controller
     - 102
   * - top-level glue
     - 53
   * - total
     - 51,142

The table had 10,308, 20,886 and 31,814 cells at depths 32, 64 and 96, so an
entry costs about 330 cells, close to the plan. The flat netlist comes out 3
to 4% below the sum of the units.

The RTL then grew with the timing fixes of place-1 (log-depth searches, a
fourth pipeline stage, deeper bank buffers) and the fixes for the testbench.
The flat scan netlist of that RTL had 52,647 cells at a depth of 64, 50,444 at
56 and 49,884 at 55, about 560 cells an entry including the wider search
trees, so a depth of 55 comes nearest to 50,000 cells. ``MATCH_DEPTH`` is 55.
The occupancy argument for that depth is in doc/plan.rst.

The sizing runs set the depth through a parameter override, at three
threads. The synthesis of run place-3 (the committed default of 55, eight
threads) has 49,490 cells; the 394-cell difference was not traced.

SLVT was 26.5 to 27.8% of the cells in these netlists, under the 32% limit.
