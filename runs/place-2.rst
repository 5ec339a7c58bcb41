place-2: placement after the search trees, and unit regions
============================================================

This run placed the RTL of the afternoon with the searches rewritten as
trees (place-1) on the designed floorplan. Before it, placement had been tried
with each unit confined to a region sized from the first synthesis at 65%
density. OpenROAD's global placer treats a region as its bounding box and
keeps every other cell out of it, so the cells of no unit and the repair
buffers were squeezed into what was left, and the placer diverged (GPL-0305)
after 17 minutes. The regions are now drawn only as frames for the density
report, and the units are placed by the macros, the pins and a target density
of 0.565 (0.65 over the 15% growth allowance).

Two faults of the repair setup showed on the way. The func SDC held
``scan_en`` constant, so repair left its 12,000 loads unbuffered; it is now
repaired as an ordinary net. Synthesis left one tie cell driving 137 loads at
a slew of 6 ns; ``repair_tie_fanout`` now gives each constant load its own tie.
A second timing repair after legalization won back the 25 ps that
legalization had cost.

::

    worst slack max 8.84
    tns max 0.00

The worst paths ended at ``u_match.waiting_count`` and ``can_alloc``: the key
mux, the broadcast to the 64 entries through buffers of fanout 16 to 20, and
the compare and OR reduction, about 27 levels. This is the key broadcast risk
of the plan, and it now fits.

A scratch global route of this placement (43 s) had no overflow on any layer,
with 17.3% of the resources used (M2 31%, M3 29%, M4 20%, M6 16%, M5 and M7
under 4%). No bin of the 16 x 10 density map exceeded 54%, so the 65% limit of
the review held everywhere.
