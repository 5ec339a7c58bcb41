Bogbean-L2P interface
=====================

Bogbean-L2P keeps the logical-to-physical map of the drive. The map holds one
32-bit physical address for each 64 KB indirection unit (IU) of sixteen 4 KB
sub-units, and it lives in DRAM at a base address that firmware programs. The
engine caches the map, answers lookups, turns partial writes into whole-unit
read-modify-write merges at the flash back end, and commits the new address of
each finished merge. This document gives everything that is visible at the
ports and registers. Internal structure is in the plan (doc/plan.rst).

Every figure in a cycle count below is in cycles of ``clk`` unless it says
``reg_clk``. A transfer on a valid/ready port happens in a cycle in which valid
and ready are both high at the rising edge of the port's clock.

Ports
-----

All ports except the register port are synchronous to ``clk``. The register
port is synchronous to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - use
   * - west
     - ``op_valid``, ``op_ready``, ``op_data``
     - in, out, in
     - 1, 1, 96
     - operations from the NVMe front end
   * - west
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 64
     - responses to the front end
   * - north
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out, in, out, out, out, out, out
     - 1, 1, 40, 4, 8, 3, 2
     - AXI4 read address, map line fills
   * - north
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in, out, in, in, in, in
     - 1, 1, 128, 4, 2, 1
     - AXI4 read data
   * - north
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out, in, out, out, out, out, out
     - 1, 1, 40, 4, 8, 3, 2
     - AXI4 write address, map write-through
   * - north
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out, in, out, out, out
     - 1, 1, 128, 16, 1
     - AXI4 write data
   * - north
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid``, ``axi_bresp``
     - in, out, in, in
     - 1, 1, 4, 2
     - AXI4 write response
   * - east
     - ``fbe_req_valid``, ``fbe_req_ready``, ``fbe_req_data``
     - out, in, out
     - 1, 1, 96
     - merge requests to the flash back end
   * - east
     - ``fbe_cpl_valid``, ``fbe_cpl_ready``, ``fbe_cpl_data``
     - in, out, in
     - 1, 1, 64
     - merge completions from the flash back end
   * - south
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - in, in, in, in, out, out
     - 1, 1, 12, 32, 1, 32
     - register port, on ``reg_clk``
   * - south
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - core clock (1.176 ns), core reset, register clock (5.0 ns), register reset
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the eight chains; ``scan_out`` is 0 while ``scan_en`` is 0

A sender may drop ``op_valid`` or ``fbe_cpl_valid`` before its transfer.
``fbe_req_valid``, once high, stays high with ``fbe_req_data`` unchanged until
the request is taken.

Both resets are active low and asynchronous at the pins. Each is synchronized
inside the block to its own clock, so it takes effect two to three cycles after
the pin falls and ends two to three cycles after the pin rises. A reset pulse
must be at least four cycles of its clock long.

Operations
----------

``op_data`` carries one operation.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [95:92]
     - opcode
     - see the next table
   * - [91:78]
     - tag
     - returned unchanged in the response
   * - [77:62]
     - mask
     - sub-units written (``WRITE`` only); bit *n* is sub-unit *n*
   * - [61:32]
     - IU
     - indirection unit number
   * - [31:0]
     - address
     - new physical address (``UPDATE`` only)

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - effect
   * - 4'h1
     - ``LOOKUP``
     - returns the IU's current address and its pending sub-units
   * - 4'h2
     - ``WRITE``
     - partial write of the sub-units in mask: they join a merge of the IU
   * - 4'h3
     - ``UPDATE``
     - sets the IU's address to the address field (relocation by firmware)
   * - other
     - invalid
     - no effect, answered with status ``INVALID``

A ``WRITE`` with a mask of zero is also answered with ``INVALID`` and has no
effect. Fields that an opcode does not use are ignored. An operation answered
``INVALID`` is still ordered with the operations of the IU in its IU field.

Responses
---------

