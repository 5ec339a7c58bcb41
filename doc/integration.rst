Bogbean-L2P integration notes
=============================

Bogbean-L2P is one flat ASAP7 block with 16 SRAM macros and about 60,000
logic cells, clocked at 850 MHz on ``clk`` and 200 MHz on ``reg_clk``. It
sits between the DRAM controller to the north and the flash back end to the
east, with the NVMe front end to the west. What it does at its ports and
registers is in doc/interface.rst, and how it is built is in doc/plan.rst.
This note gives what the chip needs to place, supply, clock, time and test
it.

The present layout is release 1.7 (tag ``v1.7``), eco-20 of the run
signoff-16 (runs/signoff-16.rst), on the RTL and flow of 4982578, whose
stage inputs the tagged commit keeps unchanged. While ``CTRL.ENABLE`` is 0,
``STATUS.IDLE`` does not count operations that wait for the commit of a
merge that the flash back end holds, so the map base can be changed while
one waits (doc/interface.rst, Map in DRAM), and the merge request queue
holds nine requests. The sign-off command passes it (SIGNOFF PASS, signoff-16), and both clock limits pass. It is not signed off at every
target: the same-bank lookup rate and the ``WRITE`` rate on one merge bank
miss. Figures marked eco-1 come from an earlier layout
(runs/signoff-3.rst) and ``make handoff`` on its database
(runs/handoff-1.rst). Figures marked eco-11 come from release 1.1
(signoff-9), figures marked signoff-14 from release 1.5, and the rest from
signoff-16. The open items are listed at the end.

Hand-off files
--------------

``make handoff`` builds every file from the final routed database
(``build/pnr/final.odb``) into ``build/handoff``. ``build/handoff/MANIFEST``
lists each file with the script that made it, its corner or mode, and whether
it rests on the typical-only SRAM models. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``l2p.gds``
     - layout, with the SRAM macros as empty cells of their LEF names
   * - ``views/l2p.lef``
     - abstract for floorplanning and routing
   * - ``views/l2p.v``
     - scan-inserted netlist as routed, logic cells only, for timing,
       simulation and test patterns
   * - ``views/l2p_pg.v``
     - routed netlist with supply pins and every physical cell, for LVS
   * - ``views/l2p_SS.lib``, ``l2p_TT.lib``, ``l2p_FF.lib``
     - timing models, each written in a session of its own corner
   * - ``views/l2p_SS.spef``, ``l2p_TT.spef``, ``l2p_FF.spef``
     - parasitics, all three from one extraction, since ASAP7 has one set
       of extraction rules
   * - ``views/l2p_func.sdc``, ``l2p_shift.sdc``
     - constraints of the functional and scan shift modes, with every budget
       resolved, needing no other file
   * - ``reports/clock_report.txt``
     - clock arrival by sink type, skew and insertion delay at SS and FF
   * - ``reports/power_ratio.txt``
     - idle-to-load standard-cell power of the workload
   * - ``reports/scan_chains.txt``
     - the eight scan chains, traced through the routed netlist
   * - ``maps/pin_map.txt``
     - every port with its interface, edge, layer, position, clock and budget
   * - ``maps/register_map.txt``
     - every register with its address, fields, access, reset value and
       clock domain

The register map is generated from rtl/l2p_regs.v and rtl/l2p_config.v and
must agree with the register table of doc/interface.rst, or ``make
register-map`` fails. The check was seen to fail on
tests/cases/register_map_bad.patch (``make register-map-bad``).

Outline and pins
----------------

The die is 262.656 x 164.160 um (1.6:1), with a core of 255.744 x
159.840 um. The block routes signals on M2 to M7 and uses M1 for the cells'
pins. The abstract obstructs M1 to M7 over the whole outline, so the chip
routes nothing but M8 and M9 across the block.

Signal pins lie on the edge that faces their partner, M4 on the west and
east edges and M5 on the north and south edges. Positions are the centres of
the pin shapes, from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - west
     - ``rsp_*``
     - M4
     - y 4.6 to 65.6
   * - west
     - ``op_*``
     - M4
     - y 66.6 to 159.5
   * - north
     - ``axi_*``, from west to east the read data, read address, write
       address, write response and write data channels
     - M5
     - x 177.4 to 257.1
   * - east
     - ``fbe_cpl_*``
     - M4
     - y 46.6 to 102.6
   * - east
     - ``fbe_req_*``
     - M4
     - y 103.4 to 159.7
   * - south
     - ``reg_*`` (register port)
     - M5
     - x 5.9 to 78.3
   * - south
     - ``reg_rst_n``, ``reg_clk``, ``scan_*``, ``rst_n``, ``clk``
     - M5
     - x 79.2 to 97.8, ``clk`` at 97.8

Every pin's exact position is in ``maps/pin_map.txt``.

Supply
------

