cts-16: the engine tree kept at three levels
============================================

Signoff-10 missed the insertion limit at 354.4 ps (limit 350) on the
match-table flops behind six leaves of the engine tree
(runs/signoff-10.rst). This record traces the cause on the signoff-10
placement and gives the fix that signoff-11 lays out. Every trial ran the
tree stage (``flow/l2p/cts.tcl``) on the same placed database, and the
figures are late rising arrivals at SS on placement estimates, as the stage
reports them.

Cause
-----

On this placement the tree builder clustered the 1,675 engine sinks into 113
leaves and built the H-tree with four levels, where signoff-9 had 110
leaves and three. The fourth level added a stage and about 13 ps to the
mean leaf input (249.0 ps against 235.0 ps). Its buffers also stood at the
H-tree's branch points, up to 100 um from their leaves, because the macros
leave the sinks unevenly spread and the builder assigns clusters to
branches by count. The long-wire repair ran inside the tree builder, before
the stage moved the last level to its leaves, so it put a BUFx16f
(``wire11515``) beside ``clkbuf_4_8__f_clock_engine_root`` at (164.6, 74.5)
um, driving six leaves at x = 57 to 133 um. The balance step then found
those leaves' clock gates already at ICGx5 and could not bring them in.

Trials
------

.. list-table:: Flop clock arrival, SS late, placement estimates (ps)
   :header-rows: 1

   * - tree stage
     - leaves
     - levels
     - earliest
     - mean
     - latest
     - flops over 340 ps
   * - signoff-10 as run
     - 113
     - 4
     - 285.3
     - 323.1
     - 378.3
     - 594
   * - repair after the last level moves
     - 113
     - 4
     - 285.3
     - 322.6
     - 354.1
     - 587
   * - same, every level moved to its loads
     - 113
     - 4
     - 285.3
     - 327.2
     - 348.0
     - 376
   * - same, ``-balance_levels``
     - 113
     - 4
     - 285.3
     - 322.6
     - 354.1
     -
   * - same, ``-clustering_unbalance_ratio 1.0``
     - 113
     - 4
     - 285.3
     - 323.2
     - 345.3
     - 696
   * - same, ``-num_static_layers 4``
     - 113
     - 4
     - 307.0
     - 331.4
     - 392.5
     -
   * - same, clusters of 18 gates within 35 um
     - 103
     - 3
     - 285.4
     - 313.9
     - 345.5
     - 142
   * - same, clusters of 16 gates within 40 um (built)
     - 111
     - 3
     - 285.3
     - 313.2
     - 336.4
     - 0

Running the repair after the move removed the buffer in front of the six
leaves and left one long wire, on the ungated branch's first stage, as on
signoff-9. It took the latest flop from 378.3 to 354.1 ps, but the fourth
level still left about 590 flops over 340 ps. With these leaves the
level-4 buffers sit 25 ps of wire from the level above, on paths that cross
the die twice. Moving every level to its loads shortened those paths and
lengthened the rest. The builder's balancing and its static H-tree changed
nothing or made it worse, and a looser count balance between branches
brought the latest flop in by 9 ps but put more flops over 340 ps.

The two cluster settings that stay under about 112 leaves give three levels
and the mean of signoff-9 again. With 18 gates a leaf the largest leaves
slow down, so 142 flops pass 340 ps. With 16 gates within 40 um instead of
35 um the leaves keep their load, and the latest flop arrives at 336.4 ps,
against 333.4 ps on signoff-9. The stage now clusters so, and runs the
repair of the clock nets after the move. The macro clock pins, the ECO and
the sign-off figures follow in runs/signoff-11.rst.

The builder's rule for its number of levels was not read from its source,
which is not installed. The threshold of about 112 leaves is inferred from
these runs and signoff-9, so a later placement with more leaves can add
the level again. The stage's log gives the level count (CTS-0017) on every
run.