Every accepted operation gets exactly one response.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:62]
     - status
     - 2'd0 ``OK``, 2'd1 ``BUSY``, 2'd2 ``REFUSED``, 2'd3 ``INVALID``
   * - [61:48]
     - tag
     - the operation's tag
   * - [47:32]
     - pending
     - sub-units of the IU that are in a merge in flight or collected for the next one
   * - [31:0]
     - address
     - the IU's current address (the new one for ``UPDATE``)

.. list-table::
   :header-rows: 1

   * - operation and case
     - status
     - address
     - pending
   * - ``LOOKUP``
     - ``OK``
     - current address
     - pending sub-units
   * - ``WRITE``, merges armed
     - ``OK``
     - current address (the old address of the merge)
     - pending sub-units after this write
   * - ``WRITE``, merges not armed (see Resets)
     - ``REFUSED``
     - 0
     - 0
   * - ``UPDATE``, no merge of the IU in flight
     - ``OK``
     - the new address
     - 0
   * - ``UPDATE``, a merge of the IU in flight
     - ``BUSY``
     - current address
     - pending sub-units
   * - invalid opcode, or ``WRITE`` with mask 0, whether or not merges are armed
     - ``INVALID``
     - 0
     - 0

The current address of an IU is the address of its latest committed merge or
``UPDATE``, or else the value in DRAM. A merge in flight does not change it.

Responses to operations on one IU leave in the order in which the operations
were accepted. Responses to different IUs may leave in any order, and the tag
tells them apart. ``rsp_valid``, once high, stays high with ``rsp_data``
unchanged until the response is taken.

Merges
------

A ``WRITE`` to an IU that has no merge in flight sends a merge request at once.
A ``WRITE`` to an IU whose merge is in flight is collected: its mask is ORed
into the IU's collected mask and no request is sent. When the merge in flight
commits and the collected mask is not empty, a follow-up merge of the collected
mask is sent, with the committed address as its old address. Only one merge of
an IU is ever in flight.

.. list-table:: ``fbe_req_data``
   :header-rows: 1

   * - bits
     - field
   * - [95:80]
     - 0
   * - [79:78]
     - merge sequence
   * - [77:62]
     - mask of the sub-units to merge
   * - [61:32]
     - IU
   * - [31:0]
     - old address

.. list-table:: ``fbe_cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - merge sequence, as sent in the request
   * - [61:32]
     - IU
   * - [31:0]
     - new address

Each merge slot (IU[9:0]) counts its merges. The first merge after a core
reset in a slot has sequence 1, and each later merge in that slot, of any IU,
has the next sequence modulo 4.

The back end may return completions in any order. A completion commits when its
IU and sequence match the merge in flight for that IU. The IU's current
address becomes the completion's address, and the new map entry is written to
DRAM. A completion that matches no merge in flight is dropped and counted in
``CPL_DROPPED``. The engine accepts a completion only when every place that
its commit needs is free, so ``fbe_cpl_ready`` is low while the completions
accepted and not yet committed would need more places than are free on the map
write path (131 map writes: the 128-entry write-through journal, a two-entry
staging queue and the AW register) or in the merge request queue (nine
follow-ups: eight queued and one at the port). A completion that will be
dropped also holds a map write place until it leaves the queue. The port is
also low
while the core is in reset or not yet configured, and while ``CTRL.ENABLE``
is 0. A stalled ``axi_awready`` or
``fbe_req_ready`` therefore holds completions back at the port rather than
delaying commits.

Completions commit in the order in which they were accepted, and a commit
waits while a lookup of its IU that was accepted before its completion is
still in the intake, so that the lookup answers from the old state (see
below). That lookup can be held in the intake for room in the response queue
while ``rsp_ready`` is low. Completions of other IUs are still accepted and
queue behind the held commit, each holding its places, until
``fbe_cpl_ready`` falls, and the port then stays low until the lookup has
issued. Seen at the ports, outside reset and with ``CTRL.ENABLE`` at 1,
``fbe_cpl_ready`` is low in a cycle only if, in that cycle or one of the 8
before it, one of these holds:

