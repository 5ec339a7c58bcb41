Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. A second review of the plan
followed with six more cases. Each row gives the failing case, its severity,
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
