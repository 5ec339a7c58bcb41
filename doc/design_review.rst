Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. A second review of the plan
followed with six more cases. Later changes were reviewed the same way: the
engine clock gate with its tree, the intake rules for the hit bound and the
lookup history for the lookup order, which were built, and the proposals for
the same-bank rate and two earlier fixes of the lookup order, which were
not. Each row gives the failing case, its severity,
the fix that the design carries, and the test or run that covers it. Test
names are runs of the testbench (``test=...``) unless they name a script or a
flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Merges in flight held match-table entries, so 64 partial writes to
       distinct IUs filled the table in 128 cycles and lookups stalled for the
       whole merge round trip.
     - high
     - Merges in flight live in the 1,024 merge records. Entries are held only
       in the pipeline and by waiters, and eight are kept for operations that
       do not wait.
     - ``test=workload`` (merges of at least 1 us in flight, both rates at
       100%); occupancy derivation in the plan
   * - R2
     - A pin bit per line with merges on two IUs of the line either let the
       line be evicted under the second merge or leaked pins until misses hung.
     - high
     - No pin bits. A commit writes only the merge record, which holds the
       IU's current address and wins over the data macro.
     - ``test=line`` (all four IUs of a line, commits in reverse order,
       evictions of the set in between)
   * - R3
     - A commit needed a read and a write of its record and entry, two intake
       cycles each, so 8 lookups in 10 cycles where 9 are required.
     - high
     - A commit reads record and bitmap in one intake slot and writes through
       the bank's write buffer with read bypass. No commit writes a data macro.
     - ``test=workload`` hit phase with completions arriving;
       ``test=same_bank``; pipeline model
   * - R4
     - A write waiting on a merge slot held by another IU was never released,
       because completions compared the full IU only.
     - high
     - The completion port also compares IU[9:0] and releases slot waiters in
       arrival order. Entries hold tag and address.
     - ``test=slot_share``
   * - R5
     - A commit's DRAM write queued behind others, the line was evicted, and a
       refill read the pre-merge address.
     - high
     - Each miss snapshots the map-write count, and its read waits until the
       write responses reach it.
     - ``test=displace`` (fills against delayed map writes); ``test=murphi``
   * - R6
     - A lookup of the next IU of a line read the tags before a fill installed
       the line, missed again and fetched the line into a second way.
     - high
     - The victim is chosen at install, the fill's tag write is bypassed to
       stage 3, and no fill starts for a line present or being installed.
     - ``test=line`` (misses to every IU of one line together)
   * - R7
     - A full write-through journal with ``axi_awready`` low stopped commits,
       so lookups returned old addresses past the visibility limit.
     - high
     - The visible commit never waits for the DRAM write. Only the journal
       entry waits, and ``fbe_cpl_ready`` falls only when the completion
       journal is full.
     - ``test=awready_hold`` (1,000 cycles, ``commit_visible_max_cycles``,
       then ``axi_awready`` falling in each of eight cycles of a stream of
       map writes, after which all 131 places must fill)
   * - R8
     - After a core reset the tag, bitmap and record macros held old or random
       contents, an AW accepted before reset paired with a W after it, and
       stale responses arrived.
     - high
     - The core finishes started handshakes and absorbs outstanding responses
       before it clears, then clears all 256 rows with every port not ready.
     - ``test=core_reset`` (asserted with operations, a fill, merges and a
       commit in flight); gate-level runs from all-ones and random starts
       and the four-state run are not run yet
   * - R9
     - A core reset alone lost the map base while the register block still
       showed it, and a register reset during a handshake created or lost a
       transfer.
     - high
     - The core asks for a full copy of the configuration when it leaves
       reset. Each side's handshake flops are also cleared by the other side's
       synchronized reset.
     - ``test=core_reset``, ``test=reg_reset`` (first access after each
       reset at the operation and register ports)
   * - R10
     - The merge row could not face north without rotation, which the macros'
       one-edge pins forbid, and a centred row covered the clock entry.
     - medium
     - Merge macros sit flush with the south edge, unrotated, in mirrored pairs
       around channels of at least 14 um, east of centre, with the clock pin
       west of them.
     - floorplan check in CI
   * - R11
     - The west cluster needed 66% of its space at a depth of 64 and 90% at 96
       before growth.
     - medium
     - The register block moved to the south-west corner, and every unit
       region is sized from the first synthesis at no more than 65% density.
     - density by region in the first placed run record

Three smaller points needed no plan change. ``scan_in`` and ``rst_n`` carry
written exceptions against the 2.5 ns south budget. Hold buffers on the macro
inputs are measured from the first routed run. The key broadcast is timed in
every placed run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fill in flight read an IU's old address, the IU's merge then
       committed, another IU displaced the committed record, and the fill
       installed the old address with no record left to override it.
     - high
     - An operation that would displace a committed record waits while a fill
       of that record's line is outstanding, and displacement invalidates the
       displaced IU's line.
     - ``test=displace``, ``test=murphi`` (counterexample M1)
   * - S2
     - A core reset cleared the journals, so committed addresses that had not
       reached DRAM were lost.
     - high
     - A core reset alone commits every accepted completion and drains the
       write-through journal to DRAM before it clears.
     - ``test=core_reset`` (its last reset drains 129 queued map writes
       within the drain bound)
   * - S3
     - A completion from before a core reset matched a new merge of the same IU
       and sequence.
     - high
     - After every core reset merges are not armed. Writes are refused and
       completions dropped until firmware writes ``CMD.ARM``.
     - ``test=core_reset``
   * - S4
     - Repeated writes to the holder of a merge slot kept a waiting IU of the
       same slot out for ever.
     - high
     - A write or update of the holder waits behind an IU that waits for the
       slot.
     - ``test=slot_share``, ``test=murphi`` (counterexample M6)
   * - S5
     - The displaced IU's address could not be written into its data line in
       the write's second cycle, because the way was known too late and the
       line had been cut to 32 bits.
     - high
     - No data line is written on displacement. The displaced IU's line is
       invalidated through a one-entry tag write buffer, and DRAM already
       holds the committed address.
     - ``test=displace``, ``test=murphi`` (counterexample M2)
   * - S6
     - Lookups that all hit one merge bank, with commits for that bank, leave
       no free bank cycle for the commits' record writes.
     - medium
     - A full bank write buffer takes one intake cycle to drain. The rate falls
       below 100% only for this stream.
     - ``test=same_bank`` prints the rate (89.2%); the shortfall is listed as
       open