- a completion was accepted,
- ``fbe_req_valid`` was high,
- more than 120 map writes were queued (commits and answered ``UPDATE``
  operations less AW transfers), or
- a response waited at the port (``rsp_valid`` high and ``rsp_ready`` low)
  while a lookup had no response yet and a completion of its IU had been
  accepted after it.

For example, ``rsp_ready`` is low and hits on five IUs fill the response
queue. A lookup of X is accepted in cycle 0, and X's completion in cycle 1.
Ten other IUs have merges in flight with collected writes, so each of their
completions is owed a follow-up merge, and eight of them are accepted in
cycles 2 to 9. That fills the merge request queue's places, and
``fbe_cpl_ready`` is low from cycle 10 with no merge request at the port and
nine map writes queued. It stays low for as long as ``rsp_ready`` does, and
rises 6 cycles after ``rsp_ready`` rises, once the lookup has issued and X's
commit has gone ahead. Completions that will be dropped can close the port
in the same way through their map write places, with almost no map writes
queued.

Operations on one IU execute in acceptance order, and a commit of the IU
takes effect between two of them. Every operation of the IU that runs before
the commit answers from the old state (the old address, and the pending
sub-units as they were before the commit), and every one that runs after it
answers from the committed state, in which a follow-up merge, if one was
sent, is pending. So once an operation of the IU has answered from the
committed state, no later one answers from the old state. Where the commit
falls depends on when each operation was accepted, counted from the cycle in
which the completion was accepted:

- A lookup, ``WRITE`` or ``UPDATE`` accepted 6 or more cycles after the
  completion runs after the commit.
- A lookup accepted 0 to 5 cycles after the completion may run on either side.
- A ``WRITE`` or ``UPDATE`` accepted before the completion or 0 to 5 cycles
  after it may run on either side.
- A lookup accepted before the completion runs before the commit, unless a
  ``WRITE`` or ``UPDATE`` of the IU that was accepted before the lookup and
  answered ``OK`` or ``BUSY`` ran after the commit. The lookup then runs after
  that operation, so it sees the commit and that operation's effect.

The response of a ``WRITE`` or ``UPDATE`` shows its side, since the old and
the committed address differ. Before the commit, a ``WRITE`` is collected
into the merge in flight and answered with the old address, and an
``UPDATE`` is answered ``BUSY`` with the old address. After the commit, a
``WRITE`` is answered with the committed address and either joins the
follow-up merge or starts a new merge with the committed address as its old
address, and an ``UPDATE`` is answered ``BUSY`` with the committed address
while the follow-up is in flight and ``OK`` otherwise. A ``WRITE`` answered
``INVALID`` or ``REFUSED`` has no effect, so a lookup behind it is not
affected by it.

For example, IU X has a merge in flight from address A with sub-unit 0
pending. A ``WRITE`` of X with sub-unit 1 is accepted in cycle 10, a lookup of
X in cycle 11, and X's completion with address B in cycle 12. If the
``WRITE`` runs before the commit, it is answered ``OK`` with A and pending
sub-units 0x0003, the lookup returns A and 0x0003, and the commit sends a
follow-up merge of sub-unit 1 from B. If the ``WRITE`` runs after the commit,
it is answered ``OK`` with B and 0x0002 as the first write of a new merge, and
the lookup returns B and 0x0002. A lookup of X accepted in cycle 18 returns B
with 0x0002 in either case, as long as that merge is in flight.

Map in DRAM
-----------

The map entry of IU *n* is the 32-bit little-endian word at byte address
``MAP_BASE + 4n``. ``MAP_BASE`` is a 40-bit byte address with its low four bits
zero.
Addresses wrap modulo 2\ :sup:`40`.

