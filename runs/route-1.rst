route-1: first detailed route
=============================

Detailed routing of the grt-2 database with its guides (flow/l2p/route.tcl,
eight threads), followed by fill. The first start stopped at once because
this OpenROAD no longer takes layer limits on ``detailed_route``
(DRT-0509); the layers come from ``set_routing_layers`` alone, signal on M2
to M7 with M1 for pin access.

The second start finished pin access in 16 seconds (3,527 pins, 454 unique
instance patterns, 56,234 groups) and began routing. Two hours later it was
still in its first iterations: the router had written about 11 kB of log in
all, and its memory had grown to 29 GB, against about 19 GB and 50 minutes
reported for a flat block of 59,000 cells on this kit. The run was stopped at
the end of the session, so there is no routed database, DRC count or GDS yet.

Not known yet, and to be read from the next run's log before any change: how
the violations fall per iteration, and whether the 8,999 hold cells on scan
inputs (cts-1), the clock nets' non-default rules or the resistance-aware
guides crowd the pins. OpenROAD writes its log file in 8 kB blocks, so the
stages from the tree on now also keep their standard output in a file, which
shows the progress as it comes.

route-2
-------

Detailed routing of grt-3, with the standard output kept. Its first
iteration went at about 10% every two to six minutes, with the router at
21 GB halfway through:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:23, memory = 10549.96 (MB).
        Completing 30% with 4517 violations.
        elapsed time = 00:08:23, memory = 19895.77 (MB).
        Completing 50% with 4517 violations.
        elapsed time = 00:17:49, memory = 21247.48 (MB).

It was stopped with the session, in its first iteration. At that pace the
first iteration alone takes about 40 minutes, so the stage needs a run of
several hours on its own, or fewer hard-to-reach pins: 8,300 of the block's
68,000 instances are HB delay cells from hold repair, which the platform
otherwise bars as hard to access.
