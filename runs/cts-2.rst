cts-2: clock-gate cloning ahead of the tree (experiment)
========================================================

Run cts-1 showed every clock gate's clock pin about 250 ps ahead of its
flops, because the tree builder takes a gate as one sink whose insertion
delay is its whole subtree (1,404 flops under the match table's gate). This
experiment split each gate with more than N sinks into copies, one for each
location cluster of at most N sinks (recursive bisection on the longer side),
each copy with the original's clock, enable and test enable, placed at its
cluster's centre and legalized. The function is unchanged, since every copy
has the original's enable, and no flop ends up under two gates. The tree and
the repair then ran as in cts-1, from the same placed database, in a scratch
folder. The cloning script was not put into the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - N = 32
     - N = 64
   * - clock gates on clk
     - 106
     - 395
     - 233
   * - tree buffers (clkbuf, delaybuf, macro chains)
     - 1,342, 37, 89
     - 1,655, 45, 43
     - 1,542, 42, 57
   * - insertion, SS late (ps)
     - 576.8
     - 489.4
     - 480.8
   * - skew, SS late (ps)
     - 165.1
     - 121.1
     - 119.6
   * - SS setup WNS / TNS (ps)
     - -56.2 / -404
     - -8.6 / -37
     - -28.1 / -134
   * - SS / FF hold WNS (ps)
     - -2.3 / -16.5
     - -7.5 / -11.9
     - -22.9 / -25.7
   * - hold cells, share of cell area
     - 8,999, 9.44%
     - 8,340, 8.66%
     - 8,478, 8.83%
   * - slew misses, SS / FF
     - 2 / 2
     - 81 / 63
     - 47 / 37

With N = 32 a gate's clock pin arrives about 86 ps (median, SS) ahead of its
flops, and the enables that failed in cts-1 fail by 9 ps at most. The slew
misses are on the enable and test-enable nets, which now reach about 40 gates
each across the table region (one INVx1 drove all 44 table-gate enables, 919
ps of slew). The tree step runs no repair_design, so they stay; a
repair_design straight after the cloning cleared all 255 pins with 52
buffers, but the tree was not rebuilt after it. Insertion and skew still miss
their targets: the tree above the gates has five levels to about 400 sinks,
and the ungated registers are still padded with six BUFx12 delay buffers.

Next run: the cloning at N = 32 with repair_design before the tree, taken
through global routing.