Review of the engine gate and clock tree
----------------------------------------

The engine gate and the tree built from it (Clock gating, Clock tree) were
reviewed in the same way, before their first routed run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A completion taken while idle: the plan listed no term for the
       completion port register in the next cycle, so the commit queue's
       first issue would have had no engine clock edge.
     - high as written
     - The RTL's completions term already counts the port register
       (``cpl_accepted``), and the plan now says so.
     - the engine gate's assertions in every run; ``test=wake``
   * - C2
     - Insertion: the budget of cts-8 gives 390 ps at the followed flop and
       417 ps at the latest, which with the 5% late derate needs a routed
       tree 20% faster than the estimate to meet 350 ps.
     - medium
     - Open. The routed figure is taken by ``make clock-report``, and the
       miss stands in signoff/pending with it.
     - ``make clock-report``
   * - C3
     - Skew: 98 ps across flops before derate in cts-8, and the two branches
       part at the pin, so a pair across them carries the derates on their
       whole latency.
     - medium
     - Open, with C2. Parting the branches below a shared trunk is the next
       structure to try.
     - ``make clock-report``
   * - C4
     - Hold across the branches and from early flops to late macro pins has
       no budget in the plan.
     - medium
     - Hold is repaired at SS and FF after the tree, at global routing and on
       the routed block, and the hold cells are held under 10% of cell area.
     - sign-off slack at SS and FF; ``make layout-metrics``
   * - C5
     - The reset of ``engine_busy`` and the engine gate's test enable were not
       stated, and a reset to 0 would leave the engine side unclocked during
       reset.
     - low
     - ``engine_busy`` has no reset and its next value is 1 while the core is
       in reset; the test enable is ``scan_en``. The plan states both.
     - ``test=core_reset``; ``make scan-sim``
   * - C6
     - The arming flag's branch was not stated.
     - low
     - It sits on ``clk`` with the configuration gate; the plan says so.
     - ``test=core_reset``
   * - C7
     - Text: the lead of the gate over the flops, the gate sizes and the
       flops of ``reg_clk`` disagreed with the tables.
     - low
     - Corrected.
     - none

Review of a split merge bank (not adopted)
------------------------------------------

To close S6, a change was proposed in which each merge bank's fields are
split so that a lookup reads only the record macro and a commit only the
256x34 macro and one tag row, with the owner's high IU bits in the tag rows'
spare bits. A commit would then cost exactly its own intake cycle in a
lookup stream on one bank. The pipeline model passed with the change
(three runs, 1.09 to 1.69 million states). The plan's review of the change
found the faults below, so the change was not built, the plan keeps the
schedule described above, and S6 stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Eight back-to-back completions for bank 0 and then one for bank 1
       (IU X), with a lookup of X accepted 6 cycles after X's completion:
       the lookup loses its slot to the last bank-0 commit, then ranks above
       X's commit as an operation that lost its slot, and returns the old
       address.
     - high
     - Not built. Proposed: hold ``op_ready`` low after any cycle that ends
       with a commit queued past its planned cycle.
     - none; the case is to join the pipeline model and the bench
   * - T2
     - A hit accepted in the cycle before the steal of a four-commit run on
       one bank loses two slots and responds 6 cycles after acceptance.
     - high
     - Not built. Proposed: drop ``op_ready`` one cycle ahead of each steal,
       from a room count made a cycle early.
     - none
   * - T3
     - Commits in pairs 4 cycles apart in a lookup stream on one bank were
       refused for room that would have sufficed (9 extra cycles per 20
       commits).
     - medium
     - Not built. Proposed: steal only when the buffer would exceed three
       slots at the coming edge.
     - none
   * - T4
     - A write into a buffer slot at the edge where that slot drains: the
       plan did not say which wins, and a late valid clear would lose a
       commit.
     - low
     - Not built. The precedence is to be stated, with a test.
     - none
   * - T5
     - Cost: the state part grows in 14 registers and each buffer slot needs
       a second valid bit, about 210 flops against the 170 estimated.
     - low
     - Figure to be corrected.
     - none
   * - T6
     - The tag macro's row layout was not given, a displacement can write
       one row in each tag macro, and the names of the 256x34 macro's
       contents disagreed between plan and interface.
     - low
     - Text to be corrected.
     - none
   * - T7
     - The sequence and in-flight state would move out of the 256x64
       record, where the requirements place them, a same-bank stream of
       ``WRITE`` and ``UPDATE`` with commits would still cost two cycles per
       commit, and the commit check would read the map cache's tag macros
       across the die.
     - low
     - Open. A split that keeps the requirements' assignment of fields, or
       their acceptance of another, is needed.
     - none

