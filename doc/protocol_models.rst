Protocol models
===============

The engine's correctness rests on a few ordering rules: one merge in flight per
IU and per merge slot, commits in per-IU order, fills that never return an
address older than a commit, and a read bypass on every buffered write. We
check these rules with two Murphi models, which are in ``model/murphi`` and
run with rumur.

``l2p_messages.m`` describes the protocol in messages. Each step is one
message or one decision of the engine, and a message that arrives in a state
that does not expect it stops the check with an error. ``l2p_pipeline.m``
describes the lookup and commit pipeline one clock cycle per step, with the
match table, the record bank and its write buffer, the tag set and its write
buffer, the fill unit and the completion journal.

Both models use the smallest set of IUs at which requests collide. IU 0 and
IU 1 share merge slot 0 (same IU[9:0], so also the same cache set and the
same word of a line). IU 2 shares line 0 with IU 0 and has a slot of its
own. Addresses are version numbers per IU, so a stale address is simply a
smaller number than the latest committed one.

Message model
-------------

The engine side holds the two merge records (state free, in flight or
committed, IU, 2-bit sequence, address, collected flag), the two lines of the
set with their words, one fill per line with the count of map writes it
waits for, the write-through journal and the ``armed`` flag. Each IU has at
most one open operation, which waits on a fill, on the slot, on a fill before
a displacement, or behind another IU's claim on the slot. The DRAM side
applies map writes in journal order and returns write responses and read
data as separate messages. The flash back end holds every merge request and
completes them in any order. It may send one completion twice, and the
merges it holds at a core reset complete afterwards as stale completions.

A core reset stops the intake, drains the write-through journal, waits for
every write response and for the read data of fills already issued, and then
clears the records, the tags and the fills. Merges are not armed again until
the back end holds no merge from before the reset, which is the firmware's
side of the rule. Lines may be evicted at any step, standing in for fills of
other lines of the set.

Writes and updates are counted per IU (IU 0 two, IU 1 three, IU 2 none).
Lookups are unlimited. There is one core reset and one duplicate completion.

Pipeline model
--------------

Each step is one clock edge. In one step the environment may offer an
operation at the intake, a completion at the flash port and read data for one
fill. The model contains the two-entry intake skid buffer, a match table of
three entries with their age order and wait states, stages 2 and 3 with what
they read, record bank 0 with a two-entry write buffer, the tag and data line
of one way with a one-entry tag write buffer, the fill unit and a completion
journal of three entries. Completions of other IUs in bank 0 appear as
foreign commits that take a commit slot and a buffer entry.

Stage 1 takes, in order of priority, the second slot of a two-slot
operation, the oldest commit, a fill install, the oldest released waiter and
then the next new operation. A WRITE, an UPDATE and a fill install each take
two slots, and the second reads no macro. A macro's write buffer drains one
entry in every cycle whose stage-1 item does not read that macro. Both
buffers are compared when stage 2 captures the read data, and the write that
leaves stage 3 in the same cycle is forwarded into that capture.

The RTL has since grown a fourth stage that does the macro writes, and its
bank buffers have three slots. The model still has three stages and a
two-entry buffer, so it does not cover the extra cycle between the decision
and the write. The RTL resolves both buffers and the stage-4 write at the
stage-2 capture, as the model requires, but the extra cycle is checked only by
the testbench's runs.

The main run has IU 0 with two operations (one of them a WRITE or UPDATE),
IU 1 with one, IU 2 with one lookup and two foreign commits. A second run
(``l2p_pipeline_followup``) gives IU 0 three operations with two writes, so
that writes are collected and sent as follow-up merges, and drops IU 2.

Properties
----------

.. list-table::
   :header-rows: 1

   * - kind
     - property
     - model
   * - ownership
     - at most one merge at the back end per slot, and it is the one its record holds in flight
     - messages, pipeline (asserted when a merge starts)
   * - ownership
     - a completion commits only the merge in flight (no stale or duplicate completion commits)
     - messages, pipeline
   * - data
     - a lookup from the record or the cache returns the latest address (messages), and never an address older than a commit whose completion was accepted 6 or more cycles before it, nor older than an earlier lookup (pipeline)
     - both
   * - data
     - a line in the cache holds the latest address of every IU whose record does not hold it
     - messages
   * - data
     - every committed address is in DRAM or queued in the write-through journal
     - messages
   * - data
     - no fill is started for a line that is present or being installed, and no line is installed twice
     - both
   * - order
     - commits of one IU in order (messages), and every merge request, first or follow-up, carries the latest address (both)
     - both
   * - order
     - an operation waiting for a slot is passed by at most one follow-up merge of the other IU
     - both
   * - deadlock
     - from every reachable state the engine can return to idle with every operation answered, every completion committed and DRAM up to date (rumur ``liveness``)
     - both
   * - deadlock
     - no state without a successor (stuttering states count as deadlock in the message model)
     - both

