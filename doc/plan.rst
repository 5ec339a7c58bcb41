Bogbean-L2P plan
================

Bogbean-L2P is the logical-to-physical map engine of the SSD controller. It
holds no map of its own: the map of 32-bit physical addresses, one for each
64 KB indirection unit (IU), lives in DRAM, and the engine caches it, answers
lookups, turns partial writes into whole-unit merges at the flash back end and
commits the new addresses that the back end returns. It is one flat block in
ASAP7 at 850 MHz (1.176 ns) at the slow corner (SS, 0.63 V, 100 C), with 16
SRAM macros and about 50,000 cells. The port and register behaviour is in
doc/interface.rst. This document describes how the block is built and why.

Operation
---------

Every operation enters through the intake in order and runs down one
pipeline. A lookup that hits takes this path, counted from the cycle in which
``op_valid`` and ``op_ready`` are both high:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - intake register and two-entry skid buffer, so ``op_ready`` comes from a flop
   * - 1
     - match and reserve: the IU is compared with every open entry of the match
       table, a free entry is taken, and the macro addresses go to the macro pins
       (row = IU[9:2])
   * - 2
     - macro read: both tag macros, all four data macros, one bank of merge records
       and bitmaps; each way's 128-bit line is cut to its 32-bit entry by IU[1:0]
       before the capture flops
   * - 3
     - tag compare, way select, record and bitmap select, decision, response
       register and merge request
   * - 4
     - ``rsp_valid``; the registered decision does the record, bitmap and tag
       writes, the pseudo-LRU update, the map write, the fill allocation and
       the match table update
   * - 5
     - the last cycle of the 5-cycle budget, used only by a hit that lost its
       stage-1 slot

Each cycle stage 1 issues one of these, in this order of priority:

#. an operation in the skid buffer, which has lost its slot once
#. the operation in the port register, when a reserved slot comes in one of
   the next two cycles, or when it is a ``WRITE`` or ``UPDATE`` marked at its
   transfer (``port_first``, rule 5)
#. a commit
#. a fill install
#. a replay of a released waiter
#. the operation in the port register

A ``WRITE``, ``UPDATE`` or fill install also reserves the slot four cycles
after its own. In that slot the tag macros are not read, so the tag write
buffer (one entry) writes the tag and, for an install, the data line. These
operations therefore take two intake cycles. Lookups may still use a reserved
slot when the tag write buffer is empty. The ``reserved`` shift register in
``l2p_pipe`` marks them ahead, with ``reserved[k]`` set for the slot 3 - k
cycles after this one, so ``reserved[3]`` is this cycle's.

A hit accepted in cycle *a* meets the 5-cycle bound only if it issues in
cycle *a* + 1 or *a* + 2, so it may lose one slot and never two. An
operation that cannot issue in its first cycle moves to the skid buffer, and
``op_ready`` falls while the skid buffer and the port register would hold two
operations, so a new operation finds at most one operation ahead of it. Five
rules keep an operation in the intake from losing a second slot:

#. ``op_ready`` is low in the cycle before each reserved slot (``reserved[1]``
   feeds the ``op_ready`` flop), so no operation meets a reserved slot as its
   first slot.
#. Priority 2 above. Without it, a commit, install or replay would take the
   port register's slot, and the operation would then meet the reserved slot
   as the skid head.
#. An install or replay passed under rule 2 holds ``op_ready`` low until an
   install or replay issues, and so does one that has waited eight cycles
   (``source_wait``). Without the second half a completion every other cycle
   with lookups in every cycle starves installs and replays, since each commit
   pushes a lookup into the skid buffer, which then goes first.
#. An operation in the skid buffer goes ahead of every commit, also of a
   commit of its own IU. To keep the 6-cycle visibility, ``op_ready`` is low
   in the cycle after any cycle that ends with a completion four or more
   cycles old still short of stage 1 (``completion_late``).
#. No operation is accepted behind a ``WRITE`` or ``UPDATE`` that may wait for
   room. At the transfer of a ``WRITE`` or ``UPDATE`` the intake takes the
   load of its bank (IU[1:0]): the places held in the bank's record write
   buffer, which are its entries and the slots in stages 2 to 4 that will
   write the bank, plus one if a ``WRITE`` or ``UPDATE`` of the bank is
   already in the intake, and one if the commit at the head of the commit
   queue or a replayed ``WRITE`` or ``UPDATE`` belongs to the bank. With a
   load of three or more, or for an ``UPDATE`` while the map writes queued or
   in flight and the completions owed a commit come to more than 122,
   ``op_ready`` is low from the next cycle until a cycle ends with the intake
   empty (``room_hold``). With a load of two the operation is marked
   (``port_first``) and takes its first slot under priority 2.

A commit that finds its bank's buffer full while the buffer holds entries
keeps the bank unread in its cycle (the steal), so that an entry drains, and
no operation of that bank issues then. The steal never holds back an
operation that goes first under priorities 1 and 2, or that operation could
lose a second slot. Without this exception a lookup that lost its first slot
to a commit of its bank loses the next one to the steal of the following
commit, and a fresh lookup held back by a steal can meet a reserved slot as
the skid head. The cycle model found both, each answered 6 cycles after
acceptance.

The proof: an operation that loses its first slot *y* loses it, by rule 1,
to an operation in the skid buffer, to a commit or the steal of one, to an
install or to a replay. In the last three cases rule 2 has found *y* + 1 and
*y* + 2 free of reserved slots. In the first case the operation ahead lost *y* - 1 in the
same way, so *y* and *y* + 1 are free. Either way the operation is the skid
head in a cycle that is not reserved, nothing goes ahead of it by rule 4, and
it issues. The one behind it, if any, issues in the next cycle, and
``op_ready`` has kept the port register empty for that one. A reserved slot
issues only a commit, a lookup while the tag write buffer is empty, or
nothing, so a queued tag write drains in its own reserved slot.

Rule 5 covers the room that a ``WRITE`` or ``UPDATE`` needs in its bank's
record write buffer and in the write-through journal. Every slot that will
write a bank holds one of the buffer's three places, and such a slot issues
only while at most two are held, so at most one place is taken in each cycle
and none is given back except by a drain. A write taken in cycle *a* first
meets stage 1 in cycle *a* + 1, and the rules above issue it in *a* + 1 or
*a* + 2. Only the sources counted in the load can take a place of its bank
in cycle *a*, and only one of them issues in a cycle. If the write issues in *a* + 1, at most the places of the load
are held. If it loses *a* + 1 to a skid head, that operation lost *a* to a
commit or replay, and the two took at most the places that the load counts
for them. If it loses *a* + 1 to a commit, install or replay, it was not
marked, so its load was at most one, and at most two places are held in
*a* + 2. The journal term leaves six places, for the write, an ``UPDATE``
ahead of it and the completions that the port can take in the meantime.