A revision kept the split, with the deviation from the requirements argued
in figures (a flop copy of what a commit checks for every slot would take
23,552 flops, and a copy of the flag and sequence alone 55.9% utilization
against the layout window's 54.5%), and added a stage-1 priority, a steal
rule without room counts and an ``op_ready`` rule. Its review found T1 and T4
fixed, and one high fault left: a hit can still lose one slot to an install
or a reserved slot with a tag write and the next to a stolen cycle, and so
respond 6 cycles after acceptance. It also found that the steal rule needs
the same cycle's slot decision, that the ``op_ready`` rule can leave a cycle
idle, and that commits of one bank faster than one every two cycles cost a
stolen cycle each. The revision was not built either.

The author of the change also found, by reasoning, a gap in the present
plan: a commit that is short of buffer room holds only its own bank, so
completions of other banks queued behind a long run on one bank could be
passed by lookups of their own IUs. No run has shown it yet.

Review of the same-bank bound
-----------------------------

A third change argued that no schedule can meet the rate with these macros
and fields. A commit must read its record for the check and then write it,
each macro allows one access per cycle, and a one-bank hit stream leaves
one free cycle per commit. So a one-bank stream gives at most
cycles - 2 x commits + 3 lookups, where 3 is the bank buffer's depth, and
``test=same_bank`` gave exactly that (1,620 lookups in 2,017 cycles with
400 commits). It also worked out the closest design, in which a final commit
posts its address in the bitmap row under a flag per slot, and found it
over the layout window (about 55.3% utilization) and outside the field
assignment. The review checked every figure that it could recompute and
found them right except one cost row, and found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A final commit's new row does not depend on the old one; only whether
       it is written does. If the macros return the old row during a write,
       the commit can write both macros speculatively in its own slot and
       check the old row in stage 3, restoring it through the bank buffer
       only when the check fails. That meets the rate with every field in
       its macro, so "no schedule" is not shown.
     - high
     - The platform's behavioural models of both bank macros register the
       read in the same clock as the write, so a read during a write returns
       the old row. A fourth proposal works this schedule out.
     - none yet
   * - B2
     - Two operations that each reserve a later slot with a tag write, in
       consecutive stage-1 cycles (two displacing ``UPDATE`` or ``WRITE``
       operations, or two fill installs), take both slots of a lookup
       accepted just before them, which then responds 6 cycles after
       acceptance.
     - high
     - The intake rules of the later review (R1 to R12): no operation meets
       a reserved slot as its first slot, and none in the skid buffer loses
       a second.
     - ``make hit-bound`` (4 cycles after two displacing ``UPDATE`` or
       ``WRITE`` operations, 5 after two installs)
   * - B3
     - The plan's stage-1 priority list and its cycle table order a lookup
       that lost its slot and a commit that lost its slot differently, and
       under the list's order a hit can also respond at acceptance + 6.
     - medium
     - The plan gives the stage-1 order of the intake rules once.
     - text
   * - B4
     - The plan says stage 5 is used only by a hit that lost its slot to a
       commit, and a reserved slot comes three cycles after stage 1; hits
       also lose slots to steals, installs, replays and reserved slots, and
       the RTL reserves the slot four cycles after stage 1.
     - medium
     - Corrected, with the ``op_ready`` rules and the index of
       ``reserved`` stated.
     - ``make hit-bound`` (prints the reserved slots)
   * - B5
     - The interface promises one operation per cycle less one per commit
       with no same-bank exception, while the design gives 89.2% on that
       stream.
     - medium
     - Open with S6.
     - ``test=same_bank``
   * - B6
     - Smaller points: the fourth buffer place was costed for a bitmap-only
       place, one cycle table left out a lookup, the buffer depth in the
       bound was not named as such, the double-clocking argument cited no
       source, and the plan's macro area (11,680 um2) disagrees with its
       floorplan figure (11,893.4 um2).
     - low
     - Text to be corrected.
     - none

The change was not built, and S6 stays open with the schedule of B1 as the
next proposal.

A fourth change worked out the schedule of B1: a final commit writes its
record and bitmap rows in its own stage-1 slot unless a write to its slot is
pending, a dropped completion writes the old rows back through the bank
buffer, and a follow-up writes its new rows there, still at one extra cycle.
Its review found the commit datapath sound if the macros are read-first, and
three high faults: the stage-1 order lets an operation pass a commit that is
already late, against the 6-cycle visibility; the read-first behaviour rests
on the behavioural models alone, with no test that fails on a write-through
memory and nothing in the integration notes; and the hit bound still needs
two exceptions that the requirements do not allow. It was not built, so S6,
B1 and B2 stay open.

Review of an urgent rule for the hit bound (not adopted)
--------------------------------------------------------

To close B2, a change to stage 1 was proposed. An operation in the skid
buffer is urgent when it is a lookup or a lookup waits behind it, and an
urgent head goes ahead of every other source, reserved slots and queued tag
writes included. A non-urgent ``WRITE`` or ``UPDATE`` never takes a
reserved slot, the tag write buffer grows to four entries, and ``op_ready``
falls after any cycle that ends with a completion taken 5 or more cycles
earlier and still short of stage 1. On the two displacing ``UPDATE``
operations of B2 its cycle table gives every hit 5 cycles. The review worked
cases by hand and on a cycle model of the stated rules, searched over every
short sequence of lookups, writes, installs, replays and completions, and
found the faults below. The change was not built, and B2 stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Hits offered as ``WRITE``, ``WRITE``, ``LOOKUP`` at the stated rate
       leave no slot for a fill install or a replay: reserved slots are
       closed to them, and the other slots go to a lost-slot ``WRITE`` and
       to urgent operations. A lookup that missed is never answered.
     - high
     - Not built. Proposed: an install or replay that has waited 6 cycles
       ranks above a non-urgent head and holds ``op_ready`` low.
     - none
   * - H2
     - With commits kept out of reserved slots and ranked below lost-slot
       writes, ``WRITE`` traffic with a completion every 8 cycles does 3,877
       cycles of work in 4,000, short of one partial write every two cycles
       less a cycle per commit.
     - high
     - Not built. Proposed: a commit, which reads no tags, may take a
       reserved slot.
     - none
   * - H3
     - A lookup accepted just after a ``WRITE`` of its IU and just before
       that IU's completion waits behind the ``WRITE`` in the match table,
       replays after the commit and returns the new address, where the
       interface promises the old one. The case stands without the change.
     - high
     - The lookup history (N1 to N7, below). Two revisions of an earlier
       fix failed their reviews (L1 to L4, M1 to M6).
     - ``make lookup-order`` (15 of 15 lookups return the old state, 2 of
       15 before the history); ``make lookup-history`` (133 of 133 cases)
   * - H4
     - A ``WRITE`` or ``UPDATE`` accepted within 5 cycles after a completion
       of its IU may pass the commit by design, and the interface's ordering
       table gives no outcome for it.
     - medium
     - The ordering row of the lookup history (N7): either side of the
       commit up to 5 cycles after the completion, the response showing
       which, and after it from 6 cycles.
     - ``make lookup-history``
   * - H5
     - A hit queued behind a ``WRITE`` or ``UPDATE`` that waits for journal,
       bank buffer or merge queue room takes more than 5 cycles, which the
       interface does not except.
     - medium
     - Journal and bank-buffer room fixed by rule 5 (see R2 of the intake
       rules). A ``WRITE`` short of a merge request place, or an ``UPDATE``
       short of a journal place, now waits in the match table instead of the
       intake (``room_wait``, doc/plan.rst, Operation). That change has not
       been through a separate review.
     - as for R2 below, where ``make room-replay`` drives the bank-buffer
       case; ``make hit-bound-stall`` drives the merge queue case and passes
       with every hit within 5 cycles (k + 4, at most 68, before
       ``room_wait``)
   * - H6
     - The tag buffer's bypass took the youngest match on a set, which may
       hold the other tag macro's row or another way's line, so a lookup
       could miss and fill a line that is already cached.
     - medium
     - Not built. Proposed: the youngest match per tag macro and per way.
     - none
   * - H7
     - The pipeline model's three stages put writes into the buffer a cycle
       early, so it cannot confirm a depth of four, and it has no progress
       check for installs and replays, which would have found H1.
     - medium
     - Not built. Proposed: the RTL's stage-4 timing and progress checks.
     - none
   * - H8
     - The buffer entry's size (the set and one 64-bit tag row already come
       to 72 bits) and the added flop count did not follow from the fields.
     - low
     - Not built.
     - none