Results
-------

These are the figures of a ``make model`` run on 4 threads, with all fixes
in. The times vary by some tens of seconds with the load on the machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - ``l2p_messages``
     - no error
     - 3,597,623
     - 19,692,300
     - 133
   * - ``l2p_pipeline``
     - no error
     - 1,033,301
     - 2,805,670
     - 100
   * - ``l2p_pipeline_followup``
     - no error
     - 1,591,930
     - 3,987,404
     - 132

About nine tenths of the pipeline time goes into the liveness check.

Running the models
------------------

``make model`` builds each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. It fails when a model
reports an error or runs out of time. It is not part of CI and takes about
seven minutes. ``make model-counterexamples`` takes one fix out at a time, as
listed below, and fails unless each of those runs finds its error. The
targets are in ``model/murphi/model.mk`` and write into ``build/murphi``.

Decisions
---------

The plan and the interface left these points open, and the models use the
choices below. The merge and commit RTL must make the same choices, or
others that the models show to be as safe.

#. The record bank's read bypass is taken when stage 2 captures the read
   data, against the whole write buffer plus the row that stage 3 writes in
   that cycle. A bypass in stage 3 alone, or at the capture without the
   stage-3 row, fails (see P1 and P2).
#. The tag write buffer is compared at the same point. The forward of the
   stage-3 tag write is not needed, because every tag writer takes two slots
   and the slot behind it is its own second slot, but the model keeps it.
#. A fill install takes two intake slots, like a WRITE. It reads the tag word
   in the first slot to choose the victim and writes tag and data line
   through the one-entry tag write buffer. With every tag writer taking two
   slots, that buffer can never overflow.
#. A commit, WRITE or UPDATE of bank 0 enters stage 1 only if the buffer
   entries, the row leaving stage 3 and a bank-0 write in stage 2 leave room
   for one more. Otherwise the cycle is stolen and no macro is read.
#. Commits have priority over fill installs, released waiters and new
   operations in stage 1. The 6-cycle visibility follows from this order and
   not from a fixed commit latency. Stolen cycles delay a commit while its
   bank's buffer is full, but no later operation can enter stage 1 in the
   meantime. The rule holds as long as a completion accepted in cycle t can
   enter stage 1 by cycle t+7. The model uses t+2 (journal write, then
   journal read).
#. An operation claims its slot the first time it waits for it, either
   because another IU's merge is in flight or because a displacement waits
   for a fill. It keeps the claim until it is answered, including while it
   is released and waiting to replay and while it waits for a fill of its
   own line. A WRITE or UPDATE of the other IU waits behind the claim. If
   the claim lasts only while the operation waits, the other IU can take
   the slot in the cycle between release and replay (see M6).
#. Waiters on an IU replay when no older entry of that IU remains. Slot
   waiters are released by the commit that leaves the record committed (not
   by one that sends a follow-up), and fill and displacement waiters by the
   install of their line. Released waiters replay oldest first.
#. An operation that goes to a wait state in stage 1 still uses its read
   slot, so no buffer drains in that cycle.
#. "No fill of a line that is present or being installed" is judged on what
   stage 3 sees (array, tag write buffer and the tag write leaving stage 3).
   A line that a buffered install is about to evict counts as absent.
#. A duplicate completion is assumed to reach the engine before its slot has
   started four more merges. After that its 2-bit sequence matches again.

Counterexamples
---------------

Each scenario below was found by the model with its fix taken out. They are
the directed tests for the merge and commit units. In them, A and B share a
slot and C shares A's line, and v0 is the address that firmware put in DRAM.