For example, a ``WRITE`` of bank 2 taken while a ``WRITE`` of bank 2 is in
stage 2 and another in stage 4 has a load of two. It is marked, goes ahead
of any commit in *a* + 1, and finds at most two places held, since nothing
counted could take one in *a*. Taken with a commit of bank 2 at the head of
the commit queue as well, its load is three, so it holds ``op_ready`` low
instead, and the lookup offered in *a* + 1 is taken only after the ``WRITE``
has left the intake.

``op_ready`` for cycle *a* + 1 is set in cycle *a*, before the operation
reaches the port register, so the term decodes the opcode and the bank bits
(IU[1:0]) from ``op_data`` itself. A term from the port register would close
the port a cycle late, when the lookup behind the write is already taken.
The bank counts are sums of the buffers' valid flops and the stage flags, and
the journal term compares flopped counts, so only ``op_data`` with its 45%
input delay and a few gates reach the ``op_ready`` flop. Only the opcode is
decoded, so a ``WRITE`` with mask 0 counts as a write.

A ``WRITE`` that finds no merge request place at match and reserve, or an
``UPDATE`` that finds no journal place, does not wait in the intake. It takes
its match table entry as a waiter (``room_wait``), so it leaves the intake in
its slot like any other operation, and the operations behind it go on. The
entry is ready at once and replays when the place is there, since a replay
checks the same credits. A place can be short with ``fbe_req_ready`` high
too, because the credit keeps one for every completion owed a follow-up.
The queue therefore holds nine requests, eight queued and one at the port,
which keeps such refusals rare in a stream of ``WRITE`` operations over the
four banks with ``fbe_req_ready`` high: ``test=write_four_banks`` takes 7,734
to 7,775 cycles for 3,000 of them, against bounds of 8,704 to 8,722 (two
cycles a ``WRITE`` and one a commit).
While the replay waits it is chosen under priority 5 without issuing, so a
fresh operation in the port register loses its first slot to it and issues
from the skid buffer in the next, which the proof allows for any replay.
Rule 3 closes ``op_ready`` once the replay has waited eight cycles, and it
then stays closed until the place is free. The place comes back without any
help from the replay or the intake: the merge request queue drains to the
back end and the journal to DRAM, and commits, which free the places kept
for their completions, go ahead of replays. Once the intake is closed and
empty, no new ``WRITE`` or ``UPDATE`` can take the place first, so the
replay cannot be passed for ever.

For example, with ``fbe_req_ready`` low and the merge request queue full, a
``WRITE`` of IU Y taken in cycle *a* takes an entry in *a* + 1 and waits. A
lookup of IU X taken in *a* + 1 issues in *a* + 2 and responds in *a* + 5, 4
cycles after its acceptance, however long the back end holds the queue. A
lookup of Y taken in *a* + 1 chains behind the ``WRITE`` instead and waits
for it.

The proof still leaves out a full response queue. A full match table cannot
hold the intake, since the intake keeps an entry for each operation that it
holds (see Match table).

Commits leave in acceptance order, so for rule 4 the oldest waiting
completion is four or more cycles old exactly when the completions still
waiting after this cycle's commit outnumber those accepted at the completion
port register in this cycle and the three before (``accepted_history``). Both
compares are made from flops, and the commit decision only selects between
them. An operation accepted in cycle *a* then finds every completion accepted
in cycle *a* - 6 or earlier through stage 1 by the end of cycle *a* - 1. The
term acts behind same-bank commit runs, behind a held commit and, rarely,
behind installs and replays.

The rules cost throughput only where the requirements leave room. Each
``WRITE`` and ``UPDATE`` still takes two intake cycles and each commit one.
Lookups no longer use the reserved slot of a write that does not displace,
and commits no longer share reserved slots with writes. Lookups alternating
with such writes run at one lookup per cycle and one write every two cycles
exactly, and a ``WRITE`` stream with a completion every 5 cycles meets the
write rate with no margin. An install in an alternating lookup and ``WRITE``
stream can cost three intake cycles instead of one. Rule 5 closes the port
only at a load of three. A stream of one write every two cycles to one bank
reaches a load of two (the writes ahead in stages 2 and 4) and is marked, and
a marked write delays a commit by one cycle.

The rules are checked by a cycle model in Python,
``model/stage1/stage1_model.py`` (``make stage1-model``, see the protocol
models document), and by ``make hit-bound`` on the RTL, whose hits take at
most 5 cycles (4 with two displacing ``WRITE`` or ``UPDATE`` operations in a
row, 5 behind two fill installs in a row). The model holds one merge bank's
record write buffer and a level for the journal places claimed, and its four
room searches give a 6-cycle hit with rule 5 or the steal exception taken
out. ``make stage1-order`` rebuilds each write's load in the RTL runs and
fails when anything waits in the intake behind a write short of room.
``make room-replay`` shows writes of one bank next to commits and replays of
that bank with the same check bound in, so a lost replay term of the load or
a lost mark fails it.
``make hit-bound-room`` holds ``axi_awready`` low until an ``UPDATE`` waits
for journal room, and the hits around it take 4 cycles, where they took 14
to 46 before rule 5.

Stage 3 takes the IU's address from the merge record when the record holds the
IU (tag match, state in flight or committed), else from the data line on a hit.
A miss starts or joins a fill and waits. A ``WRITE`` needs the old address, so
it also fills on a miss unless the record holds the IU. An ``UPDATE`` never
fills.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``l2p_intake``
     - port capture, skid buffer, opcode decode
   * - ``l2p_match_table``
     - ``MATCH_DEPTH`` entries of open operations with their waits and replays
   * - ``l2p_lookup_history``
     - four history entries of lookups that wait behind an operation of their IU
   * - ``l2p_pipe``
     - stage-1 arbitration, stage registers and the stage-3 decision table
   * - ``l2p_map_cache``
     - four data macros, two tag macros, pseudo-LRU, tag write buffer
   * - ``l2p_fill``
     - four fills in flight over the AXI read channels, line buffers
   * - ``l2p_merge``
     - four banks of records and bitmaps with their write buffers, merge request queue
   * - ``l2p_commit``
     - completion journal, write-through journal, AXI write channels
   * - ``l2p_response``
     - response queue and port register
   * - ``l2p_config``
     - core side of the register handshake: configuration, arming, counters
   * - ``l2p_regs``
     - register block on ``reg_clk``
   * - ``l2p_reset_ctrl``
     - core reset sequence: drain, clear pass, configuration copy
   * - wrappers
     - ``l2p_sram_256x128``, ``l2p_sram_256x64``, ``l2p_sram_256x34``,
       ``l2p_regfile_128x64``, ``l2p_clock_gate``, ``l2p_sync``