.. list-table::
   :header-rows: 1

   * - transfer
     - fields
   * - line fill (read)
     - ``axi_araddr`` = ``MAP_BASE + 16 * IU[29:2]``, ``axi_arlen`` 0, ``axi_arsize`` 3'd4, ``axi_arburst`` 2'b01, ``axi_arid`` 0 to 3 (one for each fill in flight). The 128-bit beat holds the entries of IUs 4k to 4k+3 in lanes 0 to 3.
   * - map write (write-through)
     - ``axi_awaddr`` = ``MAP_BASE + 4 * IU``, ``axi_awlen`` 0, ``axi_awsize`` 3'd2, ``axi_awburst`` 2'b01, ``axi_awid`` 0. ``axi_wdata`` holds the address in all four lanes, ``axi_wstrb`` = 4'hF << 4 * IU[1:0], ``axi_wlast`` 1.

At most four fills and sixteen map writes are outstanding. Map writes are issued
in commit order (commits and ``UPDATE`` operations together), and a W beat is
never presented before its AW. Neither waits for ``axi_awready`` or
``axi_wready``: the W beat is presented from the cycle after its AW at the
latest. An error response (``RRESP`` or ``BRESP`` not
OKAY) is counted in ``AXI_ERRORS``; the data of a read is used as returned.

The engine never writes a map entry except through a commit or an ``UPDATE``,
and it reads only whole lines. A fill's read is issued only after every map
write queued before the miss that started it has its write response, so a fill
always returns the latest committed address. Only one fill of a line is in
flight at a time.

Firmware fills the map in DRAM before it enables the engine. The map base must
change only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. Completions
wait at the port while ``CTRL.ENABLE`` is 0, so a merge that the flash back
end finishes during the change commits into the map at the new base once the
engine is enabled again. A ``WRITE`` or ``UPDATE`` that waits for the merge
slot of such a merge (see Ordering where requests meet) cannot move before
that commit, so it does not hold ``STATUS.IDLE`` at 0 while ``CTRL.ENABLE`` is
0. It executes once the engine is enabled and the commit has been made, and
its own map write goes to the new base.
Cached entries are kept when the map base changes, so the map at the new base
must hold the same entries (a copy), or a core reset must follow to clear the
cache.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two operations on one IU
     - executed in acceptance order; the later one sees the effect of the earlier one, and its response leaves after the earlier response
   * - operations on different IUs
     - independent; responses in any order
   * - ``WRITE`` to an IU with a merge in flight
     - collected; answered ``OK`` with the pending sub-units including this mask; no request until the merge commits
   * - ``WRITE`` or ``UPDATE`` of IU X while the merge slot X[9:0] holds a merge in flight of another IU Y
     - waits until Y's merge, and a follow-up already collected for Y, commits; then executes
   * - ``WRITE`` or ``UPDATE`` of Y while X waits as above
     - waits behind X, so X gets the slot before Y collects more writes; lookups of Y do not wait. X keeps its claim on the slot from its first wait until it is answered, also while it is released and about to run again, so X is passed by at most the one follow-up merge that Y had already collected
   * - ``UPDATE`` of an IU with a merge in flight
     - answered ``BUSY``; nothing changes
   * - completion and lookup of one IU
     - as in Merges: old state when accepted before the completion, unless a
       ``WRITE`` or ``UPDATE`` of the IU accepted before the lookup ran after
       the commit (its response carries the committed address, or it is an
       ``UPDATE`` answered ``OK``), in which case the state after that
       operation; committed state from 6 cycles after the completion; either
       in between
   * - completion and a ``WRITE`` or ``UPDATE`` of one IU accepted before the
       completion or 0 to 5 cycles after it
     - runs before or after the commit, and its response shows which (as in
       Merges). If it ran after the commit, every operation of the IU accepted
       after it sees the commit. Accepted 6 or more cycles after the
       completion, it runs after the commit
   * - completion that matches no merge in flight (wrong IU, sequence or state)
     - dropped and counted
   * - two completions for one merge
     - the first commits and the second is dropped and counted, provided the
       copy arrives before the merge slot has started four more merges; the
       2-bit sequence cannot tell a later copy from a new merge, so the flash
       back end must never deliver one that late
   * - lookups of IUs in one line that miss together
     - one fill; every waiting operation is answered from it
   * - commit or ``UPDATE`` and a later fill of the same line
     - the fill's read waits for the map write, so it returns the committed address
   * - operations accepted and completions of merges on one slot from two IUs
     - each IU's merges commit in its own order; a completion never changes another IU's address

