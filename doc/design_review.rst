Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, in ordinary operation, at limits, errors and
mode changes, and against the budgets, area and pin counts, which they
recomputed. They reported only faults that they could show with a failing
case (R1 to R19). A second review of the same kind, made by reading the plan
and the requirements, gave five more cases (S1 to S5). The fixes are in the
specification. Tests are runs of the testbench, the pipeline and message
models (``make model``) or flow runs. A row stays open until its test or run
exists and passes. The closed rows rest on the bench run ``llc_bank.tb1``
(all twelve runs pass, commit b438611) and on ``make model`` (both models
pass), except S5, whose fix for a full retire table rests on the bench runs
``ecc_tag`` and ``order`` of the whole runs ``llc_tag.s14`` (commit
c40d236) and ``llc_quad_eco.s4`` (commit 63da2bb).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A read copies line Y from home way 5 to the near way, and a write then
       marks only the near entry dirty. A later copy moves Y back to way 5,
       which stays clean, and a fill into way 5 drops Y without a writeback.
     - serious
     - A write to a near copy sets the home way's dirty bit as well as near
       dirty.
     - ``near`` (this sequence), pipeline model (no dirty line dropped)
     - closed
   * - R2
     - A partial write reads and merges before it writes, so a full-line
       write to the same line one cycle later landed first and was then
       overwritten with the older merged line. A near writeback followed by
       a full write, and a near read behind a near partial write, failed the
       same way.
     - serious
     - Every home and near write lands at T1 + 7 and every read samples at
       T1 + 3. A read or write that would come before a pending write to its
       (set, way) or (set, near) is squashed.
     - ``order``, pipeline model
     - closed
   * - R3
     - A copy wrote the near macros in the read slot of a near hit issued a
       few cycles later, and both the near hit and the operation behind it
       were replayed. With half the lookups hitting the near way the bank ran
       at about two thirds of a lookup per cycle (about 47 GB/s).
     - serious
     - A clean near hit whose near read slot is taken, or whose set has a
       copy in flight, reads its home way. Only a dirty near hit is squashed.
     - ``workload`` (throughput with copy-on-touch on and a mix of near and
       home hits)
     - closed
   * - R4
     - The dirty bit sat in the tag row, so every write hit on a clean line
       rewrote the row and emptied the next issue slot. A stream of such
       writes ran at about 35 GB/s.
     - serious
     - The dirty bits move to a 256 x 16 flip-flop array in the tag
       partition, read and written with the state word. Tag rows are written
       only by installs, scrubs and the sweep.
     - ``workload`` (full and partial write hits on clean lines)
     - closed
   * - R5
     - Each buffer has one 256-bit port, so a line costs four port cycles and
       fills and dirty evictions each run at most at one line per four
       cycles (17.6 GB/s), half the north link.
     - minor
     - A line register at each buffer serves the install of a fill that has
       just completed and the drain of a victim that has just arrived. The
       specification derives the miss bandwidth.
     - ``miss``
     - closed
   * - R6
     - Misses wait in the request queue, so with 16 of them waiting the port
       takes nothing and hits behind them stop.
     - minor
     - No change, because the requirements fix the queue at 16. The
       specification states that the line rate is a rate for hits and that
       at most 16 misses are outstanding.
     - ``miss`` (16 waiting misses, then hits)
     - closed
   * - R7
     - After a core reset in mid-traffic, a late fill for an old id was taken
       as the data of the new line that reused the id, a writeback cut
       between its beats joined the next line's first beat to the old
       address, and queued requests were dropped while the mesh stop still
       held their response slots.
     - serious
     - The mesh stop and the memory fabric share the core reset, so no
       transfer spans it. The testbench resets its mesh and memory models
       with the core domain.
     - ``reset_core`` (reset with fills and writebacks in flight, then a
       request in the first cycle after the reset)
     - closed
   * - R8
     - A stuck tag bit was found by every lookup of its set, scrubbed, and
       found again by the replay, until the queue filled and the port
       stopped.
     - serious
     - The scrub holds the corrected row with its set, and every operation
       of that set compares against it until the squashed operation's replay
       commits. A hard error is counted only when a replay after its own
       scrub finds an error again.
     - ``ecc_tag`` (a single-bit error injected on every read of one set,
       with traffic to that set and others)
     - closed
   * - R9
     - A double-bit error invalidated way 3 while the near entry pointed at
       way 3. A fill of another line into way 3 then gave near hits with the
       old line's data, or wrote it back under the new tag.
     - serious
     - A scrub that invalidates an entry also clears the near entry when its
       home way is that entry.
     - ``ecc_tag`` (double-bit error on a way with a near copy, then a fill
       into that way)
     - closed
   * - R10
     - A partial write encoded all eight words afresh, so a word with two
       flipped bits got matching check bits and later read as good, and a
       dirty victim carried no error mark north.
     - serious
     - A word that reads as uncorrectable and is not fully overwritten is
       stored with the poison pattern. ``fill_poison`` and ``wb_poison`` mark
       such words on the north port.
     - ``ecc_data`` (double-bit error, a partial write that leaves the word,
       a read, an eviction)
     - closed
   * - R11
     - A miss stepped the reuse counter and its replay after the fill stepped
       it again, so a streaming phase could flip copy-on-touch at every
       access. A threshold of +15 or -15 could lock the mode.
     - minor
     - Only a request's first committed lookup steps the counter, and the
       threshold takes -14 to +14 only.
     - ``reuse``
     - closed
   * - R12
     - The specification's macro powers give 298 mW over the 94 macros, and
       with about 140 mW of logic on about 0.28 mm2 one feed point per bump
       at a 50 um pitch gave an estimated 2.7% of drop at the top, against a
       share of 2.0%.
     - serious
     - Each bump feeds the M9 straps over its pad's footprint (about 1.3%
       estimated), and the 3% limit is shared as 0.75% in each partition and
       2.25% at the top.
     - IR drop by the sign-off command at each level: quadrant 0.60%
       (``llc_quad.s4``), tag partition 0.36% on both rails once each macro's
       clock buffer stands beside a strap (``llc_tag.s8``), top 1.07% on VDD
       and 1.22% on VSS with every partition's power counted
       (``llc_bank.s4``)
     - closed
   * - R13
     - The plan counted 1,750 vertical signals past the tag partition. The
       north read buses, the write bus and the victim bus make about 2,300,
       and with the tag partition's request and queue-data buses entering
       the lanes the demand reached about 3,500 against about 3,400 tracks.
     - serious (with pins facing the lanes)
     - The tag partition takes requests on its south edge and gives queue
       data on its north edge, and victim and near writeback data share one
       northbound bus. The count is 2,300.
     - global and detailed routing of the top, run b8: 0 router markers,
       0 unrouted nets
     - closed
   * - R14
     - The SRAMs block M1 to M4, so the quadrant's port wires reach the
       trunk-facing edge only on M2 and M4 through macro-free rows. Columns
       holding a whole way left an 18 um row, room for about 450 of the
       about 900 wires that had to cross it.
     - serious (for whole-way columns)
     - Macro columns no taller than two ``fakeram_256x128``, and a macro-free
       strip of at least 40 um along the pin end.
     - the quadrant's routing, run q34: 0 router violations, 0 unrouted
       nets
     - closed
   * - R15
     - The budgets gave the command path from the tag partition to a
       quadrant 409 ps in each partition and 500 ps of top wire, 1,318 ps in
       a 909 ps cycle.
     - minor
     - A path between partitions gives 25% of the period to each partition
       and 50% to the top, followed by one rebudget from flat timing.
     - flat timing run f1 and the rebudget of the partitions' ports
       (*Flat timing of the bank* in ``runs/``)
     - closed
   * - R16
     - The width came to 592 um before channels, and the tag partition at
       100 x 210 um was 72% full with its queue data.
     - minor
     - The first estimate is a 598 x 478 um bank with 214 x 234 um
       quadrants, a 170 um trunk and a 110 x 250 um tag partition, hold
       buffers counted, fixed at RTL freeze from measured areas.
     - outlines at RTL freeze: quadrant 214.272 x 241.92 um at 55.1%
       (run q34), tag partition 126.576 x 252.72 um at 63.8% (run t8), bank
       615.168 x 492.48 um
     - closed
   * - R17
     - About 206 AXI and scan pins needed more tracks than an 8 um channel
       has, and their long unbuffered nets came near the slew limit on M4.
     - minor
     - The west pins lie on M6 along the west edge and reach the trunk on
       M6 over the west quadrants.
     - the top's routing with the west pins, run b8: 0 router markers
     - closed
   * - R18
     - Eight chains per level gave about 1,500 flip-flops in a tag chain
       against 500 in a quadrant chain.
     - minor
     - The 48 chains are shared by flip-flop count (3 per quadrant, 20 in the
       tag partition, 16 at the top), none longer than about 1,000.
     - ``make quad-scan``, ``tag-scan`` and ``bank-scan``: every chain shifts,
       the longest 969 (quadrant), 924 (tag partition) and 980 (top)
       flip-flops
     - closed
   * - R19
     - The locked cell counts of 90,000, 80,000 and 70,000 were read as the
       planned sizes, twice the estimates.
     - no fault
     - No change. The locked counts are ceilings at twice each estimate,
       because synthesis settings alone move a count by half, and the
       planned sizes stay 45,000, 40,000 and 35,000.
     - none
     - closed
   * - S1
     - A partial write to a line with a clean near copy, whose near read
       slot is taken by a copy, was served from the home way like a read.
       The home way took the write while the near copy stayed valid and
       clean, and the next read returned the old data from the near way.
     - serious
     - Only reads are served from the home way. A write to a near copy is
       squashed whenever a near slot it needs is taken or a copy of its line
       is in flight, whether the copy is clean or dirty.
     - ``near``, pipeline model
     - closed
   * - S2
     - The write bus had no poison bits, so an install of a fill with
       ``fill_poison`` set, or a dirty near line with an uncorrectable word
       written home, stored the word with valid check bits. It then read as
       good and left with ``wb_poison`` low.
     - serious
     - The write bus carries eight poison bits (``wr_poison``) to the
       quadrants and the near way, and a marked word is stored with the
       poison pattern.
     - ``ecc_data`` (a poisoned fill read and evicted, and a dirty near line
       with an uncorrectable word written home)
     - closed
   * - S3
     - The plan fixed the merge source only for the quadrant. A near merge
       built like it would encode a corrected single-bit error again as data,
       and the late change to the quadrant would not reach it.
     - serious
     - The near merge takes corrected words from the first RTL. Only the
       quadrant merge starts with raw words.
     - ``ecc_data`` (a partial write to a near line with an injected
       single-bit error)
     - closed
   * - S4
     - Sets 2k and 2k+1 share a word of the state array. A lookup in T0 read
       the word that the lookup ahead of it wrote in the same cycle, and the
       bypass, which compared sets, let the undefined read through.
     - serious
     - The bypass compares word addresses (``set >> 1``) and forwards the
       whole 64-bit word with the new half merged. The register file model
       returns unknown data for such a read, so a missed bypass shows in
       simulation.
     - ``near`` (back-to-back lookups to sets 2k and 2k+1), pipeline model
     - closed
   * - S5
     - A tag entry with two stuck bits was invalidated by its scrub, chosen
       again by the next install because invalid ways go first, and found
       bad again by the replay, so the request never completed.
     - serious
     - Uncorrectable entries are retired in a table of eight (set, way). A
       retired way reads as invalid without a scrub and is never a victim
       until a core reset. A ninth such entry is invalidated and logged but
       not retired. An install keeps away from every way that its own reads
       found uncorrectable and from every way that the scrub whose row it
       compares against found uncorrectable, so the line goes into another
       way while other requests to the set go on.
     - ``ecc_tag`` (``stuck_entry_full_table``, ``stuck_entry_busy_set``),
       ``order`` (``woken_replay_hits``)
     - closed