The block's supply pins are its M7 straps. Each net has 24 straps, 0.544 um
wide and the full height of the die, one VDD and VSS pair every 10.8 um. The
VDD straps are centred at x = 6.096 + 10.8 *k* um and the VSS straps at
x = 5.456 + 10.8 *k* um (*k* = 0 to 23).

M8 and M9 belong to the chip. The chip's M8 straps must run horizontally
across the block and land on the M7 straps with vias. The drop figures below
take them as 1.6 um wide and 21.6 um apart for each net, with VDD straps
centred at y = 7.56 + 21.6 *j* um (*j* = 0 to 7) and VSS straps midway
between them, at y = 18.36 + 21.6 *j* um (*j* = 0 to 6). Their crossings
with the M7 straps (192 for VDD, 168 for VSS) are the feed points of
signoff/l2p_power.toml, which is generated from the floorplan by ``make
power-sources``. The drop was analysed for this arrangement only.

With ideal supplies at those points and the power of the workload's load
window, in which each macro counts at the specification's figure (86.7 mW
for the block), signoff-13 found a static drop of 1.11% on VDD (7.8 mV, at
the write-through journal) and 1.09% on VSS, against the specification's 3%
per rail (signoff-12: the same, signoff-11: 1.54% and 1.08%). The drop of the chip's own grid down to
the feed points adds to these, so if 3% is to hold from the chip's supply
to the cells, the chip's grid may drop at most 1.8%.

Clocks
------

``clk`` enters at the south edge (x 97.788 um, M5) and drives two branches
from beside the pin: the engine clock gate, behind which sit almost every
flop and the 18 clock pins of the 16 macros, and an ungated branch for the
flops that watch for work (doc/plan.rst, Clock gating and Clock tree).
``reg_clk`` enters beside the register port (x 80.124 um) and clocks only the
register block. The two are asynchronous, and the block holds every crossing
between them itself, so the chip needs no timing between ``clk`` and
``reg_clk``. In scan shift both run at 100 MHz in phase.

Every clock figure of the block stands in this one table, and the rest of
this note refers to it. The
figures are the late arrivals on extracted parasitics, except the means,
which lie midway between early and late.

.. list-table:: Clock figures (eco-20, hand-off clock report of signoff-16)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk``, mean arrival at the flops (ps)
     - 265.8
     - 180.5
   * - ``clk``, flops, earliest to latest (ps)
     - 253.8 to 315.5
     - 160.4 to 220.2
   * - ``clk``, SRAM clock pins, earliest to latest (ps)
     - 303.9 to 323.1
     - 202.1 to 226.3
   * - ``clk``, insertion delay (ps), limit 350
     - 323.1 (merge record macro 1, ``u_merge.u_record1``)
     - 226.3
   * - ``clk``, skew over flops and SRAM clock pins (ps), limit 80
     - 69.4
     - 65.9
   * - ``reg_clk``, mean arrival at the flops (ps)
     - 101.0
     - 66.7
   * - ``reg_clk``, flops, earliest to latest (ps)
     - 97.4 to 139.4
     - 63.1 to 92.7
   * - ``reg_clk``, insertion delay (ps), limit 350
     - 139.4
     - 92.7
   * - ``reg_clk``, skew (ps), limit 80
     - 42.0
     - 29.6

For the chip's tree, the block's ``clk`` pin is one sink with the mean
arrival of the table as its insertion delay. A chip register that exchanges
data with the block is balanced with it when its own clock arrives that much
later than the block's ``clk`` pin. For example, at SS a chip flop beside the
west edge whose clock arrives at the same time as the block's ``clk`` pin
leaves the response path 265.8 ps less of the period than the budget assumes
(signoff-16). The port budgets below count from the same mean, so a chip that
balances this way can take them as they stand. The timing models carry the
whole insertion delay in their arcs, so an STA run with the models needs no
latency of its own on the block.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register block. Each passes a
two-flop synchronizer of its own clock (``u_reset.u_core_reset_sync`` and
``u_regs.u_reset_sync``) before it reaches any flop, and the core sees a
register reset through a synchronizer of ``clk``
(``u_reset.u_register_reset_sync``). doc/interface.rst (Ports) gives their
latency and shortest pulse. The chip may assert either reset alone. At
power-on both must be held low together for the time that doc/interface.rst
(Resets) gives, and the same section says what each reset does alone and
when they overlap. The constraints bound each reset pin to one core period
(1176 ps) with no hold check, in place of a port budget.

Port budgets
------------

Each budget is the time that the chip's logic outside the block may take,
set as an input or output delay and counted from the clock's mean arrival at
the block's registers (see Clocks). The block's own paths to and from the
pins take the rest of the period, less the setup uncertainty of 35 ps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget
   * - west
     - ``op_*``, ``rsp_*``
     - ``clk``
     - 45% (529.2 ps)
   * - north
     - ``axi_*``
     - ``clk``
     - 50% (588.0 ps)
   * - east
     - ``fbe_*``
     - ``clk``
     - 55% (646.8 ps)
   * - south
     - ``reg_*`` (register port)
     - ``reg_clk``
     - 2.5 ns
   * - south
     - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.5 ns
   * - south
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 2.5 ns