Match table
~~~~~~~~~~~

An operation holds an entry from match and reserve until it leaves the
pipeline: a lookup when its response is queued, a ``WRITE`` or ``UPDATE`` when
its record write and merge request are queued. An operation that waits keeps
its entry until it is released and runs again. A ``WRITE`` or ``UPDATE``
short of a queue place at match and reserve (``room_wait``) is entered as a
waiter that is released at once. Merges in flight hold no entry,
because they live in the 1,024 merge records. Each entry holds the IU, kind,
tag, mask, address, state and two predecessor links, about 100 bits.

A new operation chains behind the youngest open entry of its IU. A ``WRITE`` or
``UPDATE`` also chains behind the youngest ``WRITE`` or ``UPDATE`` that holds a
claim on its merge slot. Youngest-entry bits replace any age compare. An entry
runs once its predecessors have left the table. The free entry and the next
replay are chosen a cycle ahead, so the compare of cycle 1 feeds only the wait
decision. The intake counts each operation that it holds as an entry, and
``op_ready`` falls before the open entries, the operations in the intake, the
one that may be taken now and the next one would pass ``MATCH_DEPTH`` - 1 (the
``table_spare`` term, from the valid count's flops). Only a new operation takes
an entry, so every accepted operation finds a free entry in its first stage-1
cycle, and a hit never waits for the table. An assertion in the pipeline
(``candidate_entry``) checks this in every bench run.

The table also reports when it is parked, which is when every valid entry
waits for a merge slot, either directly or chained behind an entry that
does. A chain always starts at an entry with no predecessor, and in a parked
table that entry is a slot waiter, so nothing in the table can run before a
commit releases a slot. While ``CTRL.ENABLE`` is 0 the completion port is
closed, so ``STATUS.IDLE`` counts a parked table as empty. Firmware can then
change the map base while a ``WRITE`` waits for the slot of a merge that the
back end holds, and the ``WRITE`` runs after the commit, once the engine is
enabled again.

Lookup history
~~~~~~~~~~~~~~

A lookup that meets an open entry of its IU at match and reserve waits in the
match table, and it is replayed only after that operation has left. A commit
of the IU can reach stage 1 in the meantime, although the lookup was accepted
before the completion. So such a lookup takes one of four history entries
(``l2p_lookup_history``), and the entry keeps the state that the lookup must
answer with if a commit passes it. Take IU X with a merge in flight, a
``WRITE`` of X accepted in cycle *a*, a lookup of X in *a* + 1 and X's
completion in *a* + 2. The lookup issues in *a* + 2 behind the ``WRITE``,
which still holds its entry, and waits. The commit issues in *a* + 4, reads
the record with the ``WRITE``'s collected sub-unit and fills the lookup's
entry with the old address and both pending sub-units, and the replayed
lookup answers from the entry. Without the entry it answered with the
committed address.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``taken``
     - 1
     - held by a waiting lookup
   * - ``owner``
     - ``INDEX_BITS``
     - the lookup's match table entry
   * - ``iu``
     - 30
     - the lookup's IU
   * - ``filled``
     - 1
     - ``address`` and ``pending`` hold the state that the lookup answers with
   * - ``address``, ``pending``
     - 32, 16
     - the IU's address and pending sub-units before the commit that filled
       the entry

The entry goes through these steps:

#. Take. In a stage-1 cycle in which a new lookup is allocated and must wait,
   it takes the lowest entry whose ``taken`` is clear, picked in the same
   cycle from the ``taken`` flops. ``owner`` is the allocated match table
   entry, and ``filled`` is cleared. Only ``must_wait`` comes late, and it
   sets only ``taken``, so ``owner`` and ``iu`` load whenever a new lookup
   is allocated.
#. Compare. Every slot compares its IU with the ``iu`` of each taken entry,
   and its match table entry with each ``owner``, at the stage-2 edge. An
   entry taken in the same stage-1 cycle as the slot's own stage-2 cycle is
   not yet taken and so is not matched, which leaves out exactly the commits
   that issued ahead of the lookup.
#. Fill. A commit that matches its merge in stage 3 (``commit_match``) sets
   ``filled`` in every matched entry that is still taken and not filled, and
   the entry takes the record's address and the in-flight and collected
   sub-units as they were before the commit. An entry already filled keeps
   its contents, so a second commit leaves the state before the first.
#. Unfill. A ``WRITE`` or ``UPDATE`` answered ``OK`` or ``BUSY`` in stage 3
   clears ``filled`` in every matched entry. It ran after the commit, so the
   lookups behind it must see the commit and its effect, which the record
   then holds. A ``WRITE`` answered ``INVALID`` or ``REFUSED`` changes
   nothing and clears nothing. An entry unfilled this way can be filled
   again by a later commit.
#. Answer. A lookup in stage 3 whose own entry is filled answers from it with
   status ``OK`` and never misses. Otherwise it answers from the record or
   the data line as usual, or misses and waits for its fill, keeping its
   entry.
#. Free. The answer is registered into stage 4 (``freeing``), and the entry's
   ``taken`` clears at the end of that cycle, together with the match table
   entry that the lookup frees. A core reset clears every ``taken`` with the
   match table, so no lookup abandoned in the drain keeps an entry.

A commit fills an entry only after the lookup has taken it in stage 1, and
every lookup accepted before a completion reaches stage 1 ahead of the
commit (rule 4 of the intake and the commit hold). The fill is written at
the end of the commit's stage-3 cycle, so a replay in stage 3 in the next
cycle already sees ``filled``. A replay that ran in stage 3 ahead of the
commit answered from the record before the commit. In both cases the lookup
answers with the state before the commit. Lookups and writes behind it in the
match table run only after it has been answered, so no ``WRITE`` unfills an
entry of a lookup accepted before it.

``op_ready`` keeps an entry for every operation that could still need one.
The term is made only from flops, since the allocation depends on
``must_wait`` and the free depends on the stage-3 decision, and both come
too late for the ``op_ready`` flop. Every operation held in the intake
counts as a lookup that takes an entry in stage 1, and an entry counts as
free in the cycle in which ``freeing`` frees it. ``op_ready`` for the next
cycle is then high only if

  free entries + ``freeing`` >= operations in the port register and the skid
  buffer + ``op_ready`` + 1

where ``op_ready`` counts the operation that may be taken in this cycle and
the 1 the one that may be taken in the next. If the free entries at the start
of a cycle are at least the operations in the intake plus ``op_ready``, the
same holds in the next cycle, because an allocation needs an issue, which
takes an operation out of the intake, and the term keeps the sum for the
next cycle. After a reset four entries are free and the intake is empty, so
a lookup that must wait always finds an entry. In a stream offered in every
cycle the port register holds one operation, so the term closes the port
once two lookups wait. The intake then takes at most two operations in three
cycles with two waiting and one in three with three, and with four
``op_ready`` stays low until a waiting lookup is answered. One waiting lookup
costs nothing.

The last case can last a long time. Four lookups of X behind a ``WRITE`` of
X that waits for its merge slot hold ``op_ready`` low until the merge of the
other IU in that slot, and a follow-up already collected for it, has
committed, which the flash back end's merge time bounds, and behind a fill
the DRAM read bounds it. Lookups of every other IU are held back meanwhile.

The history leaves the hit path as it was: the fill and the answer select
come from flops at the stage-2 edge and from ``filled``, and the stage-3
decision only adds the entry as a source of the response. A hit therefore
still responds 4 cycles after acceptance (at most 5), and commits keep the
6-cycle visibility, since no commit waits for the history.

The lookup-history model (``model/lookup_history.py``, ``make
model-history``) checks these rules cycle by cycle on one merge slot shared
by two IUs with up to three operations. It frees an entry in the answer's
own cycle and counts the same cycle's allocation in its ``op_ready`` term.
The RTL frees one cycle later and uses the term above, which is never high
where the model's term is low.

Merge records and bitmaps
~~~~~~~~~~~~~~~~~~~~~~~~~

Records and bitmap rows are direct-mapped by the merge slot IU[9:0], with bank
IU[1:0] and row IU[9:2], the same row as the map cache set. A record holds the
address, the IU tag (IU[29:10]), a 2-bit merge sequence and the state (free, in
flight, committed). A bitmap row holds the mask in flight and the mask
collected since that merge was sent. While a record holds an IU its address is
the IU's current address, so lookups take it in preference to the data macro.
No commit and no displacement ever writes a data macro, which keeps the data
macros out of the completion-to-commit loop. Only fills write data lines.

When a ``WRITE`` or ``UPDATE`` takes a slot whose record is committed for
another IU, that IU's cache line is invalidated through the tag write buffer,
because its data line may hold an address older than the record's. DRAM
already has the committed address from the write-through journal, and a refill
waits for that write's response. If a fill of that line is in flight, the
displacing operation waits for its install first, because the fill may carry
the older address.

Each bank has a write buffer of three slots that combines writes to one row
and drains in a cycle in which the bank is not read. The buffer, the tag write
buffer and the stage-4 write are all compared at the stage-2 capture, and
stage 3 forwards only the write of the slot just ahead, from compares made a
stage earlier. The protocol models showed that a compare made only in stage 3
loses a write that drains between the read and its use. A
commit needs one read (in its intake slot) and one write of its bank. When all
lookups hit one bank, the buffer gets no free cycle, and a full buffer takes an
intake cycle to drain. That stream alone falls below one lookup per cycle, a
miss that signoff/pending lists with its figure.

Partial writes of one bank meet the same limit. A ``WRITE`` reads its bank in
its own slot and writes it back through the buffer, which drains in a cycle in
which the bank is not read, so a ``WRITE`` uses the bank in both of its intake
cycles. A commit of that bank needs a read and a write as well, where the
stated rate gives it one intake cycle. Behind a stream of such writes the
commits queue, ``completion_late`` closes ``op_ready``, and each commit costs
two intake cycles. For example, 3,000 ``WRITE`` operations on 256 IUs of bank 0
with 2,850 commits need 2 x 3,000 + 2 x 2,850 = 11,700 bank cycles, where the
rate allows 2 x 3,000 + 2,850 = 8,850 cycles.

No schedule of these macros closes the gap while a bank reads and writes in
separate cycles. Every ``WRITE`` answered ``OK`` reads its bitmap row and
writes it back, and every commit reads the row for its collected mask, so the
bitmap macro is busy for 2 x writes + commits cycles before any commit writes
it, and a follow-up commit has to write it. Every commit also reads its record
to check it and writes it back, and a ``WRITE`` that starts a merge writes the
record too, so the record macro needs 2 x writes + commits + (commits -
collecting writes) cycles. Both fit the rate only with no follow-up and at
least as many collecting writes as commits, while outside a drain every
collecting write leads to a follow-up. A commit could save its second record
cycle only by reading and writing the row in the same cycle, which needs a
macro that returns the old row during a write. The kit's Liberty does not
state that, and its behavioural model even ORs the write data into the word
(the bench replaces it with a plain write). Even then a follow-up commit takes
its state and its new in-flight mask from what it reads, so it needs a second
cycle of each macro.

Commit sequencer
~~~~~~~~~~~~~~~~

Completions enter the completion journal in arrival order (or go straight to
the commit queue when the journal is empty) and are read ahead into a
two-entry queue, from which each takes a pipeline slot behind the operations
that have lost one (see Operation). A commit is held only while an older
lookup of its IU still waits in the skid buffer, so a lookup accepted before
a completion reaches stage 1 ahead of its commit. A lookup that then waits in
the match table answers from its history entry (see Lookup history).

The hold cannot close a loop of waits. It lasts until the lookup, and
whatever is ahead of it in the intake, has issued. An operation in the intake
always has its match table entry (see Match table), so it waits only for room
in the response queue or, as a ``WRITE`` or ``UPDATE``, for room in its bank's
record write buffer, and no commit frees either. The response queue drains through the
port. A bank buffer drains in every cycle in which its bank is not read, and
while the commit is held and the intake waits, the bank is read only by
replays of lookups that already wait in the table, which are finite. The
merge request and journal places, which commits do free, are never waited
for in the intake (see Operation). The commit therefore waits for the lookup
in every case.

A commit checks the record (tag, sequence, in flight), writes the new
address and state, and moves the collected mask to in flight when a follow-up
merge is needed. Its map write enters the write-through journal in commit
order, gets its DRAM address on the way into a two-entry staging queue, and
leaves as one AXI write. Its W beat is presented from the cycle after its AW,
without waiting for ``axi_awready``, and up to four W beats can wait behind
their AW.
``fbe_cpl_ready`` is a credit: it admits a completion only when the map write
path (131 places) and the merge request queue (nine places, counted only for
slots that hold collected writes) still have room for every completion owed a
commit, so a stalled ``axi_awready`` or ``fbe_req_ready`` never delays one.

Commits reach stage 1 within 7 cycles of acceptance, except in a run of four
or more back-to-back completions to one bank, where each commit needs a read
and a write of the single-port bank, and behind a commit held for an older
lookup of its IU that waits for response queue room while ``rsp_ready`` is
low. The intake then stops taking operations
once the oldest waiting completion is four cycles old, so a lookup still sees
every commit in time.

Fills
~~~~~

A miss takes one of four fill entries together with a snapshot of the number
of map writes queued so far. Its AXI read is issued only when that many write
responses have returned, so a fill never overtakes a write-through of its
line. No second fill starts for a line that is present or being fetched. The
victim way is chosen at install (the first invalid way, else pseudo-LRU), and
the install's tag write is bypassed to stage 3, so an operation that read the
old tags cannot fetch the line again.

Size and match table depth
--------------------------

The first synthesis counted about 330 cells for each match table entry, close
to the plan's 300, and the timing fixes that followed (log-depth searches, a
fourth stage, deeper bank buffers) brought the whole block to 52,647 cells at
a depth of 64. A depth of 55 gives 49,884 cells, the nearest to 50,000
(runs/synth-1.rst), and 49,490 in the synthesis of run place-3, so ``MATCH_DEPTH`` is 55. The table is still the largest
unit, followed by the merge banks and the map cache.