Throughput and latency
----------------------

A hit is a ``LOOKUP`` that needs no fill, because its line is cached or its
merge record holds the IU. With every lookup a hit on an IU that no open
operation holds, the engine accepts one operation per cycle, less one cycle for
each completion that it commits. A ``WRITE`` or ``UPDATE`` takes two intake
cycles. The response of such a hit is valid 4 cycles after its acceptance (at
most 5) when ``rsp_ready`` has stayed high since the hit was accepted and no
older response waits in the block. ``WRITE`` and ``UPDATE`` responses have no
latency bound.
``op_ready`` comes straight from a flip-flop. Besides the cycle that each
commit takes, the intake gives up to three cycles to each fill install and to
each replay of an operation that waited (two for an install among lookups),
and it stalls for a full match table, a full response queue or a full merge
request queue. An operation holds one of the 55 match table entries from its
first issue to the end of the cycle after its response is queued, or for a
``WRITE`` or ``UPDATE`` after its record write and merge request are queued,
and it waits in the table if it has to wait. The intake counts the operations
that it holds as entries too, so at most 54 operations are accepted and not
yet out of the table at once, and an accepted hit never waits for an entry.
For example, with ``axi_arready`` held low and lookups that miss on lines of
their own, the intake takes exactly 54 and then holds ``op_ready`` low until
fills return. It also takes no operation while a completion accepted four or
more cycles earlier still waits for its commit, which happens only behind
runs of commits to one bank, behind installs and replays, or behind a commit
held for an older lookup of its IU (see Merges).

A lookup waits for an operation of its IU accepted before it while that
operation is still in the engine, which is the case for two cycles after it
is first issued and for as long as it waits itself (for a fill, for its
merge slot, for a merge request or journal place, or for an operation ahead
of it). Each lookup that waits this way
holds one of four places from the cycle in which it would have issued until
it is answered, and the intake takes an operation only while a place is left
for it and for every operation ahead of it in the intake. So the intake loses
no cycle to these places while one lookup waits, takes at most two
operations in three cycles while two wait and one in three while three
wait, and takes none while four wait. Two lookups of one IU
accepted in consecutive cycles are an example, since the second waits for
the first. While four lookups wait behind a ``WRITE`` or ``UPDATE`` that
waits for its merge slot, ``op_ready`` stays low until the merge that holds
the slot, and a follow-up already collected for it, has committed, so the
flash back end's merge time then bounds the stall. Behind a fill it is the
DRAM read.

A ``WRITE`` or ``UPDATE`` also waits for room in its bank's record write
buffer (bank IU[1:0]), and an ``UPDATE`` in the write-through journal. So that
no hit waits behind one, ``op_ready`` is low from the cycle after the
transfer of a ``WRITE`` or ``UPDATE`` that might wait, and stays low until
that operation and any operation ahead of it have left the intake. This
happens when three or more record writes of its bank are queued, in
flight or about to issue (from the commit queue, a replay or the intake),
and for an ``UPDATE`` while more than 122 map writes are queued or owed to
accepted completions.

