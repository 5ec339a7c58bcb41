cts-10: sizes, levels and placement of the clock tree
=====================================================

The routed tree of signoff-5 missed two clock targets: 89.9 ps of skew
against 80, and 382.8 ps of insertion against 350, both at SS with the late
derate. Its flops arrived between 292.9 and 382.8 ps. Read by driver on the
extracted parasitics (final.odb of signoff-5), the spread had four parts:

.. list-table:: Flop clock arrival of signoff-5 by driver, SS late, extracted (ps)
   :header-rows: 1

   * - flops behind
     - flops
     - least
     - mean
     - most
   * - gate copy on a BUFx16f leaf
     - 10,250
     - 306.2
     - 341.4
     - 374.8
   * - gate copy on a BUFx24 leaf
     - 458
     - 342.9
     - 360.6
     - 376.9
   * - gate copy on the ungated branch
     - 230
     - 313.9
     - 348.8
     - 382.8
   * - gate copy hung on a fourth-level buffer
     - 34
     - 292.9
     - 296.6
     - 299.7

Among the gate copies on leaves, the leaves' own arrival ran from 281 to
326 ps, because the fourth-level buffers carried from 4 to 17 leaves, and
the copies' own delay from 19 ps (ICGx2, two flops) to 55 ps (ICGx2, eleven
flops). So the work was to bring the gate copies' delay together, to give
the four early flops' gate a leaf stage like the others, and to bound the
ungated branch's spread.

All trials below are placement estimates at SS, late arrival, on the
placed database named. On signoff-5, the routed tree's flops came out
about 28 ps earlier than these estimates, and its skew within 2 ps of theirs.

Sizing one instance at a time
-----------------------------

The first script swapped each driver through its sizes and read the
arrival at its flops after each swap. It reported 270 to 362 ps on the
signoff-5 tree, and 324.5 to 462.2 ps once the parasitics were estimated
again. A swapped cell's nets lose their estimated parasitics until the next
full estimate, so every reading after a swap saw those nets without wires.
Estimating the two nets alone (``est::estimate_parasitic_net``) did not bring
the arrival back either. Swapping a leaf from BUFx16f to BUFx24 and back
read 368.1, 357.1 and 354.9 ps, and the full estimate 368.1 and 371.1 ps for
the two sizes, so the larger leaf was in fact 3 ps slower. Every sizing
since then reads arrivals only after a full estimate.

Sizing all copies of a stage at once, five sizes and five full estimates,
left the extremes where they were (324.8 to 410.6 ps against 322.6 to 411.0
ps). With every copy at the same size the leaves see a different load than
with the mix that is chosen, and the latest copies were already at ICGx5.

Levels and the engine drive
---------------------------

.. list-table:: Engine side, signoff-5 placement
   :header-rows: 1

   * - trial
     - leaves
     - levels
     - engine side mean (ps)
   * - clusters of 12 gates within 25 um (signoff-5)
     - 150
     - 4
     - 366.8
   * - clusters of 16 within 35 um
     - 107
     - 3
     - 364.4
   * - clusters of 24 within 50 um
     - 71
     - 3
     - 363.0
   * - as signoff-5, engine drive removed (gate drives the trunk)
     - 150
     - 4
     - 363.8

A level less costs the leaves as much as it saves, and the engine gate is
slower on the long trunk than the BUFx24 it would replace, so neither is a
way to the insertion target.

The signoff-6 placement
-----------------------

The response-queue fix (commit 5a8347a) needed a new layout. On its
placement the signoff-5 tree script gave 335.4 to 452.2 ps. The latest
flops, the fill unit's line registers, were behind a leaf 127 um from its
fourth-level buffer: the builder had set two fourth-level buffers 80 um and
100 um from their leaves, beside the cache macros over their region. And
three macro clock pins hung on one leaf net over 70 um, which made the
eight gate copies on that leaf late. The changes, each judged on this
placement:

.. list-table:: Flop clock arrival, signoff-6 placement, after the whole tree stage (ps)
   :header-rows: 1

   * - trial
     - change
     - least
     - most
     - spread
   * - base
     - signoff-5 script
     - 335.4
     - 452.2
     - 116.8
   * - base, centred
     - all builder levels centred on their loads
     - 344.1
     - 441.0
     - 96.9
   * - g
     - clusters of 16 within 35 um, sizes into the middle 80%, pads
     - 326.8
     - 460.7
     - 133.9
   * - r13
     - g with all levels centred and macro pins behind their own buffer
     - 348.2
     - 424.1
     - 75.9
   * - r14
     - only the last level centred, ungated branch padded to the 90th percentile
     - 337.5
     - 397.5
     - 60.0

In r13 the engine side spread over 348.2 to 403.2 ps and the ungated
branch over 363.4 to 424.1 ps: its root had been padded until its mean met
the engine side's, and its spread is twice theirs. Centring every level
raised the mean by 16 ps, because it undoes the equal lengths of the
builder's H-tree, so r14 centres only the last level. In r14 the engine side
spread over 338.4 to 388.0 ps and the ungated branch over 337.5 to 397.5.

Balance
-------

The balance step takes the clock gates on ``clk`` and the ungated branch's
leaf buffers. A driver whose flops arrive, on average, outside the middle
80% of all flops steps one size up or down its family (ICGx1 to ICGx5,
BUFx2 to BUFx16f), the step is taken back if it leaves the driver further
out, and drivers still early get a BUFx2 in front, again taken back where
that overshoots. A size step down stops where the slew at SS reaches 50 ps
at the flops. In r14 this took 680 size steps and 450 buffers.

Not reached
-----------

The insertion target is not met on estimates: the median flop arrives at
366 ps, which the routed tree would bring to about 338 ps, and the latest
at 397.5 ps, about 370 ps routed. The stages from the pin are the port, the
engine gate, its drive, the trunk to the die's centre, three levels, a leaf
and the gate copy, and none of the trials above took a stage out without
slowing the next one as much.

Routed
------

signoff-7 built r14's tree and routed it. On its extracted parasitics at SS
with the late derate, the flops arrived between 308.5 and 382.6 ps (74.1 ps,
against 89.9 ps on signoff-5), about 15 ps earlier than these estimates at
the top and 29 ps at the bottom. The SRAM clock pins came out at 342.8 to
393.0 ps, so the skew over flops and SRAM clock pins was 84.5 ps and the
insertion 393.0 ps (runs/signoff-7.rst).