The depth must carry the stated rates. An entry is held only inside the
pipeline and by waiters:

- A hit holds its entry from cycle 1 to the end of cycle 3, so a lookup per
  cycle keeps three entries busy, and a ``WRITE`` or ``UPDATE`` every two
  cycles keeps two. With the hit in the port register, the one taken at the
  edge and the next one counted too, a lookup per cycle needs six entries
  below the limit of 54, so it runs at full rate while up to 48 entries
  wait.
- Merges in flight hold no entry. With merges of 1 us (850 cycles) and a
  partial write every two cycles, 425 merges are in flight at once, all in the
  1,024 merge records.
- Misses wait for fills. Four fills are in flight, so with a DRAM round trip
  of 100 cycles the engine installs at most one line every 25 cycles, and a
  lookup stream that misses more often is bound by DRAM, not by the table.
  Those 48 waiting entries hold every operation that joins those four lines
  and still leave the hit stream untouched. Lookups of
  the missing IU itself are the exception: each of them waits behind the
  miss with a history entry, so once four wait ``op_ready`` stays low until
  the fill returns.
- IU and slot conflicts wait one behind another, in arrival order, and are
  outside the stated rates.

RTL freeze
----------

The RTL is frozen at commit 0a4b860 (``MATCH_DEPTH`` 55), the RTL that the
whole flow and the first whole sign-off run (runs/signoff-1.rst) were built
from. Its scan netlist has 49,490 cells and 11,412 flops, and the core below
is derived from it. A later RTL change needs a reason from a report, a review
or a failing test, which its commit message gives.