.. list-table::
   :header-rows: 1

   * - id
     - trace
     - broken property
     - fix
   * - M1
     - LOOKUP C misses and starts a fill of A's line. UPDATE A commits v1, with its map write still queued. UPDATE B displaces A while the fill is in flight. The fill installs A = v0, and LOOKUP A returns v0.
     - cache holds the latest address
     - a displacement waits for a fill of the displaced IU's line
   * - M2
     - LOOKUP B fills B's line with v0. UPDATE B commits v1 in the record. UPDATE A displaces B, and LOOKUP B hits v0.
     - cache holds the latest address
     - a displacement invalidates the displaced IU's line
   * - M3
     - UPDATE B (v1) is queued, UPDATE A displaces B, and LOOKUP B misses. Its fill read is served before B's map write lands and returns v0.
     - cache holds the latest address
     - the fill read waits for the write responses counted at the miss
   * - M4
     - UPDATE A is queued in the write-through journal when a core reset clears the journal. DRAM keeps v0.
     - no committed address is lost
     - drain before the clear pass
   * - M5
     - WRITE B starts merge (B, 1). A core reset restarts the sequence at 0, and later WRITE B starts (B, 1) again. The completion from before the reset commits.
     - only the merge in flight commits
     - ``armed`` flag
   * - M6
     - WRITE B merges and WRITE A waits for the slot. B commits, and A is released but not yet replayed. WRITE B then takes the committed slot, A waits again, WRITE B is collected and B's follow-up passes A a second time.
     - slot waiter passed at most once
     - claim held until the operation is answered
   * - M7
     - The completion of (A, 1) is sent twice. B then runs merges 2, 3 and 0 and A starts (A, 1) again, so the copy commits.
     - only the merge in flight commits
     - none in the engine, a limit on the back end (open question 1)
   * - P1
     - WRITE A starts a merge in stage 3 while UPDATE B reads the record array in stage 1. B's second slot drains the buffer, so B's stage-3 compare finds nothing and B takes the slot. A's completion then matches nothing.
     - one merge per slot, only the merge in flight commits
     - bypass at the stage-2 capture
   * - P2
     - The commit of B is in stage 3 while WRITE A captures in stage 2. A sees B in flight and goes to wait for the slot after the commit has already released the waiters.
     - liveness
     - forward the stage-3 row into the capture
   * - P3
     - A fill install writes the tag buffer in the cycle in which LOOKUP A reads the tags. The buffer drains in the next idle cycle, so the lookup misses in stage 3 and starts a second fill of the line.
     - no fill of a present line
     - tag bypass at the stage-2 capture
   * - P4
     - M1 cycle by cycle. IU 2's lookup starts the fill, the commit of A and the displacement by WRITE B follow, and the install lands after them.
     - lookup older than visible
     - as M1
   * - P5
     - M2 cycle by cycle. WRITE A merges and commits v1, UPDATE B displaces A while A's line is present, and LOOKUP A hits v0.
     - lookup older than visible
     - as M2
   * - P6
     - The journal latency is raised to 8 cycles. A lookup accepted 6 cycles after the completion reaches stage 1 before the commit and returns the old address.
     - 6-cycle visibility
     - commit in stage 1 by t+7

Stage-1 model
-------------

``model/stage1/stage1_model.py`` is a cycle model in Python of stage 1 and
what feeds it: the port register and skid buffer with the ``op_ready`` rule,
the slot choice with the reserved slots and the tag write buffer of
``l2p_pipe``, and the completion port, journal read-ahead and commit queue of
``l2p_commit``. Operations are lookups and ``WRITE`` or ``UPDATE`` operations
that do or do not displace a line, of a watched IU or of an IU of their own.
Up to four installs and two replays can be pending, and a commit-stall input
stands for any cycle that a commit loses. One merge bank (B) is modelled with
its record write buffer: each slot of a commit or write of bank B holds a
place from stage 2 on, stage 4 leaves an entry, one entry drains in a cycle
in which stage 1 does not read the bank, and a commit short of room steals
the bank. The other banks always have room. A level stands for the journal
places claimed above 121, moved by -1 to +2 a cycle by the environment, since
one ``UPDATE`` issued and one completion are the most it can grow by, and
every ``WRITE`` or ``UPDATE`` of the model is refused at the level that
refuses an ``UPDATE``. It runs the
stage-1 rules from before the intake rules ("former") and the rules as built
(doc/plan.rst, Operation), and visits every reachable state of each search.
In every cycle it checks that each hit issues within 2 cycles of acceptance
(a response within 5), that a lookup accepted 6 or more cycles after a
completion of its IU issues after that commit, that no install or replay
waits more than 40 cycles, and that the tag write buffer never overflows.
The intake half of rule 4 is built as the counter of ``l2p_commit``, and
every visited state also checks it against the completions' ages. Periodic
streams with completions every 5 or 8 cycles and installs every 20 or 50
cycles check the rates, counting three intake cycles for each install as the
interface allows.

``make stage1-model`` (one thread, about 5 minutes) gives these results:

.. list-table::
   :header-rows: 1

   * - search or case
     - former rules
     - rules as built
   * - two displacing writes among hits in every cycle
     - 6 cycles
     - 4 cycles
   * - two installs among hits in every cycle
     - 6 cycles
     - 5 cycles
   * - operations, installs and replays
     - 6-cycle hit
     - pass, 594,856 states, installs wait up to 8 cycles and replays 16
   * - lookups every cycle, 2 completions, 4 installs, 1 replay
     - 6-cycle hit
     - pass, 164,866 states, replays wait up to 32 cycles
   * - lookups, 1 completion, commit stalls, install and replay
     - 6-cycle hit
     - pass, 210,417 states
   * - lookups of X and O, 1 completion, commit stalls
     - a lookup accepted 6 cycles after a completion passes its commit
     - pass, 5,246 states

