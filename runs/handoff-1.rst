handoff-1: the hand-off from eco-1's database
=============================================

``make handoff POWER_THREADS=3`` at commit 16c7f8e, in a build folder that
held only copies of eco-1's final database, DEF and SPEF and of the placed
database, which the clock report's bad case reads. Every stage ran from
nothing, one after another, at two OpenROAD threads and three for the power
simulation, and the whole target took 1,663 s (27.7 minutes). A second
``make handoff`` on the same folder found every stage's inputs unchanged,
wrote the maps and the manifest again, and took 11 s.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - register map and its bad case
     - 2
     - the bad case fails on five differences, the map agrees with the
       specification (14 registers, 16 fields)
   * - GDS and its check
     - 37
     - 198,515 instances and 788,877 vias, as in the DEF
   * - views, six OpenROAD sessions
     - 430
     - layout 76 s (netlists, abstract, scan chains, extraction), func 71,
       shift 65, SS 70, TT 73, FF 74
   * - pin map
     - 1
     - 838 signal pins (west 164, north 410, east 164, south 100), 24 M7
       straps for each supply net
   * - clock report and its bad case
     - 271
     - ``clk`` skew 121.5 ps and insertion 455.8 ps at SS, both FAIL;
       ``reg_clk`` 22.0 ps and 178.6 ps, PASS
   * - power ratio, simulation and its bad case
     - 921
     - 19.86% (2.633 mW of 13.260 mW), FAIL
   * - manifest
     - 1
     - 17 files

The clock and power figures repeat those of signoff-3 on the same layout.
The clock report now also gives the mean arrival at the flops, from which
the port budgets count::

    clk      mean arrival at the flops at SS: 379.2 ps
    clk      mean arrival at the flops at FF: 219.2 ps
    reg_clk  mean arrival at the flops at SS: 153.1 ps
    reg_clk  mean arrival at the flops at FF: 86.1 ps

The power report now splits the standard cells by kind of power::

    window  internal_mw switching_mw leakage_mw  cells_mw
    load          8.239        4.798      0.223    13.260
    idle          1.243        1.138      0.252     2.633

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``l2p.gds``
     - 101,731,634
   * - ``views/l2p.lef``
     - 138,722
   * - ``views/l2p.v``
     - 7,632,089
   * - ``views/l2p_pg.v``
     - 18,525,326
   * - ``views/l2p_SS.lib``
     - 657,648
   * - ``views/l2p_TT.lib``
     - 656,442
   * - ``views/l2p_FF.lib``
     - 655,618
   * - ``views/l2p_SS.spef``
     - 108,759,929
   * - ``views/l2p_TT.spef``
     - 108,759,929
   * - ``views/l2p_FF.spef``
     - 108,759,929
   * - ``views/l2p_func.sdc``
     - 359,379
   * - ``views/l2p_shift.sdc``
     - 334,679
   * - ``reports/clock_report.txt``
     - 7,333
   * - ``reports/power_ratio.txt``
     - 779
   * - ``reports/scan_chains.txt``
     - 1,211
   * - ``maps/pin_map.txt``
     - 128,220
   * - ``maps/register_map.txt``
     - 4,331
   * - ``MANIFEST``
     - 6,935

The three SPEF files are hard links of one file, so the folder holds 239.6 MB
rather than 457.1 MB.

Timing models
-------------

The first runs of this target wrote the models from the source SDC, with the
driving cells skipped. At SS the model gave ``rsp_valid`` a clock-to-output
of 577.2 ps at 1.44 fF. The block itself, timed on the same SPEF without
derates, reads 563.8 ps, and 592.0 ps with them. A session that skipped the
derates as well gave 577.2 ps again. Written from the functional constraints
as the func session had written them back, the model gives 562.7 ps, 1.1 ps
under the block's own figure and the same as in the views of signoff-3. The
corner sessions now read those written constraints. The input setup and hold
arcs (``op_valid``: setup 43.7 and 69.0 ps, hold 143.0 and 136.5 ps at SS)
were the same in every version.

At FF the model gives 329.2 ps at 1.44 fF, where the block's own timing
without derates reads 329.7 ps on its slowest path to ``rsp_valid`` and
316.9 ps on its fastest. A model arc holds one table, so a chip flop that
captures ``rsp_valid`` has 12.3 ps less hold margin than the model shows.
Other outputs were not compared.

The functional SDC of the hand-off, read alone in a fresh session on the
final database and its SPEF at SS, needs no other file and gives setup
-2.40 ps and hold +30.12 ps, as sign-off's -2.4 ps. These comparisons were
run by hand in OpenROAD sessions and are not part of the target.

Failures on the way
-------------------

The first run stopped at the pin map: the environment's ``PYTHON_EXE`` is
KLayout's Python, which has no docutils, so the maps and the manifest now run
on ``python3``. In the manifest's parts, an apostrophe in a quoted field
split the line, so the fields are now in double quotes.

Not checked
-----------

The LEF and the timing models were not read into a chip-level session, and
the TT model and every arc but ``rsp_valid``'s were not compared with the
block's own timing. ``make check-gds-bad``, whose work folder moved, ran
again after the target and failed as it must (69 s).