One change has followed, in commit eb6ed0b: the stage-2 clock gate of the
pipeline (u_pipe.u_s2_gate) is enabled by the valid flags of the four slot
sources instead of the slot decision. The decision reached the gate's enable
56.1 ps late at SS on the routed block (signoff-2). Every reader of the
stage-2 registers is qualified by s2_valid, so loading them in a cycle that
issues no slot changes no output; the bench's results and coverage were
unchanged by it. Its scan netlist has 50,515 cells (signoff-3), and the core
that the floorplan derives from it is the same as before.

A second change adds the engine clock gate (see Clock gating), because the
idle power of eco-1 was 19.86% of load against a limit of 15%. It changes no
register and no cycle at the ports, and the bench's figures are the same as
before. Its scan netlist has 49,695 cells and 11,413 flops (``make synth``).
The mapper's choices moved with the new logic, and the logic cells before
scan replacement take 7,256 um2 against 7,299 um2 for eb6ed0b.

The lookup history (see Lookup history) was added because lookups accepted
before a completion returned the committed address (``make lookup-order``).
Its scan netlist has 50,808 cells and 11,778 flops, against 49,724 cells in
signoff-10, and 8,286 um2 of standard cells. With the derivation under
Floorplan (15% growth, taps and macros) that plans the core at 52.9%, inside
the same outline.

The queue-place waiter (``room_wait``, see Operation) moves the wait for a
merge request or journal place out of the intake, so that no hit waits
behind it and no commit passes an older lookup of its IU held behind it. On
its own it gave a scan netlist of 50,241 cells and 11,777 flops, with +81.3
ps of setup slack after synthesis with ideal clocks and +339.0 ps at the
``op_ready`` flop. The merge and journal credits still reach that flop, but
only through the replay path and the eight-cycle replay wait.

Memories
--------

.. list-table::
   :header-rows: 1

   * - function
     - kit macro
     - count
     - size (um)
   * - map cache data, one per way
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
   * - map cache tags, two ways each
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
   * - merge records, bank IU[1:0]
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
   * - sub-unit bitmaps, bank IU[1:0]
     - ``fakeram7_256x34``
     - 4
     - 8.93 x 42.0
   * - completion and write-through journals
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6

Macro area is 11,680 um2. The kit ships typical-only Liberty for these
macros, so their timing carries a 10% derate, and every power and timing figure
that rests on them is an estimate. The register file's shipped Verilog has the
wrong ports, so model/fakeregfile_128x64.v is our own model of its LEF.

Clocks and resets
-----------------

``clk`` (1.176 ns) clocks the core and all 16 macros. ``reg_clk`` (5.0 ns) is
asynchronous and clocks only the register block. Configuration writes, the
arming command and counter fetches cross between them as four-phase
request/acknowledge transfers with held payloads, on two-flop synchronizers.
Each side's transfer flops are also cleared by a synchronized copy of the
other side's reset, so a reset on either side can neither create nor lose a
transfer.