Review of intake rules for the hit bound (built)
------------------------------------------------

A second change for B2 moves the hazard to the intake, where the reserved
slots are known four cycles ahead. ``op_ready`` is low in every cycle whose
next cycle is a reserved slot, so no operation meets a reserved slot as its
first slot. When a reserved slot falls in one of the next two cycles, the
operation in the port register goes ahead of commits, installs and replays,
and an install or replay passed that way holds ``op_ready`` low until it has
issued. An operation that lost its slot goes ahead of every commit, and in
return ``op_ready`` is low after any cycle that ends with a completion taken
four or more cycles earlier and still short of stage 1. A cycle model of
stage 1 (model/stage1/stage1_model.py, ``make stage1-model``) checked the
rules before they were built.

The review read the specification, the plan with the change and the model
alone, and ran the model with each rule taken out, with added searches and
with 1.6 million cycles of random traffic. It judged the change fit to build
once R3, R4, R7 and R8 were fixed. The change was then built with those
fixes (doc/plan.rst, Operation). After it was built, the model with the
rules as built found that the first form of the R3 fix still let a replay
starve behind installs that kept arriving, since each install restarted the
count, and the count was changed to run while any install or replay waits.
R1 and R2 are older than the change. R1 stays open. R2 was fixed later by a
fifth rule and an exception to the commit's bank steal, which the cycle model
checked and no separate review has read.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lookup that waits in the match table behind a ``WRITE`` of its IU,
       accepted one cycle before that IU's completion, replays after the
       commit and returns the new address (H3).
     - high
     - Outside this change. Fixed later by the lookup history (N1 to N7,
       below).
     - ``make lookup-order``
   * - R2
     - A hit behind a ``WRITE`` or ``UPDATE`` that waits in the skid buffer
       for journal or bank-buffer room takes more than 5 cycles with
       ``rsp_ready`` high (H5).
     - high
     - Rule 5. ``op_ready`` is low from the cycle after the transfer of a
       ``WRITE`` or ``UPDATE`` whose bank load is three or more, or of an
       ``UPDATE`` with more than 122 journal places claimed, until the intake
       has issued what it holds, and a load of two marks the write to go
       first. A commit's bank steal no longer holds back an operation that
       goes first, since the model found two 6-cycle hits through it. A pass
       of the skid head was not taken, because its select would sit before
       the key broadcast.
     - ``make stage1-model`` (four room searches pass, and fail with rule 5
       or the steal exception taken out); ``make stage1-order`` (rule 5's
       term and mark, and nothing waits behind a write short of room; bad
       cases bench_stage1_room and bench_stage1_room_wait); ``make
       hit-bound-room`` (hits behind an ``UPDATE`` that waits for journal
       room take 4 cycles, 14 to 46 before rule 5); ``make room-replay``
       (``WRITE`` operations of one bank shown 0 to 19 cycles after
       completions of that bank, some of which release a waiting ``WRITE``,
       with the stage-1 check bound in; the hits of its 80 cases take at
       most 5 cycles, and the bad cases bench_room_replay_term and
       bench_room_replay_mark, with the write replay term of the load or the
       mark stuck at 0, fail on the check). Neither stuck term gave a hit
       over 5 cycles at the ports in that run, so the check catches them and
       the bound does not. ``test=random`` under ``make stage1-order`` fails
       on both as well. Neither run is among the runs of design.json, so the
       sign-off mutant check does not count them
   * - R3
     - With completions every second cycle and lookups every cycle, an
       install or replay starves.
     - medium
     - ``op_ready`` falls once installs or replays have waited 8 cycles in a
       row (``source_wait``) and stays low until none waits.
     - ``make stage1-model`` (install and replay searches with two
       completions)
   * - R4
     - The intake half of the last rule was untested, and its counter form
       could fire a cycle late.
     - medium
     - The counter counts the completion port register's transfers
       (``completion_late`` in ``l2p_commit``), and the model builds the
       same counter, checks it against completion ages in every state and
       has a commit-stall input.
     - ``make stage1-model`` (commit-stall searches)
   * - R5
     - Commits reach stage 1 late also behind installs and replays.
     - low
     - Plan reworded.
     - text
   * - R6
     - An install in an alternating lookup and ``WRITE`` stream costs three
       intake cycles, where the specification gave one.
     - medium
     - The interface gives up to three cycles for each install and replay.
     - ``make stage1-model`` (rate streams with installs)
   * - R7
     - The clear condition of the install and replay flag was not stated,
       and the new flops were not listed among those that a core reset
       clears.
     - medium
     - The flag clears once no install or replay waits. ``source_passed``,
       ``source_wait`` and the completion history clear on a core reset.
     - ``test=core_reset`` (first operation after the reset); the model holds
       up to four installs and two replays
   * - R8
     - The offset of the reserved slot had no source beyond the model
       matching ``make hit-bound``.
     - medium
     - The plan states the index convention. A model trace of the offered
       stream of ``make hit-bound`` was compared cycle by cycle with the
       RTL's: reserved slots, cycles with ``op_ready`` low and each hit's
       issue cycle agree in all four cases.
     - ``make hit-bound``
   * - R9
     - Commits no longer share reserved slots, so a ``WRITE`` stream with a
       completion every 5 cycles meets the write rate exactly.
     - low
     - Both losses are stated in the plan.
     - ``test=workload`` (write slots 101.4%)
   * - R10
     - The cost rested on a mean cell area that includes flops.
     - low
     - Recounted after synthesis: 49,806 cells against 49,746.
     - ``make synth``
   * - R11
     - The intake term put a subtract and a compare after the slot decision.
     - low
     - Both compares come from flops, and the commit decision selects.
     - routed timing
   * - R12
     - Stage-1 order and the commit sequencer's text would be stale.
     - low
     - The plan gives the full stage-1 order once.
     - text

