place-1: first placement, 64-long search chain
==============================================

The first placement of the real RTL (floorplan, global placement, repair,
detailed placement at SS with ideal clocks) ended far from the period:

::

    worst slack max -520.74
    tns max -393190.97

The worst path ran from the intake's skid buffer through a ripple of 64
OA211 gates to ``u_match.free_slot[63]``:

::

    u_intake.skid_head$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)     76.80
    _62377_/Y (AO31x2_ASAP7_75t_SL)                            483.41
    _62390_/Y (OA211x2_ASAP7_75t_SL) ... 26 more OA211x2 ...   573.21
    _62440_/Y (OA211x2_ASAP7_75t_SL)                          1589.29
    u_match.free_slot[63]$_SDFF_PP0_/D                        1638.35
    slack (VIOLATED)                                          -520.74

The free-slot search was written as a priority chain, and neither synthesis
nor repair restructures it. At synthesis, with no wires, it hid behind other
paths (worst -101 ps). The next worst endpoints were the merge bank write
buffer (``map_write_entry`` to ``bank_record0``, -232 ps) and the response
register (-223 ps).

Every first-one and youngest-entry search over the table, the fill entries
and the queues was rewritten as a two-level tree, the free entry and the next
replay are now chosen a cycle ahead, and the bank write buffer's combine logic
was cut down. place-2 is the run after these fixes.

Global routing of this placement had no overflow (17.7% of the resources
used, 625 mm of wire), so congestion was not a concern.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - worst setup slack (ps)
     - -520.7
     - +8.8
   * - total negative slack (ps)
     - -393,191
     - 0