No ASAP7 scan flop has an asynchronous reset, so every flop that needs a reset
takes a synchronous one from its domain's reset synchronizer. A core reset
drains before it clears (doc/interface.rst, Resets), because committed
addresses still in the write-through journal would otherwise be lost, and a
register reset that arrives meanwhile does not stop it. Only a saturating
count of 128 cycles with both resets low (``overlap_cycles``) clears the core
at once. The flops are random at power-on, so the state register can start in
the drain with random port valids; the count reaches 128 from any start value,
and the far ends are in reset for that long too.

Clock gating
------------

Idle standard-cell power must stay within 15% of full load, and an idle drive
spends most hours idle. Every unit has its own clock gates, enabled when the
unit has work, and wide registers have finer gates (each match table entry on
allocate, capture registers, queues, line buffers, journal staging). Macros
have ``ce_in`` low when not accessed.

Fine gates alone leave the tree above them toggling in idle, because every
gate's clock pin hangs on the ungated root. On eco-1 that tree took 2.090 mW
of the 2.633 mW idle power (19.86% of load). So one coarse gate, the engine
gate (``u_engine_gate`` in ``l2p``), sits near the clock root and drives
``engine_clk``. Every fine gate whose enable needs work already in flight
takes ``engine_clk``, and so do the clock pins of all 16 macros. The rest
stays on ``clk``:

.. list-table:: Clock branches in the scan netlist of ``make synth``
   :header-rows: 1

   * - branch
     - clock gates
     - flops
     - macro clock pins
   * - ``clk``
     - the engine gate, and the operation port, completion port,
       configuration and counter return gates
     - 250 direct, 230 behind the four gates
     - none
   * - ``engine_clk``
     - the other 102
     - 10,742, all behind a fine gate
     - 18
   * - ``reg_clk``
     - the register block's capture gate
     - 191
     - none

The gates left on ``clk`` can be enabled in the first cycle after idle: the
operation and completion ports capture whatever arrives, and the
configuration and counter return gates take transfers from the register
block at any time. Every flop that had no gate of its own stays on ``clk``,
as do the synchronizers, the reset sequence, the arming flag with the
configuration gate, and ``engine_busy``. The engine gate's test enable is
``scan_en``, as for every other gate, so the chains shift with the engine
stopped.

``engine_busy`` has no reset. While the core reset holds ``running`` low
its next value is 1, so the engine side gets the edges that its synchronous
resets need from the second cycle of a reset on.

The engine gate's enable is ``engine_busy``, a flop on ``clk``. The gate
stands at the ``clk`` pin, about 350 ps ahead of the flops, so an enable
computed from deep logic in the same cycle would miss its setup. The flop's next value is
the OR of the following terms, each of which is registered state of its unit
except the two port transfers:

.. list-table:: Terms of ``engine_busy``
   :header-rows: 1

   * - term
     - what it keeps clocked
   * - ``op_valid`` and ``op_ready``
     - an operation taken at this edge, which issues at stage 1 in the next cycle
   * - ``fbe_cpl_valid`` and ``fbe_cpl_ready``
     - a completion taken at this edge, which enters the completion journal or
       the commit queue in the next cycle (the completions term then covers
       the port register)
   * - ``running`` low or ``reset_request``
     - the drain, the clear pass, the hold and the configuration copy
   * - intake not empty
     - an accepted operation in the port register or the skid buffer
   * - match table not empty, or ``can_alloc`` low
     - open entries, replays and frees, and the first free-entry search after
       a reset
   * - pipeline busy
     - stages 2 to 4 and the stage-4 writes that they lead to
   * - tag write pending
     - the tag write buffer's drain into the tag and data macros
   * - fill not empty
     - fills waiting, reading or installing, and the read data of a fill in flight
   * - merge not empty, or a request taken at the port in the cycle before
     - bank write buffers, the merge request queue and port, and the
       ``MERGES`` count
   * - completions not empty
     - the completion port register, the completion journal, its read-ahead
       and the commit queue
   * - map writes not empty
     - the write-through journal, staging, AW, W and outstanding write responses
   * - response queue or port occupied
     - the response queue and the response port

Nothing reaches a gate on ``engine_clk`` except through one of these. An
operation shows how the engine wakes, with cycles counted as in Operation
from the cycle in which ``op_valid`` and ``op_ready`` are both high:

.. list-table:: Wake from idle
   :header-rows: 1

   * - cycle
     - ``engine_busy``
     - events
   * - 0
     - 0
     - the transfer sets ``engine_busy_next``, and at the end of the cycle
       the port register loads on ``clk`` and ``engine_busy`` rises
   * - 1
     - 1
     - match and reserve, and at the end of the cycle ``engine_clk`` gives
       its first edge to the stage-2 registers, the match table entry and
       the macro reads
   * - 2 to 4
     - 1
     - the pipeline runs as before, and ``rsp_valid`` is high in cycle 4
   * - after the last work
     - falls
     - in the first cycle in which every term is 0, ``engine_clk`` gives its
       last edge, and ``engine_busy`` falls at the end of it

The engine gate adds no cycle, so a hit still responds 4 cycles after
acceptance. A completion wakes it the same way, one cycle ahead of its
journal write. The read data and write response captures are on
``engine_clk`` because the AXI protocol gives no R or B beat without a
request in flight, and a fill or map write in flight keeps the engine busy.
A beat that came without one would be lost.

Every unit asserts, at each rising edge of ``clk`` once ``rst_n`` is high,
that none of its gates or macros on ``engine_clk`` is enabled while
``engine_busy`` is 0, and the testbench fails on a failed assertion. The
assertions are for simulation only, and synthesis reads the RTL without
them. ``make engine-gate-bad`` runs the workload on a copy of the RTL from
which tests/cases/engine_busy_bad.patch removes the port transfer's term.
The first operation after idle then stops the run on the check of the
merge record and bitmap macros.

Clock tree
----------

The tree is built in flow/l2p/cts.tcl from the gating above, so that every
flop of ``clk`` sees the same kind of stages from the pin: the engine gate or
its stand-in at the pin, a trunk of buffers to the region of the flop's clock
gate, a leaf buffer, and then one clock gate, or one leaf buffer for an
ungated flop, which drives at most 16 flops within 30 um. The engine gate and
a BUFx24 beside it stand at the ``clk`` pin, so the port's assumed BUFx2
driver sees only a short wire. The BUFx24 drives the engine tree, which the
tree builder makes over the clock gates of ``engine_clk`` alone.