Review of a fix for the lookup order (not adopted)
--------------------------------------------------

To close H3, a change to the match table and the commit path was proposed
in two revisions. In the first, an operation that links to an issued
operation of its IU follows it down the pipeline and waits only if that
one waits, and the skid buffer holds a commit for an older operation of
any kind. Its review found that a link to a released waiter brought the
fault back (L1), among 17 findings. In the second, a commit also compares
its merge slot with every table entry in its stage-1 cycle, marks the
entries that have not yet run, and is cancelled in stage 2 and parked in a
held-commit register until they have. The pipeline model was extended with
these rules and passed (three runs, 446 k, 545 k and 104 k states), with
one counterexample found and fixed on the way. Its review worked cases by
hand and found six high faults (M1 to M6) and eight smaller ones. Neither
revision was built, and H3 stayed open until the lookup history below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 49

   * - id
     - failing case
     - severity
     - proposed fix
   * - L1
     - First revision. A lookup of X that links to a released waiter of X
       waits at once and replays after X's commit, though it was accepted
       before the completion.
     - high
     - Mark the entries of the commit's IU in its own stage-1 compare and
       hold the commit while a marked one can still run.
   * - L2
     - First revision. A ``WRITE`` or ``UPDATE`` behind another IU's claim
       on its merge slot runs after its IU's commit, against the ordering
       the revision promised.
     - high
     - State that operation's outcome in the interface exception.
   * - L3
     - First revision. A held ``WRITE`` issued without a credit collects
       and creates a follow-up merge for which no place was reserved.
     - high
     - Reserve the follow-up place when the completion is admitted.
   * - L4
     - First revision. A hold stretched by a full response queue keeps
       ``fbe_cpl_ready`` low with no cause that the interface allows.
     - high
     - Keep response places for held operations.
   * - M1
     - Second revision. With 49 entries waiting in chains of two merge
       slots, an intake lookup that holds a commit cannot pass the wait
       limit, and nothing is released (deadlock).
     - high
     - An operation that holds a commit may take any free entry.
   * - M2
     - Second revision. A commit reaching stage 1 six cycles after its
       completion and cancelled in stage 2 lets a lookup accepted six
       cycles after the completion read the old address.
     - high
     - Younger operations of the held IU wait, the port register's too.
   * - M3
     - Second revision. Completions queued behind a long hold reach stage 1
       after lookups accepted 6 or more cycles after them.
     - high
     - No operation passes a queued completion 5 or more cycles old.
   * - M4
     - Second revision. The next commit enters stage 1 in the cancel cycle
       and either commits past its own older waiter or is lost.
     - high
     - Cancel it together with the first.
   * - M5
     - Second revision. Marks made while the commit is in stage 2 cannot
       cancel it, so a ``WRITE`` accepted before the completion can run
       after the commit as a new merge.
     - high
     - Decide the cancel in stage 3.
   * - M6
     - Second revision. Two held commits, each with a waived ``WRITE`` of
       its IU, need a sixth place in the five-place merge request queue.
     - high
     - Count a follow-up place for every completion owed a commit.

The second review also priced the change at about 54.7% utilization with
the netlist's own mean cell area, outside the layout window, and a full
30-bit compare of every completion against every entry at about 2,200 more
cells.

Lookup history for the lookup order (built)
-------------------------------------------

A third change for H3 holds and cancels no commit. A lookup that has to
wait behind an open operation of its IU takes one of four history entries.
A commit of that IU fills each empty entry of the IU with the address and
pending sub-units as they were before the commit, a ``WRITE`` or ``UPDATE``
of the IU answered ``OK`` or ``BUSY`` empties them, and the replayed lookup
answers from its entry when it is filled. ``op_ready`` stays high only while
enough entries are free for every operation in the intake, so a waiting
lookup always finds one. A history of recent commits instead would need at
least 131 entries, since commits rank above replays. A Python cycle model
(model/lookup_history.py, ``make model-history``, outside CI) finds the
fault under the present rules (12 of the 13 lookup-order cases, and faulty
transitions in every search) and none under the proposed rules.

The review read the specification and the plan with the change and the
model up to its checks, ran none of its searches, and worked cases by hand.
It found no wrong answer in the orderings it traced on one IU, and judged
the change fit to build once N1 to N3 and N7 were fixed. The specification
took the fixes first, and the RTL followed them (``l2p_lookup_history``,
with small changes in the pipeline and the intake; doc/plan.rst, Lookup
history). The match table is unchanged: an entry finds its lookup by the
lookup's match table entry, which both hold until the answer.

The built change passed these runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make lookup-order``
     - 15 of 15 lookups return the old address and pending sub-units (2 of
       15 before)
   * - sign-off ``lock``, ``design``, ``bench``
     - 16 of 16 bench items, with the same figures as before (lookup rate
       100%, write slots 101.39%, hit latency at most 5 cycles)
   * - ``make hit-bound``, ``make hit-bound-room``
     - hits at most 4, 4, 4 and 5 cycles, and 4 cycles behind a waiting
       ``UPDATE``, as before
   * - ``make room-replay``, ``make stage1-order``
     - pass, with their bad cases failing as before
   * - ``make model-history``
     - the present rules and both weakened rule sets fail, the proposed
       rules pass (seven searches of 80 k to 247 k states)
   * - ``make synth``
     - 50,808 cells (49,724 in signoff-10), 8,286 um2 of standard cells,
       worst setup slack +79.9 ps with ideal clocks; the ``op_ready`` flop
       has +276.3 ps and the history's state flops at least +285.8 ps

The bench's cases for N1 to N7 are in ``make lookup-history``, written from
the specification, and no result of them is given here. These weak points
remain:

- ``op_ready`` stays low while four lookups wait, and that lasts as long as
  the operation that they wait behind. Behind a ``WRITE`` or ``UPDATE`` that
  waits for its merge slot it is the round trip of the other IU's merge at
  the flash back end, and of a follow-up already collected for it, and
  behind a fill the DRAM read. Operations of every other IU wait meanwhile.
  Two or three waiting lookups leave at most two or one intake cycles in
  three. Two lookups of one IU accepted in consecutive cycles already make
  one wait.
