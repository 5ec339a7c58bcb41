cts-13: an SLVT clock tree
==========================

Release-1 met every clock target but insertion: its latest flop arrived at
382.6 ps at SS with the late derate, against 350. Three tree structures had
missed the limit, and no trial took one of the ten stages from the pin out
without slowing the next one as much (runs/cts-10.rst). This trial makes
the stages themselves faster. Every cell that the tree stage places or
sizes is SLVT instead of LVT: the engine gate and its drive, the tree
builder's buffers, the ungated branch, the clock gate copies, the balance
pads and the macros' buffers, and the ECO's size ladder for clock drivers.
An SLVT buffer is about 15% faster at SS (a BUFx12 with a 5 ps input slew
and a 5.76 fF load takes 20.1 ps against 23.3 ps) and leaks ten times as
much.

Both trials below ran the tree stage on the release-1 placement, at SS on
placement estimates.

.. list-table:: Flop clock arrival, SS late, placement estimates (ps)
   :header-rows: 1

   * - tree
     - earliest
     - 1%
     - mean
     - 99%
     - latest
   * - release-1, LVT
     - 337.5
     - 347.0
     - 366.9
     - 387.6
     - 397.5
   * - SLVT, one round of pads
     - 266.6
     - 295.0
     - 312.2
     - 332.8
     - 333.8
   * - SLVT, up to three rounds of pads
     - 295.6
     -
     - 313.2
     -
     - 333.4

The first SLVT trial left 65 flops of the ungated branch between 266 and
290 ps, about 30 ps before the balance window (295.7 to 325.1 ps). They are
the synchronizers and counters near the pin, on BUFx4 leaves with one to
four flops each. A smaller leaf was no slower at that load, and one BUFx2
pad in front of each added only about 12 ps. The second trial pads early
drivers in up to three rounds, which brought the earliest flop to 295.6 ps
and the spread from 67.2 to 37.8 ps.

The macro clock pins came out at 329 to 397 ps on estimates (387 to 455 ps
on release-1). The ECO sizes their buffers on the route's extracted
parasitics, as before.

After the tree stage's repair, the estimates read +0.35 ps of setup slack
at SS and +14.04 ps of hold, against +3.60 and +14.22 ps on release-1. The
hold repair changed the area by about as much as on release-1 (+2.4%
against +2.5%). The tree has 2,510 cells, 1,699 of them clock gates, and
the SLVT share of all cells rose from 17.5% to 21.7%.

The second trial was routed as signoff-8 (runs/signoff-8.rst), and again
with a larger setup margin on the clock gates' enables and a new recovery
in the ECO stage as signoff-9 (runs/signoff-9.rst).