Every cell of the tree is SLVT: the buffers, the clock gates, the pads and
the macros' buffers. Ten stages of LVT cells came to 382.6 ps at the latest
flop of release-1, over the 350 ps limit, and three different tree
structures had not taken a stage out (runs/cts-10.rst). An SLVT buffer is
about 15% faster at SS (a BUFx12 with a 5 ps input slew and a 5.76 fF load
takes 20.1 ps against 23.3 ps) and leaks ten times as much. For the
tree's 2,510 cells, 1,699 of them clock gates, that stays well inside the
idle budget and adds about four points to the SLVT share. On the release-1
placement this took the flops' mean arrival from 366.9 to 313.2 ps on
estimates (runs/cts-13.rst). Routed and extracted (signoff-9), the flops
arrive at 263.3 to 311.9 ps and the SRAM clock pins at 297.8 to 332.3 ps,
for 69.0 ps of skew and 332.3 ps of insertion, and the idle power ratio
went from 8.23% to 9.22%.

A clock gate's delay grows quickly with the slew at its clock pin and with
its load. In runs cts-1 to cts-6 a gate with 32 flops spread over up to 77 um
set both the slew at its flops and much of the skew, and the gated subtrees
added two buffer stages below every gate. So every fine gate is now split
into copies of at most 16 flops within 30 um (width plus height), placed at
their centre and sized by load (ICGx5 above 8 flops, ICGx2 up to 8), and each
copy drives its flops directly. The tree builder clusters at most 16 gates
within 40 um on a leaf, which gives about 110 leaves and three levels below
its root, and takes no insertion delay into account. From about 113 leaves
it adds a fourth level, which cost signoff-10 about 13 ps of mean arrival
and its insertion limit (runs/cts-16.rst). Gated nets get no tree of their
own. Each last-level buffer is then moved to the centre of its leaves, since
the builder sets some of them beside the macros that cover their region, up
to 100 um away (runs/cts-10.rst), and only then are the clock wires that are
still long given repair buffers.

The ungated branch, with the four gates and 250 flops that stay on ``clk``,
is built by location in the flow's own script, from a BUFx12 beside the pin.
Its flops get a leaf buffer for every group of at most 16 within 30 um, which
stands in for the clock gate that every flop of the engine side sees, and the
branch has as many stages as the engine side. BUFx4 cells at its root then
bring the latest tenth of its flops to those of the engine side. Its spread
is twice the engine side's, so matching the means left its tail 21 ps late.

The gates' own delay still differs with their load (19 ps for two flops on
an ICGx2 to 55 ps for eleven on signoff-5), and so do the leaves' arrivals.
So every clock gate on ``clk`` and every leaf of the ungated branch whose
flops arrive, on average, outside the middle 80% of all flops steps one size
down or up (ICGx1 to ICGx5, BUFx2 to BUFx16f). A step that leaves it further
out is taken back, and drivers still early get a BUFx2 in front, in up to
three rounds, since an SLVT BUFx2 adds only about 12 ps. Arrivals
are read only after a full estimate of the parasitics, because a swapped
cell's nets have none until then.

The macros' clock pins come off ``engine_clk`` while the tree is built and are
then hung on the engine tree at the flops' mean arrival, each from the nearest
tree net that arrives earlier, through a BUFx4 beside that net's driver and
a chain of BUFx4 beside the pin. The first buffer keeps the macro's long
wire off the tree net: on the signoff-6 placement three macro pins hung
straight on one leaf net over 70 um, which loaded that leaf's eight gates. The
flops' mean is the target because the skew limit counts flops and macro clock
pins together.

The placement estimates read these long macro wires poorly, so the ECO stage
corrects the macros on the route's extracted parasitics. Once the clock
drivers are upsized for the slew at TT, the buffer in front of any macro pin
that arrives more than 70 ps after the earliest flop at SS takes the next
size, as long as each step makes the pin earlier. On the route of signoff-7
this took seven steps, and the latest macro went from 85.7 to 72.7 ps after
the earliest flop, inside the flops' own 74.9 ps.

The budget below follows one flop of merge bank 3 through the tree of run
cts-8, on placement estimates at SS without derate (falling edge, the slower
one). The trunk from the pin to the die's centre costs one long stage, since
the clock enters at the south edge with the register port.

.. list-table:: Clock budget per level at SS, run cts-8
   :header-rows: 1

   * - level
     - cell
     - stage delay (ps)
     - arrival (ps)
   * - ``clk`` port with its BUFx2 driver
     - none
     - 12
     - 12
   * - engine gate at the pin
     - ICGx5
     - 30
     - 42
   * - engine drive at the pin
     - BUFx24
     - 33
     - 75
   * - tree root, with the wire to the die's centre
     - BUFx24
     - 68
     - 143
   * - three branch levels
     - BUFx16f
     - 33 to 36
     - 248
   * - fourth branch level
     - BUFx24
     - 44
     - 292
   * - leaf, 12 gates within 25 um
     - BUFx16f
     - 48
     - 340
   * - fine gate copy, up to 16 flops
     - ICGx1 to ICGx5 in cts-8 (ICGx2 or ICGx5 since)
     - 45 to 50
     - 390

Over all flops of cts-8 the tree gave 319 to 417 ps (1% to 99%: 341 to 404
ps), and the macro clock pins 362 to 412 ps. Against the limits of 80 ps of
skew and 350 ps of insertion at SS with the late derate, the routed tree
must come out about 10% faster than these estimates, as the routed trees of
earlier runs did (runs/signoff-3.rst: 439.5 ps of mean flop arrival on
placement estimates against 334 to 444 ps extracted with the late derate).

The scan chains are stitched by location after placement and reordered once
the tree exists, so that each chain visits the leaves of the tree one after
another. A shift path is one wire long, so any skew between two leaves is
hold time lost. Reordering cut the hold cells after the tree from 8,340 to
3,871 (runs/cts-4.rst).

The tree builder gives the root net of its tree a double-spacing rule. Only
the engine trunk keeps its rule: under the rules, 800 short gated-clock nets
slowed the detailed router by a third (runs/route-1.rst, route-7).

Routing
-------

Signals route on M2 to M7 and the clock on M5 to M7, with M1 for the cells'
pins. Global routing holds back 60% of M2 and 45% of M3 for pin access, 25%
of M4 and 20% above, which moved 40% of M2's demand to higher layers with no
overflow (grt-5); with a flat 25%, half of the detailed router's violations
were on M2 (route-6). Fill and decap cells go in before detailed routing,
and the router runs to its end: on grt-6 it went from 16,033 violations after
its first iteration to one after its sixth (route-9).