Every minimum delay is 0. The constraints assume that every input is driven
by a BUFx2_ASAP7_75t_L and that every output drives 5 fF. The timing models
were written without the driving cell, because write_timing_model counts it
into every arc, so the chip's own driver applies when the models are used.
They carry no OCV derate either, so the chip's STA applies its own to their
arcs, as the block's sign-off applied 5% to its cells and nets. Each arc of a
model holds one table, taken from the slowest path. At FF, the fastest path
to ``rsp_valid`` is 12.3 ps quicker than its arc (runs/handoff-1.rst), so a
chip flop that captures a block output should keep that much hold margin.
The tightest hold at sign-off is +6.0 ps at FF from ``op_data[80]`` into
the intake's port register (signoff-16). It and the other inputs rest on
the budget's 0 ps minimum delay, so the chip should not deliver an input
earlier than that.
In shift mode the same shares apply to the 10 ns shift clock, and
``scan_en`` is timed there against its 2.5 ns budget to every SE pin and
clock-gate test enable. Scan inputs have no setup check in the functional
mode, where ``scan_en`` is 0 and the flops ignore them.

Register port and the crossing
------------------------------

The register port is synchronous to ``reg_clk``, with the request and
acknowledge protocol of doc/interface.rst (Registers). Registers of the
register block answer two ``reg_clk`` cycles after the request. Writes of
``CTRL``, ``MAP_BASE_LO``, ``MAP_BASE_HI`` and ``CMD`` and reads of the
counters cross to the core as four-phase transfers, whose request and
acknowledge each pass a two-flop synchronizer while the payload is held, and
such an access takes at most 16 ``reg_clk`` cycles. The ``STATUS`` bits
reach ``reg_clk`` through synchronizers of their own. The constraints bound
every path between the two clocks to one core period (1176 ps) with no hold
check, and the sign-off command's crossing check passes on them (signoff-13).
``maps/register_map.txt`` gives each register's clock domain.

Scan
----

The block has eight scan chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold 1,700 or 1,701 flops each on ``clk``,
and chain 7 holds the 191 flops of ``reg_clk``, 12,097 flops in all. ``scan_en`` high
shifts. It also opens every clock gate, so the whole tree clocks during
shift. Each ``scan_out`` bit is an AND with ``scan_en``, so it is 0 in
operation. ``scan_en`` must be 0 whenever the block runs. In signoff-16, the
scan shift simulation shifted a pattern through every chain of the final
netlist in 3,466 cycles. ``reports/scan_chains.txt`` gives each chain's
length, clock, and first and last flop, and ``views/l2p.v`` holds the chains
in their routed order.

Constant outputs and unread inputs
----------------------------------

The following ports carry nothing that the engine varies or reads, as
signoff/l2p.toml lists them. The chip may leave the inputs tied and the
outputs unconnected.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - reason
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_araddr[3:0]``,
       ``axi_arid[3:2]``
     - constant out
     - every fill reads one aligned 16-byte beat as an incrementing burst of
       length 0, with IDs 0 to 3
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awid``,
       ``axi_awaddr[1:0]``, ``axi_wlast``
     - constant out
     - every map write is one aligned 4-byte beat with write ID 0
   * - ``fbe_req_data[95:80]``
     - constant out
     - reserved, driven as 0
   * - ``axi_bid``, ``axi_rid[3:2]``, ``axi_rlast``
     - unread in
     - map writes use ID 0, fills IDs 0 to 3, and every read is one beat
   * - ``scan_out[7:0]``
     - 0 in operation
     - see Scan

Estimates
---------

The kit ships the SRAM macros with a typical-only timing and power model.
Every figure that rests on them is an estimate: the timing of any path that
starts or ends at a macro, in the timing models of all three corners and in
the block's own timing (the constraints derate the macros by 10%), the
macros' power, and through it the drop figures above. The clock report's
SRAM clock pin arrivals and the standard-cell power figures rest on the
macros only through their typical pin loads.

Open items
----------

These misses stand in signoff/pending. They are not waived, and the figures
are those of the RTL of eco-20 (signoff-16).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for the chip
   * - same-bank lookup rate
     - 89.2% of one lookup per cycle when every lookup hits one merge bank
       while its commits arrive (``test=same_bank``)
     - a throughput limit in one access pattern, not a fault
   * - ``WRITE`` rate on one merge bank
     - 75.7% of one ``WRITE`` every two cycles less a cycle per commit when
       every ``WRITE`` hits one merge bank while its commits arrive
       (``make write-rate``); the same stream spread over the four banks
       meets the rate (``test=write_four_banks``)
     - a throughput limit in one access pattern, not a fault