A ``WRITE`` that finds no place in the merge request queue, or an ``UPDATE``
that finds none in the write-through journal, steps aside and waits, and the
operations of other IUs behind it go on, so every hit still responds within
5 cycles. This happens while ``fbe_req_ready`` is low and the queue is full,
and also with ``fbe_req_ready`` high, because a place is kept for every
accepted completion that is owed a follow-up merge. Operations of the same
IU, and ``WRITE`` and ``UPDATE`` operations of other IUs in the same merge
slot, wait for it as for any operation ahead of them. A ``WRITE`` that waits
this way takes three stage-1 cycles instead of two. While it waits the intake
takes fewer operations, and after eight cycles none, until the place is
free.

Registers
---------

The register port moves one 32-bit access at a time. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` is high for one ``reg_clk`` cycle, which completes the
access. A read returns its data on ``reg_rdata`` in that cycle. The requester
may start the next access in the cycle after the acknowledge. Addresses are
byte addresses of 32-bit registers. An unmapped address reads 0 and ignores
writes, and a write to a read-only register is ignored. An address that is not
a multiple of 4 reads 0 and ignores writes, except from 0x020 to 0x03F, where
it reads the counter of its word.

Registers in the register block raise ``reg_ack`` two cycles after the first
cycle of ``reg_req``.
Counters live in the core and are fetched through a handshake, which takes at
most 16 ``reg_clk`` cycles. A fetch that reaches the core while it is in
reset reads 0, and one that the core took in the last cycles before its reset
took effect returns the count from before the reset or 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4C325001
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the intake accepts operations, and the completion port completions, only while 1
   * - 0x008
     - ``MAP_BASE_LO``
     - RW
     - 0
     - [31:4] map base address bits 31:4; bits [3:0] read 0
   * - 0x00C
     - ``MAP_BASE_HI``
     - RW
     - 0
     - [7:0] map base address bits 39:32
   * - 0x010
     - ``CMD``
     - WO
     - 
     - [0] ``ARM``: writing 1 arms merges (see Resets and below); reads 0
   * - 0x014
     - ``STATUS``
     - RO
     - 
     - [0] ``READY`` (core out of reset and configured), [1] ``ARMED``, [2] ``IDLE`` (no operation, fill, completion, merge request or map write in flight or queued inside the block; merges held by the flash back end are not counted, and while ``CTRL.ENABLE`` is 0 neither are operations that wait for the commit of such a merge)
   * - 0x020
     - ``LOOKUPS``
     - RO
     - 0
     - lookups accepted
   * - 0x024
     - ``WRITES``
     - RO
     - 0
     - ``WRITE`` operations with a mask other than 0 accepted
   * - 0x028
     - ``UPDATES``
     - RO
     - 0
     - ``UPDATE`` operations accepted, ``BUSY`` ones included
   * - 0x02C
     - ``FILLS``
     - RO
     - 0
     - line fills issued
   * - 0x030
     - ``MERGES``
     - RO
     - 0
     - merge requests sent, follow-ups included
   * - 0x034
     - ``COMMITS``
     - RO
     - 0
     - completions committed
   * - 0x038
     - ``CPL_DROPPED``
     - RO
     - 0
     - completions dropped
   * - 0x03C
     - ``AXI_ERRORS``
     - RO
     - 0
     - AXI read and write error responses

Bits that the table does not list read 0 and ignore writes.

Counters are 32 bits wide, wrap, and are cleared by a core reset. Each counter
counts within 4 cycles of the transfer that defines it (the operation, the AR,
the merge request, R or B), and ``COMMITS`` and ``CPL_DROPPED`` within 4 cycles
of the commit or drop.

A write of ``CTRL``, ``MAP_BASE_LO`` or ``MAP_BASE_HI``, or of 1 to
``CMD.ARM``, is passed to the core, and its acknowledge waits until the core
holds the new value (at most 16 ``reg_clk`` cycles), so an operation issued
after the acknowledge sees it. While the core is in reset, until it asks for
the configuration copy below, the write is acknowledged three ``reg_clk``
cycles after the first cycle of ``reg_req``. A write of ``CTRL`` or the map base
then reaches the core through that copy, but ``CMD.ARM`` is not part of the
copy, so an ``ARM`` written before ``STATUS.READY`` is 1 may be lost.

Resets
------

Power-on reset holds ``rst_n`` and ``reg_rst_n`` low together for at least 132
``clk`` cycles. Once both have been low together for 128 cycles after their
synchronizers, the whole block is cleared at once from any state, and port
handshakes in progress are abandoned, since the far ends are in reset too. The
256-cycle clear pass of step 5 below starts once either reset has ended.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) proceeds in order:

1. ``op_ready`` and ``fbe_cpl_ready`` fall. An operation is answered once the
   engine has decided its response, which may then wait inside the block for
   ``rsp_ready`` (at most five responses wait, one of them on the port). An
   answered operation has taken effect, and its response leaves in order as
   usual, also while the core is in reset. Only a power-on reset discards it.
   Operations not yet answered are abandoned with no response and no effect.
   These responses leave ahead of every response to an operation accepted
   after the reset, so an operation still without a response when the first
   of those arrives was abandoned. A merge request already valid stays valid until it is taken.
2. Every handshake already started is completed: a valid that is high stays
   high until it is taken. No new fill or merge request is started.
3. Every accepted completion is committed as usual, except that no follow-up
   merge is sent. Collected writes and merges still in flight are abandoned.
4. Every queued map write is written to DRAM, and the engine waits for the
   write responses and for the read data of fills in flight.
5. The core clears its state, including the valid bits of all 256 rows of the
   cache tags, sub-unit bitmaps and merge records (256 cycles).
6. Once ``rst_n`` is high, the core asks the register block for a copy of
   ``CTRL`` and the map base, and becomes ready when the copy arrives. With
   no register access waiting for the core, the copy takes at most 16
   ``reg_clk`` cycles and 8 ``clk`` cycles. An access that waits for the core
   goes ahead of the copy, so register traffic can delay it.

Steps 1 to 4 end within 600 cycles when the DRAM controller takes every AW
and W transfer in the cycle it is presented and answers each request within 8
cycles. Map writes leave one at a time, so every cycle in which the controller
holds ``axi_awready`` or ``axi_wready`` low against a queued map write adds a
cycle to that bound, and so does every cycle in which the flash back end holds
``fbe_req_ready`` low against a valid merge request. The core leaves reset no
earlier than the later of the end of step 5 and the end of ``rst_n``. With
``CTRL.ENABLE`` at 1 it then accepts an operation and a completion in its
first ready cycle.

A second ``rst_n`` pulse during the drain or the clear pass does not restart
them. One during the configuration copy repeats the clear pass.

After every core reset, merges are not armed. Until firmware writes
``CMD.ARM``, a ``WRITE`` is answered ``REFUSED`` and every completion is
dropped and counted, because a completion from before the reset can carry the
same IU and sequence as a new merge. Firmware arms merges once the flash back
end holds no merge from before the reset. Lookups and ``UPDATE`` operations are
served while merges are not armed.
``STATUS.ARMED`` falls in step 5, so it can still read 1 while ``READY`` reads 0.

A register reset alone (``reg_rst_n`` low, ``rst_n`` high) returns the
registers of the register block to their reset values and never acknowledges
an access while it lasts. The core keeps running with the configuration that it
holds, and keeps its counters. A configuration transfer or counter fetch in
progress is abandoned on both sides, so none is half done or repeated. A
configuration write caught by the reset may already have reached the core. The
first access after the reset ends is acknowledged normally.
A request held through the reset is taken as the first access after it.

The two resets may overlap. An overlap of less than 128 ``clk`` cycles leaves
each reset doing what it does alone: a register reset during a core reset's
drain lets the drain finish its handshakes and queued map writes, and a core
reset that begins during a register reset drains as above. Both resets low
together for 128 cycles is a power-on reset, wherever the core is in its
sequence.
