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

route-3
-------

Detailed routing of grt-3 with the fill and decap cells placed ahead of the
router, in both Vt flavours. The stage as committed before placed them after
routing in LVT only, and filler_placement stops on the first SLVT cell's
implant (DPL-0050), which would have lost the routed database at the very
end. The decaps' M1 obstructions are also safer under the router than beside
its wires. The run reached 50% of its first iteration in 21 minutes
(4,515 violations, 23 GB) and was stopped once grt-4 was ready.

route-4
-------

Detailed routing of grt-4, whose 3,900 hold cells are less than half of
grt-3's. The first iteration still took 86 minutes at eight threads, with a
CI run and sign-off logic checks beside it for part of the time:

::

    Completing 50% with 4914 violations.
    elapsed time = 00:23:48, memory = 22591.34 (MB).
    Completing 100% with 14707 violations.
    elapsed time = 01:25:39, memory = 27175.57 (MB).
    [INFO DRT-0199]   Number of violations = 21206.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    145      0    110      0    270      0    382      0
    EOL                  0      0    907      0    156      0    102      0     63      0     42      0     13
    Metal Spacing       76      0    398      0   1078      0    257      0    188      0    585      0    215
    Recheck             21      0   2708      0   1990      0    814      0    530      0    379      0     57
    Short                0      1   1325     46    340      8    199     40    132     80    831     57    298
    eolKeepOut           0      0   4824      0    530      0    505      0    249      0    201      0     54
    [INFO DRT-0267] cpu time = 11:07:16, elapsed time = 01:25:45, memory = 27032.38 (MB), peak = 28608.74 (MB)

The second iteration had not reported its first tenth after ten minutes, so
the run was stopped. Half of the violations are on M2, where end-of-line
keep-outs lead (4,824). Halving the hold cells did not shorten the first
iteration, so they are not the main cause of the router's pace.

route-5
-------

The same route with ``-droute_end_iter 1``, meant to stop after the first
iteration. Without other runs beside it the first iteration took about 70
minutes at eight threads, with the same violation counts at each tenth as
route-4. The option names the last iteration to run, counted from 0, so the
router went on into its second iteration, and the run was stopped there. The
stage now passes 0.

route-6
-------

The committed route stage: fill and decap first, then the router's first
iteration only (``-droute_end_iter 0``), at twelve threads with the machine
otherwise idle. It took 56 minutes (10 h 41 min of CPU, 31.8 GB at its peak)
and gave the same 21,206 violations as route-4, so the iteration repeats
across thread counts. Every net is routed, with 597 mm of wire and 768,780
vias. ``make gds`` streamed it with the platform's layer map, and the GDS
check found the DEF's 196,155 instances and 844,534 vias in it.

The flow's own timing of the routed block (flow/l2p/extract.tcl, SS and FF
in one session with OpenRCX) read setup +149.8 ps and hold -60.7 ps at the
write-data pins of merge record macro 0, while sign-off, one corner a
session, read setup -34.5 ps and no hold miss (signoff-1). The same figures
came back with SS alone in the session, so the corners were not the cause:
the timer does not take the extractor's results from the database, and the
session timed the block with no wire parasitics at all. With the SPEF read
back after it is written, SS read -34.5 ps of setup and +21.1 ps of hold,
and FF alone +0.5 ps of hold, as sign-off did. The extraction stage now runs
one session a corner on the SPEF read back.

.. image:: route-6/l2p.png

The picture shows cells, macros, M7 supply straps and pins of the routed
database. Wires are not drawn.

route-7
-------

The route-6 stage on the same grt-4 database and guides, with the tree
builder's non-default rules taken off every net first. The tree builder
gives the root net of every clock gate's subtree a rule of its own (double
spacing), so 812 nets carried 400 rules. The first iteration went faster and
with fewer violations, and the run was stopped at 30%:

::

    route-6:  Completing 30% with 4914 violations.  elapsed time = 00:06:25, memory = 22290.67 (MB).
    route-7:  Completing 30% with 3903 violations.  elapsed time = 00:04:29, memory = 22187.66 (MB).

A profile of the router at 20% (perf, 20 seconds) showed maze search, its
grid graph's set-up and spacing look-ups, with nothing outside the router's
own work. The clock tree stage now leaves the rule on the main tree's 13 nets
only, down to the clock gates.

grt-5
-----

Global routing of the cts-4 database with 60% of M2, 45% of M3 and 25% of M4
held back, and 20% of M5 to M7, in place of 25% everywhere. It needed 44
rounds to clear overflow (21 for grt-4) and took 21 minutes (13), and ended
with none:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              393608        161672           41.07%             0 /  0 /  0
    M3              734740        276689           37.66%             0 /  0 /  0
    M4              827548        242644           29.32%             0 /  0 /  0
    M5              917195        109178           11.90%             0 /  0 /  0
    M6              797687        206585           25.90%             0 /  0 /  0
    M7              809627         56500            6.98%             0 /  0 /  0
    Total          4480405       1053268           23.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 731180 um

M2 carried 40% less demand than in grt-4 (269,703) and M3 15% less
(325,755), for 1.5% more wire (720,169 um). The global routing stage now uses
these settings.

route-9
-------

The committed route stage, now without an end iteration, on a copy of grt-6
(the global route of signoff-2), at twelve threads with the machine
otherwise idle. The violations after each of the router's iterations fell
as follows:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 16,033
     - 22.7
   * - 1
     - 1,426
     - 21.6
   * - 2
     - 698
     - 8.7
   * - 3
     - 10
     - 2.8
   * - 4 and 5
     - 2
     - under 1 each
   * - 6 to about 41
     - 1 (M4 metal spacing)
     - seconds each

The first three iterations took 53 minutes. The machine stopped in the
router's later iterations, of 64, before the routed database was written,
so this run has no database, fill, GDS or timing. It showed that the block
routes to one or no violation in about an hour, so the route stage now runs
to the router's end.