The same run repeats the four room searches with rule 5 taken out, and each
of them then finds a 6-cycle hit:

.. list-table::
   :header-rows: 1

   * - room search
     - without rule 5
     - rules as built
   * - operations of bank B and other banks, 2 completions of bank B
     - 6-cycle hit
     - pass, 12,792 states
   * - operations of bank B, 1 completion, replays of bank B
     - 6-cycle hit
     - pass, 265,110 states, replays wait up to 17 cycles
   * - lookups and writes, journal filling
     - 6-cycle hit
     - pass, 950 states
   * - lookups and writes of bank B, journal filling, 1 completion
     - 6-cycle hit
     - pass, 10,032 states

The first two searches also found, before the steal exception was built,
that a commit's bank steal took a second slot from a lookup of its bank (a
skid head, and a fresh lookup that then met a reserved slot). The rate
streams include writes all to bank B, which meet the rates as built. With
the first form of rule 5, which held ``op_ready`` low until the intake had
been seen empty for a cycle, a write stream to bank B with a completion every
5 cycles and an install every 20 fell 150 cycles short in 3,000.

``make stage1-model-ablations`` takes each rule out alone, and each must
then fail a search. Rule 3 (``source_passed``) is needed for no bound since
the 8-cycle hold counts while any install or replay waits, and it shortens
their waits, so it is judged on the search with operations, installs and
replays with waits bounded at 16 cycles. Without it a replay waits 19.

The model was checked against the RTL once. The offered stream of ``make
hit-bound`` was fed to the model, and its reserved slots, the cycles with
``op_ready`` low and the issue cycle of every hit were compared cycle by cycle
with a trace of the RTL in the four cases of that run (cycles 552 to 998).
They agree in every cycle, and the former rules differ from the same trace
in 20 cycles. The comparison script is not kept.

The model leaves out the other credit stalls (response queue, merge request
queue and a full match table), record writes that combine in the bank buffer
(each one takes its own place, which can only make room shorter), waiting
operations of the watched IU and their replay order, resets, the engine
clock gate, and one install arrival per cycle at most. The pipeline model
(Murphi) keeps the former stage-1 order, in which a commit goes ahead of
every intake operation.

What the models leave out
-------------------------

The message model keeps one open operation per IU, so serialization on one
IU is checked only in the pipeline model. A completion commits at once when
it is accepted, merge requests reach the back end at once, and a map write
goes from the journal into DRAM in one step. The pending mask is reduced to a
collected flag, so the ``pending`` field of responses is not checked. IU 2
never writes, because writes on its slot repeat what slot 0 already does and
cost four times the states. With two IUs per slot, the order among several
waiters of one slot is not checked. There are no AXI error responses, no
register domain (the configuration copy is part of the clear pass) and no
response back-pressure. The model allows one core reset and one duplicate
completion.

The pipeline model has one way per set, so a second copy of a line shows up
as a second fill or a second install of the line rather than as two ways with
one tag. Bank 0 has one row of our own, other rows appear only as foreign
commits, and bank 1 is not modelled. Fill data is the map as it was at the
miss, which is the oldest value the message model allows. Resets, arming,
duplicates, the write-through journal and the eight kept match-table entries
are left out, and the response port always accepts. IU 1 has one operation,
so slot-waiter starvation is checked only in the message model. Liveness in
both models means that idle can be reached from every state (rumur's
``liveness``). A waiter that the environment starves forever, for example by
evicting its line before every replay, is not reported.

A journal latency of 7 cycles was explored without a safety error, but its
liveness check did not finish within 300 s, so it is not part of the runs.

Open questions
--------------

#. The interface says that a second completion for one merge is dropped.
   With a 2-bit sequence this holds only while the slot has started fewer
   than four merges since the first completion. The interface should give
   this limit to the flash back end, or the sequence needs more bits.
#. The interface's ordering table says that a WRITE or UPDATE of Y waits
   while X waits for the slot. The models need "until X is answered"
   (decision 6), so the row should say so.
#. The plan's figure of a commit within 4 cycles cannot be kept when many
   completions of one bank arrive back to back. Each commit needs a read and
   a write of the single-port bank, so such a run is served at one commit in
   two cycles at best. This follows from the macro and was not run in the
   model, which has at most three commits queued. Visibility still holds by
   order, and the interface promises only the 6-cycle visibility, so we
   suggest that the plan state the t+7 rule in place of the 4-cycle figure.