The routed block then gets an ECO stage (flow/l2p/eco.tcl), since its
extracted parasitics differ from the global route's estimate where the
margins are thinnest: on signoff-2's route, one FF hold path, six scan
inputs' slew and seven flop clock pins' slew at TT missed, all met at global
routing. The stage extracts the route at SS, lists the clock nets with a pin
over 55 ps at TT (flow/l2p/clock_slew.tcl; sign-off's limit is 60 ps) and
gives their drivers the next drive strength, repairs slew and capacitance to
a 10% margin and hold to 12 ps at SS and FF on the route's SPEF, and legalizes
only the new and resized cells. The nets whose pins changed or moved lose
their wires, and the router routes them again on the rest of the routed
block. The router can stop there on a pin of an untouched net that it rips
up without an access point (DRT-1231); a second router run in the same
session did not recover (signoff-8), so the stage then runs again from the
routed block with that net among those to route (flow/l2p/eco.sh).

The ECO's hold repair times the nets that it makes without wires, so a hold
buffer that it puts on a net shared with a setup path can cost more once
routed. On signoff-15 an HB4xp67 on the net from ``fbe_req_ready`` cost 126
ps into the merge request payload and left -2.3 ps at SS. A second stage
(``eco-setup``, flow/l2p/eco_setup.tcl) therefore extracts the ECO's block
and sizes cells on the worst paths to a 20 ps margin with the same sizing,
legalizes only the resized cells and routes their nets again.

Clock gate enables lose the most slack between the global route's estimate
and the route's parasitics: 43 ps on signoff-7 and 69 ps on signoff-8,
against the 35 ps setup margin of the global route's repair. An enable
reaches up to 16 gate copies over its entry's flops, and the gate's clock
pin sits a level above the leaves. The repairs of the tree stage and of the
global route time the gates' clock pins with 85 ps of setup uncertainty,
50 ps over the clock's. The final stage extracts the result and times it one corner a session
on the SPEF read back.

The block is one flat level with no hardened partitions, so its own timing
is the whole timing, and no flat timing across a hierarchy is needed.

Verification
------------

The specification (doc/interface.rst) came first. The ordering rules were
model-checked in Murphi before the merge and commit RTL was written
(doc/protocol_models.rst). The self-checking testbench and its
transaction-level reference model were written from the specification by a
different author from the RTL.

Floorplan
---------

The block sits between the DRAM controller to the north and the flash back
end to the east, with the NVMe front end to the west. The outline comes from the requirement of a 1.6:1 rectangle at 52%
utilization, and it was fixed at RTL freeze. The sign-off limits hold it as
goals (die 262.656 x 164.16 um, 43,117.6 um2), and the floorplan script
(flow/l2p/floorplan.tcl) sets it as a fixed figure. It was derived from the
frozen scan netlist as follows:

- planned cell area = scan netlist area x 1.15, where the 15% covers
  placement repair, the clock tree and hold buffers (the middle of the 8 to
  24% growth seen on this kit)
- core area = (planned cells + taps + macros) / 0.52
- a core of *n* rows by 8 *n* sites is exactly 1.6:1 (a row is 0.27 um and a
  site 0.054 um), and *n* is kept a multiple of 8 so that flush macros land
  on the M4 pin grid

The frozen netlist (commit 0a4b860) has 8,128 um2 of scan-netlist cells,
which with 15% growth, 211 um2 of taps and 11,893 um2 of macros gives
21,451 um2 and a core of 41,252 um2. That is *n* = 594.7, and the nearest
multiple of 8 is 592 rows: a core of 255.744 x 159.84 um (40,878 um2, 52.5%
planned) and a die of 262.656 x 164.16 um. Later RTL changes must fit this
outline within the layout check's utilization window.

Every fakeram pin lies on one vertical M4 edge (west in R0, east in MY), so
the macros are mirrored and never rotated. Each one faces a logic channel of
14.04 um with its pins, or stands back to back with another macro, and each is
flush with the core edge or 14 um or more away from it, since shorter rows
would get no taps.

.. list-table::
   :header-rows: 1

   * - group
     - place (core coordinates, um)
     - orientation
   * - map cache data D0 to D3
     - flush north, y 75.84 to 159.84, from x 60.0
     - D0 MY, channel, D1 R0 and D2 MY back to back, channel, D3 R0
   * - map cache tags T0 over T1
     - flush north, beside D3, x 155.1 to 171.8
     - MY, back to back with D3, pins facing the fill area
   * - merge records P0 to P3 and bitmaps B0 to B3
     - flush south and east, y 0 to 42, x 96.8 to 255.7
     - P MY, channel, B R0, each bitmap back to back with the next record
   * - completion journal, write-through journal above it
     - flush east, y 67.3 to 134.5
     - R0, pins facing west

The map cache row starts 60 um from the west edge rather than the 40 of the
first sketch. The intake and match table need about 4,140 um2 of cells, which
at 65% density after 15% growth is 7,320 um2, or a strip 53 um wide along the
138 um of the west edge below the channel, plus a pin margin. The tag stack stands back
to back with D3 instead of taking a third channel, so the row is 111.7 um wide.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``rsp_*`` low, ``op_*`` above
     - M4
   * - north
     - ``axi_*``, east of the map cache row (x 174 to 254)
     - M5
   * - east
     - ``fbe_cpl_*`` beside the completion journal, ``fbe_req_*`` above
     - M4
   * - south
     - ``reg_*``, resets, ``scan_*``, ``reg_clk``, and ``clk`` nearest the die centre, all west of the merge row
     - M5

Unit regions are drawn only as frames for the density report. OpenROAD's
global placer keeps every other cell out of a region, and with regions over
the units it starved the repair buffers and diverged (GPL-0305), so the units
are placed by the macros, the pins and a target density of 0.565 (0.65 / 1.15).

Power grid
----------

M1 and M2 rails carry the rows. Straps run on M5 and M6 at a 5.4 um pitch and
on M7 (0.544 um wide, one VDD and VSS pair every 10.8 um, full height), and the
M7 straps are the block's supply pins, because M8 and M9 belong to the chip.
Each macro gets M5 straps at 2.16 um over its M4 supply pins. The chip's M8
straps are taken as 1.6 um wide, 21.6 um apart for each net, and their
crossings with the M7 straps are the feed points for the drop analysis.