- The model frees an entry in the answer's own cycle and counts the same
  cycle's allocation in its ``op_ready`` term. The RTL frees it a cycle
  later and uses the term of N2, which is never high where the model's is
  low, but the model does not run the RTL's timing.
- Lookups of one IU that wait behind a miss of that IU now stop at four, so
  ``test=slot_share`` no longer fills the match table to its wait limit: its
  fillers are lookups of one IU behind a 3,000-cycle fill. A monitor bound
  into the bench for this count (not kept) saw at most 21 waiting entries
  there against 54 before the change, with ``op_ready`` low in 25,842
  cycles against 2,758, and at most 43 against 52 in ``test=random``. The
  run still passed, but it no longer reached the limit that it is named
  for. Its fillers are now lookups of IUs that share no open operation,
  which wait for their fills without a history entry, and the same kind of
  monitor saw 54 waiting entries, with the sweep's waiter at every depth
  and, above the wait limit, the holder's ``WRITE`` at entry 52 behind its
  waiter at entry 39.
- The sign-off mutant check fails on this RTL: 24 of 30 caught in the draw
  over all modules, where 26 are needed, and 19 of 20 in control logic.
  Five survivors were caught before the change, three of them by
  ``test=slot_share`` and two by ``test=random``, which is the loss above.
  Before it the draws gave 29 of 30 and 19 of 20.
  The survivors are listed below, and the design is not changed for them.
  With the fillers above, and the displacement races also run behind one
  to three fills of other lines, the draws give 29 of 30 and 20 of 20. Only
  the write replay term of ``bank_next`` survives, as it did before the
  change.

.. list-table:: Mutants that survive on the built change
   :header-rows: 1

   * - draw
     - place and change
     - before the change
   * - all
     - rtl/l2p_intake.v:242, ``port_accepted`` inverted in the intake count
       of the history term
     - not drawn (new line)
   * - all
     - rtl/l2p_match_table.v:381, ``wu_tail_hit[39]`` stuck at 0 in entry
       52's ``entry_pred2_valid``
     - caught by ``test=slot_share``
   * - all
     - rtl/l2p_match_table.v:396, ``entry_pred2 == free_index`` stuck at 1
       in entry 28
     - caught by ``test=slot_share``
   * - all
     - rtl/l2p_match_table.v:134, key bit 7 inverted in ``wu_match``
     - caught by ``test=slot_share``
   * - all
     - rtl/l2p_fill.v:138, bit 26 of ``line[f]`` inverted in
       ``displaced_match``
     - caught by ``test=random``
   * - all
     - rtl/l2p_pipe.v:296, the write replay term of ``bank_next`` stuck at 0
     - survived (``make room-replay`` catches it outside the sign-off runs)
   * - control
     - rtl/l2p_match_table.v:377, ``alloc_select[34]`` stuck at 1 in entry
       34's ``entry_pred1``
     - caught by ``test=random``

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The interface says a lookup accepted before a completion returns
       the old address also when it waits, and then that it returns the
       committed state behind a ``WRITE`` or ``UPDATE`` that ran after the
       commit. A testbench written from the first sentence flags the second.
     - medium
     - The rule in Merges places the commit between two operations of the
       IU in acceptance order, and a lookup accepted before the completion
       answers from the old state unless a ``WRITE`` or ``UPDATE`` ahead of
       it ran after the commit. The ordering row says the same.
     - ``make lookup-order`` (lookups before a completion);
       ``make lookup-history``
   * - N2
     - The ``op_ready`` term counts this cycle's entry allocation, which
       depends on the match table's wait decision, and this cycle's frees,
       which depend on the macros, so both reach the ``op_ready`` flop.
     - medium
     - Every operation in the intake counts as a lookup that takes an
       entry, and an entry counts as free from the registered stage-4
       answer, so the term comes from flops. It is folded into the intake
       hold.
     - ``make synth`` (the ``op_ready`` flop at +276.3 ps);
       ``make lookup-history``
   * - N3
     - Nothing clears the entries on a core reset, so lookups abandoned by
       the reset leak entries until ``op_ready`` stays low.
     - medium
     - The unit reset that clears the match table clears every entry.
     - ``make lookup-history`` (a core reset with two waiting lookups,
       failing with the clear taken out)
   * - N4
     - An ``INVALID`` ``WRITE`` that runs after the commit clears nothing,
       against the new text that every later operation sees the commit.
     - low
     - The exception names only a ``WRITE`` or ``UPDATE`` answered ``OK``
       or ``BUSY``, and the interface says that one answered ``INVALID`` or
       ``REFUSED`` does not affect a lookup behind it.
     - text; ``make lookup-history``
   * - N5
     - With three lookups waiting, ``op_ready`` alternates and the intake
       runs at half rate, where the plan claims it stays high.
     - low
     - With the term of N2, one waiting lookup costs nothing, two leave
       at most two intake cycles in three, three one in three, and four
       none. The plan and the interface say so.
     - text; ``make lookup-history``
   * - N6
     - The plan picks the free entry a cycle ahead, the model in the same
       cycle.
     - low
     - The lowest free entry is picked in the same cycle from the entries'
       flops, as in the model.
     - text
   * - N7
     - No ordering row covers a completion followed within 6 cycles by a
       ``WRITE`` or ``UPDATE`` of its IU, which can run on either side of
       the commit. The gap may be older than the change.
     - medium
     - A row for a ``WRITE`` or ``UPDATE`` accepted before the completion
       or up to 5 cycles after it: either side, its response shows which,
       and after the commit from 6 cycles. It also closes H4.
     - ``make lookup-history``

Review of the merge place rule (not merged)
-------------------------------------------

``make hit-bound-stall`` shows the one wait that rule 5 of the intake leaves
open (H5): a hit accepted right behind a ``WRITE`` that waits k cycles for a
merge request queue place, while ``fbe_req_ready`` is low, responds k + 4
cycles after acceptance. A merge term for rule 5 has had three forms. Each
was reviewed from the requirements, the interface, the plan and the change
alone, by cases worked cycle by cycle and on a rough cycle model of the
stated rules.

