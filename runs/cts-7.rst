cts-7 and cts-8: clock structure trials and the engine tree
===========================================================

The tree of cts-6 missed every clock target on the routed block of eco-1
(runs/signoff-3.rst): 121.5 ps of skew, 455.8 ps of insertion at macro D1,
59 flop clock pins over 60 ps at TT, and an idle power of 19.86% of load,
2.090 mW of it clock. The tree builder had put the 396 gate copies on a
macro tree of its own (``Clock net "clk" for macros has 396 sinks``), with
clusters of up to four within 168 um, built a second tree for the 249
ungated flops, and padded that one with ten delay buffers in a row to the
gated depth. Each gate then drove a two-stage subtree of its own.

cts-7 is a set of tree builds on the placed database of signoff-3, each at
four threads with placement estimates at SS, no derate and no repair. Only
the tree changes from one to the next. For the trials with an engine gate, a
clock gate was put in front of every fine gate and macro by script, since
that netlist had none. cts-8 is the tree script of commit 4b4237d on the
scan netlist with the engine gate in its RTL (commit c036be2).

.. list-table:: Flop clock arrival at SS, placement estimates (ps)
   :header-rows: 1

   * - trial
     - structure
     - gates
     - flops, least to most
     - flops, mean
     - worst flop clock slew at SS
   * - base
     - cts-6 again: 32-sink gate copies, subtrees below gates
     - 397
     - 378 to 472
     - 440
     - 114
   * - a2
     - gates drive their flops, gates and ungated flops alike as sinks
     - 710
     - 254 to 397
     - 345
     - 269
   * - a3
     - subtrees below gates, levels balanced by the builder
     - 710
     - 361 to 488
     - 428
     - 268
   * - b2
     - as a2, with leaf buffers for ungated flops hung on afterwards
     - 870
     - 281 to 458
     - 344
     - 142
   * - e1
     - own four-way trunk by bisection, engine gate, sizes balanced
     - 1,193
     - 287 to 458
     - 379
     - 175
   * - g1
     - engine gate and BUFx24 at the pin, builder over gates only
     - 1,193
     - 302 to 428
     - 373
     - 108
   * - cts-8
     - g1 with the padded ungated branch, 16-flop gate copies
     - 1,634
     - 319 to 417
     - 367
     - 104

The trials settled the structure. Gates as sinks of one tree with their
flops as direct loads (a2, b2) cut the mean by about 95 ps, but a2's leaf
buffers drove 30 gates over 60 um each, and a gate's delay then rose from
about 45 ps to over 150 ps with the slew at its clock pin. The builder with
its own insertion-delay handling (base, a3) made the macro tree and the
padding again. The own trunk of e1 had no repeaters on its long branches,
and its stages took about 65 ps each against 35 ps for the builder's, and
sizing each driver to the median of its level did not narrow the spread.
In g1 the engine gate stood at the pin: once the builder had been allowed
to move it to the die's centre (f1), the port's BUFx2 driver fed a 120 um
wire and the engine side's mean rose to 399 ps.

The leaf cluster size hardly mattered (g1 with 16 gates within 30 um, h1
with 6 within 15 um and h2 with 8 within 20 um gave means of 373, 382 and
376 ps): smaller clusters took more levels. What cts-8 changed was the
gates' own stage. Copies of at most 16 flops within 30 um, sized by load,
drive their flops directly, and the ungated branch's 3 BUFx4 bring its mean
to 360.5 ps against 367.3 ps for the engine side:

::

    clock gates split: 106
    clock gates sized: 1634
    ungated branch: 64 sinks
    macro clock pins detached: 18
    ungated branch padded by 3 buffers: mean flop arrival 360.5 ps, engine side 367.3 ps
    mean flop arrival of clk: 367.0 ps

In cts-8, 1% to 99% of the flops arrive between 341 and 404 ps, and the
macro clock pins between 362 and 412 ps. The slowest flops sat behind ICGx1
copies of match-table entry gates whose clock pins saw up to 104 ps of slew,
and 2,880 flop pins read over 60 ps at SS. Commit 4b4237d therefore gives
copies of up to 8 flops an ICGx2 (39 to 46 ps into their load in e1) in
place of ICGx1. The earliest flops sat behind the map cache's buffer gate,
which the builder had put on a branch buffer one level above the leaves.

What was not run: cts-8 stopped before repair and global routing, and none
of the trials was routed. Whether the routed tree meets 350 ps of insertion
with the late derate rests on it coming out about 10% faster than these
estimates, as the routed tree of eco-1 did.