The first form closed ``op_ready`` at a merge level of four places claimed
and slots owed a follow-up. It was not built. The second form gives each
``WRITE`` its place at its transfer and holds it in the intake. Built on the
RTL of release 1.3, it passed ``make hit-bound-stall`` with every hit at 4
cycles and the bench at 101.19% of the write slots. The third form counts
the completion that the port may take in each cycle from the
``fbe_cpl_ready`` flop in every place check and gives the queue seven places
(six queued and the port). Built together with the lookup history, it
passed ``make hit-bound-stall`` at 4 cycles, ``make lookup-history``, ``make
hit-bound``, ``make hit-bound-room``, ``make room-replay``, ``make
stage1-order`` and the bench (102.79% of the write slots) with 51,559 cells
after synthesis. Its sign-off mutant check caught 25 of 30, short of 26,
because the tests that reach the match table's depth under the lookup
history were not yet merged with it, and its bench for the rate of mixed
lookups and ``WRITE`` operations no longer tells a port that closes behind
every ``WRITE`` from the design. Neither built form was merged. The fix
that was built instead moves the wait out of the intake (H5), so it adds no
term to ``op_ready``.

.. list-table::
   :header-rows: 1
   :widths: 5 55 8 32

   * - id
     - failing case
     - severity
     - fix or reason
   * - P1
     - First form: with four slots holding collected writes, every ``WRITE``
       closes the port and the write rate falls to 0.4 per cycle with the
       back end ready.
     - high
     - Second form: a ``WRITE`` takes its own place at its transfer.
   * - P2
     - First form: the interface's wording of the merge level differs from
       the plan's, so a testbench written from the interface predicts
       ``op_ready`` wrongly both ways.
     - medium
     - Interface text written in the plan's terms.
   * - Q1
     - Second form: a completion taken in the ``WRITE``'s transfer cycle is
       not counted, so with ``fbe_req_ready`` low three waiting requests,
       the ``WRITE`` and two follow-ups need six places of five.
     - high
     - Third form: the ``fbe_cpl_ready`` flop counts that completion.
   * - Q2
     - Second form: counting the completion from ``fbe_cpl_valid`` would feed
       the ``op_ready`` flop from an east-edge input across the block.
     - medium
     - Third form: only flops feed the check.
   * - Q3
     - Second form: with a completion every 8 cycles and three slots holding
       collected writes, 3 ``WRITE`` operations in 8 cycles where 3.5 are
       required.
     - high
     - Third form: seven places; the reviewer's model shows 4 in 8.
   * - Q4
     - Second form: the fourth ``WRITE`` of a burst finds three places
       claimed and closes the port.
     - medium
     - Third form: seven places remove the closure.
   * - Q5
     - Second form: the interface holds a place until the request is taken
       or collected, which ``WRITE`` operations answered ``INVALID`` or
       ``REFUSED`` never are.
     - low
     - Third form: a place is held until the ``WRITE`` leaves stage 3.
   * - F1
     - Third form: with ``fbe_req_ready`` low, a ``WRITE`` that got its place
       at its transfer still fails its issue check two cycles later because
       a ``WRITE`` behind it without a place is counted, and waits for the
       rest of the stall. No hit is delayed, since the second ``WRITE``
       closed the port.
     - medium
     - Open. Proposed: a ``WRITE`` that got its place issues without the
       check.
   * - F2
     - Third form: a replayed ``WRITE`` without a place holds ``op_ready``
       low through the replay wait for the rest of a back-end stall, a
       stall that the interface no longer lists.
     - medium
     - Open. Proposed: list the stall again, or count the replay wait only
       while the replay's place check passes.
   * - F3
     - Third form: the derivation of seven places is wrong as written; with
       completions 5 cycles apart a transfer can find eight, which closes
       the port inside rule 1's closed cycles and costs no cycle.
     - low
     - Open. Proposed: rewrite the argument and measure it in the bench.

Review of the queue-place waiter (built)
----------------------------------------

The queue-place waiter (``room_wait``, doc/plan.rst, Operation) was reviewed
after it was built, from the requirements, the interface, the plan, the RTL
change and the pipeline modules, by cases worked cycle by cycle and not
simulated. The deadlock and livelock of a waiting replay, the order of one
IU's operations around a waiter, response order, the counters, a core reset
with a waiter and the hit bound beside a waiting replay were found sound.
The modules outside the pipeline, the throughput rates, timing and power
were not part of the review.

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - fix or reason for none
   * - W1: with ``axi_arready`` held low, about 50 misses fill the match table
       to its wait limit while ``op_ready`` stays high. A commit held for an
       older lookup of its IU then gives way once no entry is free
       (``hold_first`` needs ``entry_free``), and the lookup answers the
       committed address. The table-full case comes from before the change.
     - high
     - Fixed by the match table room rule (below): the intake keeps an
       entry for every operation that it holds, and the commit waits for the
       older lookup in every case. ``make full-table`` passes.
   * - W2: a hit accepted while the table is at its wait limit responds
       only after fills install, beyond 5 cycles with ``rsp_ready`` high.
     - medium
     - Fixed with W1: a hit is accepted only with an entry for it, and
       ``make full-table`` passes.
   * - W3: a ``WRITE`` that waits for a place takes three stage-1 cycles, and
       arrivals lose a cycle while its replay waits. The check also stops
       ``WRITE`` operations that only collect or will be refused.
     - medium
     - The interface states the third cycle. The workload keeps 101.0% of the
       write slots; the stream of the finding was not measured.
   * - W4: the interface's example of an ``UPDATE`` that holds ``op_ready`` low
       until AW transfers make room no longer holds.
     - low
     - The example is removed.
   * - W5: the plan gave the wrong reason for the ``op_ready`` slack.
     - low
     - Corrected.
   * - W6: ``WRITE`` and ``UPDATE`` operations of other IUs in the same merge
       slot also wait behind a waiter; the interface named only the same IU.
     - low
     - The interface names them.

Review of the match table room rule (built)
-------------------------------------------

The rule that mends W1 and W2 was reviewed after it was built, from the
requirements, the interface, the plan, the RTL change and the pipeline
modules, by cases worked cycle by cycle and not simulated. The intake now
holds ``op_ready`` low unless the table's valid entries, the operations in
the intake, the one that may be taken at the edge and one more fit in 54 of
the 55 entries. The wait limit of 47 waiting entries is gone, and a commit
waits for an older lookup of its IU in the skid buffer in every case. The
review found that the sum of valid entries, intake operations and the
``op_ready`` flop never exceeds 54, so an allocation leaves at least two
entries free and the search a cycle ahead always finds one, and that a
limit of 55 would fail when an allocation and a free fall in one cycle with
54 entries held. It found no loop of waits through the unconditional hold:
the skid head waits only for response queue room, bank buffer room or a
reserved slot, and no commit frees any of them. The timing of the new term,
the modules outside the pipeline and start-up with unknown values were not
part of the review.

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - fix or reason for none
   * - R1: with ``rsp_ready`` held low and the response queue full, a lookup
       of IU X waits in the skid buffer, X's completion is held behind it,
       and the completions that follow queue behind the held commit until
       ``fbe_cpl_ready`` falls with none of the causes that the interface
       lists at the ports. The hold behaves the same way on release 1.5.
     - high (the stated port rule is untrue)
     - The hold is what keeps the lookup order, so the RTL stays. The
       interface rule gains a fourth cause, a response held at the port
       while a lookup older than a completion of its IU is unanswered, and
       ``test=cpl_hold`` builds the case on both queues (the port stayed low
       up to 299 cycles past the old window, and rose at most 7 cycles after
       the last such cycle). The window of 8 cycles rests on those eight
       cases, not on a proof, and the rule excuses a low port for as long as
       the lookup's response waits, which is looser than the cause.
   * - R2: the interface freed an entry when the response is queued, a cycle
       early, and stated the 54-entry bound in terms the ports cannot see.
     - low
     - The interface gives the cycle after, and an example that the ports
       show (54 misses accepted with ``axi_arready`` low).
   * - R3: a completion four or more cycles old can also wait behind a held
       commit, which the interface and the plan did not name.
     - low
     - Both name it.
   * - R4: the plan still described the wait limit, and the pipeline's
       comment on the hold leaves out the wait for a reserved slot, which is
       finite because a queued tag write drains in its own reserved slot.
     - low
     - The plan is rewritten. The comment was left as it is, because the
       laid-out RTL of release 1.6 carries it.

Faults found in release 1.4
---------------------------

These faults were found at the ports of release 1.4, after its layout. Each
has a directed run that fails on the release 1.4 RTL and passes on the RTL
of release 1.5, and, where a bad case exists, a patch in ``tests/cases/``
that brings the fault back and must fail the run.

.. list-table::
   :header-rows: 1

   * - case
     - severity
     - fix
     - test or run
   * - A DRAM controller that raises ``axi_awready`` and ``axi_wready`` only
       after a cycle with both valids high: the W beat waited for the AW
       transfer, so the map write hung (AXI4 write dependencies).
     - high
     - The W beat is loaded from the cycle after its AW is loaded, without
       waiting for ``axi_awready``.
     - ``test=axi_w_first``
   * - A completion accepted during a map base change committed with the old
       base, or with the new low half and the old high half.
     - high
     - ``fbe_cpl_ready`` needs ``CTRL.ENABLE``, so completions wait at the
       port until the engine is enabled again.
     - ``test=base_change``
   * - A core reset ended with a merge request from before it still valid
       at the port, which the back end later took as the new merge.
     - high
     - The drain waits for a valid merge request to be taken, and no new
       request is loaded while the core is not running.
     - ``test=reset_request``
   * - A register reset during a core reset's drain cleared the port valids
       and the queued map writes.
     - high
     - Only both resets low together for 128 cycles is a power-on clear.
     - ``test=reset_overlap``
   * - A lookup held behind another IU's ``WRITE`` short of a merge place or
       of bank room answered from a later commit of its IU.
     - medium
     - The commit hold no longer depends on the intake head's queue credits
       (room_wait below).
     - ``test=order_foreign``
   * - Hits of 6 to 31 cycles behind a ``WRITE`` refused for a merge place
       held for completions owed a follow-up, with ``fbe_req_ready`` high, and
       up to 68 cycles with it low (H5).
     - medium
     - A ``WRITE`` or ``UPDATE`` without its queue place becomes a match table
       waiter that replays when the place is there (room_wait), so it never
       waits in the intake.
     - ``test=hit_mixed``, ``make hit-bound-stall``
   * - 3,000 ``WRITE`` operations of one merge bank with their commits take
       two bank cycles per commit, where the requirements allow one.
     - medium
     - None within the four single-port record macros (doc/plan.rst, Merge
       records and bitmaps); listed in signoff/pending.
     - ``make write-rate`` (fails)
   * - ``scan_en`` was held constant in both modes, so its 2.5 ns budget was
       never timed.
     - medium
     - The shift mode leaves ``scan_en`` free, and its paths into the
       register block get the shift period.
     - sign-off's timing of the shift mode

Faults found in release 1.6
---------------------------

These were found at the ports and in the sign-off of release 1.6. The two
RTL faults have a directed run that fails on the release 1.6 RTL and passes
on the RTL of release 1.7, and a patch in ``tests/cases/`` that brings the
fault back and must fail the run.

.. list-table::
   :header-rows: 1

   * - case
     - severity
     - fix
     - test or run
   * - With ``CTRL.ENABLE`` at 0, a ``WRITE`` or ``UPDATE`` waiting for the
       merge slot of a merge held by the back end kept ``STATUS.IDLE`` at 0
       for good, since only the commit that the closed completion port holds
       back could release it, so the documented map base change hung.
     - high
     - ``STATUS.IDLE`` counts a parked match table (every entry waits for a
       merge slot, directly or behind one) as empty while ``CTRL.ENABLE`` is
       0. The completion port stays closed, so a merge finished during the
       change still commits into the new map.
     - ``test=base_change_wait``, ``test=base_change``
   * - ``WRITE`` operations over all four merge banks, whose IUs are written
       again while their merges are in flight, were refused at match and
       reserve for places that the five-place merge request queue kept for
       completions owed a follow-up, with ``fbe_req_ready`` high, and missed
       the write rate.
     - medium
     - The merge request queue holds nine requests (eight queued and one at
       the port).
     - ``test=write_four_banks``
   * - The placement's repair of the ``scan_en`` fanout left two scan
       enables on the port's own net, since ``buffer_ports`` leaves an input
       under case analysis alone, and the hold repair after the tree then put
       a hold buffer beside them. The sign-off command's port-buffer item
       failed.
     - medium
     - ``scan_en`` gets a port buffer of its own after ``buffer_ports``, and
       every signal port's net is marked dont-touch from then on, so no
       later repair puts a cell on it.
     - sign-off's electrical check, port buffers
