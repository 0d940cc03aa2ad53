Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, working concrete cases through it. Each row gives
the failing case, its severity, the fix taken into the specification, and the
test or run that covers it. A row whose test is not yet in place says so.
Rows 31 to 37 come from the same kind of review of the busy and maintenance
rules after they were changed, rows 38 to 41 from one of the tail split, and
rows 42 to 46 from one of merges that run while inserts are in flight, and
rows 47 to 52 from one of the split that writes one word and the merge scan
that runs at every occupancy, each working from the requirements and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With requests only on a four-cycle frame, ``deq_ready`` rising one cycle after the frame's issue cycle gives ``deq_valid`` 13 cycles later, and a held slot adds four more, against a limit of 11.
     - serious
     - A request is issued in the first cycle with ``deq_ready`` high once four cycles have passed since the previous one. Busy never holds a request.
     - testbench run ``phases`` (``deq_ready`` rising in every phase), and the goal on ``bench_max_deq_latency_cycles`` over all runs
   * - 2
     - With request ``k`` eight cycles after ``k - 1``, the outcome of ``k - 1`` arrives during the search of ``k``, so a bank that samples it only in the planned cycle releases a taken entry twice or drops a live one.
     - serious
     - The outcome is kept in a register until the next select has used it.
     - pipeline model (spacings 4 to 12), random ``deq_ready`` in the testbench
   * - 3
     - The busiest slot used four memory accesses, so a move, split or merge needed five to seven, the write buffer filled, and one held slot fails the rate of 225 M/s.
     - serious
     - Extracts clear a mask bit and take no access, moves are dropped, a full sublist splits, merges run only below four free sublists, busy holds only inserts.
     - testbench runs ``workload`` (stall counter 0, both rates at least 225 M/s), ``one_bank`` and ``full``
   * - 4
     - An insert into the sublist of an unresolved candidate moved the entry, so the commit removed the wrong entry, a flow was returned twice, or a write-back from an old copy erased a newer entry.
     - serious
     - The commit only clears a mask bit, and every write to that sublist before the outcome updates the held record.
     - pipeline model, bank-level testbench with inserts into the held sublist
   * - 5
     - Enqueues of flows 6 and 7 in consecutive slots share word 3, and the second write restores the first flow's old tags. An APB weight write between a read and its write-back is lost the same way.
     - serious
     - Enqueue and APB writes share one read-modify-write path that forwards on the word address.
     - testbench run ``pairs`` (flows ``2n`` and ``2n+1`` back to back with APB writes between)
   * - 6
     - A shaped flow waiting 10 us while ``V`` rises by 2^17 compares as later than every new rank, and eligible entries waiting 2^18 time units read as not eligible.
     - serious
     - Live ranks are kept within 2^17 of the rank window's lower edge, new eligibility times at most 2^17 ahead, old eligibility times raised by the scrub, records of released flows restart from ``V`` and ``T`` (case 18). Units and ranges are derived in the interface.
     - testbench run ``windows`` (tags across the window edges, a long ``deq_ready`` stall)
   * - 7
     - Repeated enqueues of one backlogged flow add entries and push its tags ahead.
     - minor
     - None. A duplicate is a defined second entry and the capacity limit keeps every structure safe.
     - testbench run ``duplicates``
   * - 8
     - After one access, a reset of the APB domain alone cleared its toggle, and the main domain saw an edge and performed an access from reset values. A reset of the main domain alone replayed the last write.
     - serious
     - A four-phase level handshake whose idle state is the reset state of both sides, each side idle while it sees the other in reset.
     - testbench reset runs (each domain alone in mid-access, an access in the first cycle after each reset)
   * - 9
     - ``enq_ready`` is a register with synchronous reset, so when ``rst_n`` falls mid-cycle it stays high for one edge and an enqueue is accepted while the logic resets. The same holds for ``apb_pready``.
     - minor
     - Both are gated by the asynchronously asserted synchronizer output.
     - testbench reset run with ``rst_n`` asserted mid-cycle while ``enq_valid`` is high
   * - 10
     - A dedicated latency run showing 13 cycles would pass a limit bound to the workload run alone.
     - minor
     - The limit binds ``bench_max_deq_latency_cycles``, the maximum over all runs.
     - every testbench run prints ``deq_latency_cycles``
   * - 11
     - The sign-off ceiling allows 1.5 times ``cells``, so a bank of 75,000 cells would pass.
     - minor
     - None. The locked value is a ceiling; the planned sizes stay in the specification and ``SUBLISTS`` is set at the first synthesis to come nearest them.
     - first synthesis cell count, recorded in the run records
   * - 12
     - Clock, reset and test ports had no port entry, so the constraint check would fail a correct design.
     - minor
     - A final catch-all entry gives every port its driver and load.
     - ``signoff run --early`` on each level in CI
   * - 13
     - Scan flops, descriptor array, held word and write buffer need about 3,990 um2 of cells, which is 54% of the 7,395 um2 left in a 112 um bank before repair adds 8 to 24%.
     - serious
     - The bank is about 120 um square and the L about 428 x 268 um, both derived again from the first synthesis.
     - utilization of the first placed bank, in the run records
   * - 14
     - The up link had no field for split and merge events, so their counters could not be kept.
     - minor
     - Two event bits on the up link.
     - workload run reads ``SPLIT_COUNT`` and ``MERGE_COUNT``
   * - 15
     - The head of a sublist can be ineligible while a later entry of it is eligible.
     - minor
     - The select returns the first eligible entry.
     - bank-level testbench, ``windows`` run
   * - 16
     - A split of (5, 16, 16) into (5, 8, 9, 16) left a pair of 13 under the move rule, breaking the pair invariant.
     - minor
     - Moves are dropped. The free-sublist guarantee rests on merging below four free sublists, since with 48 sublists and at most 384 entries a bank with no free sublist, or with one, always has two neighbours holding 16 or fewer together (24 or 23 disjoint pairs of 17 would need 408 or 391 entries).
     - ``full`` run and the bank-level testbench at capacity

Second review
-------------

A second reading of the plan worked six more cases. The rows give the
current state of each; those still open stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - A new rank below the oldest live rank is either raised to it, which releases it after a flow of higher tag, or kept, which can put a live rank more than 2^17 from another and break the modular order.
     - serious
     - The window's lower edge is the earliest of ``V``, the banks' minimum-rank reports and the ranks of inserts not yet in a report, so a new rank is never raised, the edge never decreases, and every live rank stays within 2^17 of every other. Fixed.
     - ``edges`` run (a new rank between ``V`` and the oldest live rank, then a flow at the upper edge) and ``windows`` run
   * - 18
     - A flow idle for almost a whole wrap of ``T`` or ``V`` finds its old tags inside the window again and is shaped or ranked from them.
     - serious
     - A release map of one bit a flow marks a record old once the flow is released, and an old record restarts from ``V`` and ``T``. A sweep of the records was rejected, because ``V`` can pass 2^17 in a few releases of long segments at high weight, faster than any sweep of 2,048 records. A duplicate still compares its stored ``E`` modulo 2^19, which the interface states. Fixed.
     - ``wrap`` run (an idle flow across almost a whole wrap of ``V`` and of ``T``) and the cutoff cases of the ``edges`` run
   * - 19
     - Repeated enqueues of one flow push its eligibility time past half range, so it compares as past and is released at once.
     - serious
     - A new eligibility time is limited to 2^17 - 1 cycles after ``T``, so it never reaches half range. The limit loosens the shaping of such a flow instead of bypassing it.
     - ``duplicates`` run, and the ``windows`` run, which clamps one flow's ``E`` twice and checks that the record ahead of ``T`` is kept
   * - 20
     - An insert and a dequeue request need one down link in the same cycle, and a delayed insert becomes visible one cycle late.
     - serious
     - The insert goes one cycle later with ``dn_late`` set, and the bank delays inserts without it by one cycle, so every insert becomes visible at the same distance.
     - ``edges`` run (a request due in the cycle of an insert, then requests at ``a + 12``, ``a + 13``, ``a + 16``, ``a + 17`` and ``a + 20``), and the ``phases`` and ``workload`` runs
   * - 21
     - A bank that runs out of free sublists raises busy only after the insert that needs a split was accepted, and that insert then misses its visibility time.
     - serious
     - A bank reports busy while four or fewer sublists are free, the most inserts the top can still send after busy rises, and merges start at eight free. Every accepted insert then finds a free sublist and is seen at its stated time. Fixed without a new link field.
     - ``crowd`` run (its ``unavoidable_busy`` phase: 22 splits into one bank with 22 full sublists, busy at 44 used sublists, every held enqueue accepted once the inserts in flight complete), and the bank bench's ``capacity`` and ``sublists`` runs
   * - 22
     - Equal clamped ranks resolved to the lower bank index let bank 0 win every tie and starve the other banks while the oldest flow waits.
     - minor
     - Equal ranks in different banks go to the first bank after the last winner; within a bank they stay in arrival order, and the reference model places entries as the top does. Fixed.
     - ``edges`` run (equal and clamped ranks at full rate, checking that banks 1 to 3 are served)

Release map review
------------------

The release map and the old-record rule changed the architecture after the
reviews above, so they were reviewed the same way: one reader with only the
requirements, the specification and the interface document worked concrete
cases through them and stopped at five serious faults. Each serious case
became a testbench case, run against the RTL and the model and, to show that
it bites, against a copy of the RTL with the matching fault put in by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Flow 5 holds ``X1`` (rank 100) and a duplicate ``X2`` (200); a request releases ``X1``, and the next enqueue of flow 5 restarts from ``V`` = 100 and ranks 200, tying its own pending ``X2``, so a flow with a duplicate gets twice its weight. The table of meeting requests said that the second of two enqueues four cycles apart always uses the first one's tags.
     - serious
     - No change to the design: a duplicate is outside the traffic manager's contract (case 7), and the rule is stated and predicted by the model. The table row now names the exception.
     - ``edges`` run: flow 1759 released 4, 5 and 12 cycles before its third enqueue, and a second enqueue four cycles after the first with releases at 0, 1, 3, 4 and 5 cycles before it; the bench fails a copy without the same-cycle release bypass
   * - 24
     - The enqueue table lists ``max(V, F)`` at ``a + 3``, which would count only releases by requests up to ``a - 6``, while the interface counts those up to ``a - 4``.
     - serious
     - The RTL compares ``V`` at ``a + 5`` and counts releases up to ``a - 4``, as the interface states; the specification's table now shows the compare there.
     - ``edges`` run: a releasing request swept over ``a - 8`` to ``a - 2`` around a duplicate and around an old record, with an entry ranked between the two outcomes (14 cases); a copy that reads ``V`` one edge late fails
   * - 25
     - A rate of 16,384 and a length of 8,192 give a step of 2^19, which modulo 2^19 leaves the entry eligible at once, and the documents did not say which way the window limit is taken.
     - serious
     - The limit is taken on the exact sum, which the RTL already did; the interface now says so, and that rates up to 2,048 stay below 2^17.
     - ``windows`` run: rates 2,048, 8,192, 16,384 and 65,535 with lengths 8,192 and 16,383, and the same in the ``wrap`` run to their release; a copy that limits the sum modulo 2^19 fails
   * - 26
     - With ranks near the upper edge, a duplicate enqueued about eight cycles after the oldest entry's release is clamped by the RTL, whose lower edge still holds the released rank, but not by the model, which takes the exact oldest live rank, so the release order differs.
     - serious
     - The lower edge now has a fixed rule: a released entry's rank counts for the enqueues accepted up to 15 cycles after its request, held in three release slots in the top until every report shows the release, and the model applies the same rule, so the lag of a report no longer shows.
     - ``window_edge`` run at lags 4 to 24 (the rule's boundary lies between 15 and 16, where the new rank changes), and the ``edges`` run, which includes it at lags 15 and 16
   * - 27
     - An APB write of a weight or rate to a flow never enqueued could make its record valid with ``F`` = 0 and ``E`` = 0, which after a wrap of ``V`` or ``T`` read as later than every tag.
     - serious
     - No change to the design: such writes leave valid, ``F`` and ``E`` as they were, which the interface now states.
     - ``wrap`` run: flow 808 written at the start and first enqueued after ``V`` and ``T`` have wrapped; a copy whose rate write sets valid fails
   * - 28
     - A stored ``E`` of a duplicate reads as later once ``T`` has passed it by 2^18.
     - minor
     - No change: stated in the interface; the scrub keeps held entries eligible.
     - ``windows`` run
   * - 29
     - No outcome was given for an APB read of a flow's tags while that flow, or its word partner, is being enqueued.
     - minor
     - No change to the design: a read returns the record as it stands after one main-clock edge within the access, and an enqueue accepted at ``a`` shows in it from ``a + 5``, as the interface states.
     - not covered
   * - 30
     - The map's 64 groups reset behind clock gates.
     - minor
     - None needed: each group's enable includes the reset, as the specification states.
     - ``resets`` run
   * - 31
     - A reclaim that could not write went idle and was taken again, so it tried every second edge. With one insert every four cycles only one edge in four is open to it, and with requests issued two cycles after each enqueue's acceptance every try fell on a closed edge, so a bank taking every insert filled with empty sublists and turned busy below capacity, and the pending reclaim kept the scrub from examining.
     - serious
     - A reclaim waits in its commit and writes at the first open edge, following the splits meanwhile, and gives up only when its descriptor takes an entry or after 63 cycles.
     - not covered: no run sets the request phase; a probe with every insert into one bank held 225.02 M/s
   * - 32
     - The text guarded merge and reclaim writes only against inserts between their read and completion, so an insert whose read was pushed to ``E + 4`` by a request could have its target merged away at ``E + 4`` and write its word into the wrong descriptor.
     - serious
     - The specification now guards every insert from the end of its search to its completion, which the RTL already did.
     - the bank bench's merge edge check (search, completion and word edges of every insert); the target guard itself is not visible at the ports
   * - 33
     - Merges and compactions start only while no insert is in flight, so a bank that takes every insert merges nothing: a rising-rank stream into one bank of 48 sublists turned it busy at 353 entries, and shaped streams sooner.
     - serious
     - A full last sublist that an insert passes keeps its 16 entries and the new one opens a sublist of its own (tail split), so rising ranks leave full sublists. Merges and compactions keep their word in the write buffer's last slot instead of the engine's word register, so they run while inserts are in flight. A run of splits that books the whole sublist port is left (row 42).
     - ``rising_stream``, ``ceiling_stream`` (rising ranks below one higher entry) and ``onebank_shaped`` (shaped flows at 85% of one bank's limit) runs, each at 225.02 M/s with no stall; the bank's ``tail_stream`` and ``stream_merge``
   * - 34
     - A request's held candidate in the only mergeable pair protects it, so a busy bank can wait thousands of cycles while other banks win the picks.
     - minor
     - None yet; the specification lists the case.
     - not covered
   * - 35
     - At 49 sublists a bank holding exactly its limit of 392 entries can have no mergeable pair and stays busy until it releases an entry.
     - minor
     - None; the specification lists the case, and the build uses 48.
     - not covered
   * - 36
     - The specification said that every compaction stopped by an insert keeps a move, but with requests at ``E - 6`` and ``E`` every edge before the insert's word is closed to its write.
     - minor
     - The text now says that the moves are kept only when the write finds its edge in time.
     - not covered
   * - 37
     - The interface's busy row said that only a merge ends busy, and its ``enq_ready`` rule did not say in which cycle a busy report counts.
     - minor
     - Both rows now give the rule: inserts completing, a merge or a reclaim end busy, and a report in cycle ``c - 1`` holds ``enq_ready`` low in ``c``.
     - ``busy_idle`` and ``shaped_rate`` runs
   * - 38
     - An insert whose search stages meet the completion of a tail split still targets the full sublist, whose word is unchanged and passes the tail-split test again, so a second new sublist would open below the first and rank order would break. The specification gave the target rule for reclaims and merges only.
     - serious
     - The specification now states the rule for splits and tail splits: the insert takes the new sublist when its rank is not below that sublist's first rank, and a target above the split moves up by one.
     - bank test ``tail_stream`` (an insert at ``E + 4`` at each chosen split), ``rising_stream`` run
   * - 39
     - The interface did not say whether a tail split raises ``up_split`` and counts in ``SPLIT_COUNT``.
     - minor
     - Both rows now say that it does.
     - ``rising_stream`` (SPLIT_COUNT rises by 23), bank test ``tail_stream`` (``up_split`` at ``E + 6``)
   * - 40
     - The claim that rising ranks reach the limit without busy holds only from an empty bank or one of full sublists: 43 sublists of eight and a rising stream turn busy at 369 entries.
     - minor
     - The text now names the starting layouts for which it holds.
     - ``rising_stream`` (from an empty bank)
   * - 41
     - The specification did not say which state of the full sublist a tail split leaves, so an extract between its read and its completion could come back.
     - minor
     - The text now says that the tail split leaves that sublist's mask as it stands at its completion, extracts included, and raises its ``min_eligibility``.
     - bank test ``tail_stream`` (an extract of the held candidate at the split's completion edge)
   * - 42
     - Ten inserts one every four cycles, each into a different full sublist, with requests also every four cycles, book every edge of the sublist port (request read, insert read and the two drains of each split), so no merge can read during the run, and the bank turns busy at about 270 entries. 22 full sublists split once each leave sublists of 8 and 9 whose pairs cannot merge.
     - serious
     - A split now writes one word, the half that takes the new entry, to the free sublist and leaves the other half unwritten in the old word, so the run books three edges in every four and maintenance reads in the fourth. Partly fixed, because a long enough run still turns the bank busy below its limit (row 49).
     - the bank bench's ``split_run`` test (a merge completes during a run of 14 splits with requests every four cycles; it fails on the RTL before this change) and the top bench's ``crowd`` run (22 splits with requests running and no busy at 360 to 382 entries)
   * - 43
     - A split below the pair that completes between a merge's pair test and its write moves both sublists up by one, and a write at the old positions would overwrite another descriptor.
     - serious
     - The specification now states that an operation's positions follow the splits that complete while it runs, as a reclaim's do.
     - bank tests ``stream_merge`` and ``late`` (inserts and merges together), top runs ``onebank_shaped`` and ``workload``
   * - 44
     - The scrub bound rested on a pass of the merge scan ending after 13 merges, but splits completing inside operations allow further merges, so a pass and the scrub's wait had no bound.
     - serious
     - A due scrub examination goes ahead of the merge scan once the time is known, so a visit waits for one operation at most. The bound was derived again: 48,118 cycles against 131,056.
     - bank test ``starve`` (waiting entries kept eligible for 2^18 cycles while inserts keep one in flight)
   * - 45
     - A merge's descriptor kept the second sublist's ``min_eligibility`` unraised, so its entries could wait for the first sublist's next visit, up to about 196,000 cycles after the second was last visited.
     - minor
     - Both reads of a merge raise their words, and the merged ``min_eligibility`` is raised as the scrub raises it.
     - not covered by a run of its own
   * - 46
     - The text did not say in which cycles an insert is in flight, which decides whether the scan or the scrub takes a cycle and which gap the scrub loads.
     - minor
     - The specification now defines it: from the cycle in which the insert is in the bank's input register to the cycle that ends at its completion.
     - bank test ``scrub`` (examinations followed around inserts)
   * - 47
     - Sublist A at position ``p`` holds ranks 10 to 160, and the sublist above it starts at 200. An insert of rank 15 splits A with the new entry in the lower half, so the free sublist takes ranks 10 to 80 at ``p`` and A keeps 90 to 160 at ``p + 1``. An insert of rank 120 four cycles later finds A in its first search stage and meets the split in its second. The rule for an insert that meets a split sends it to the new sublist, whose first rank is 10, so rank 120 is released ahead of 90 to 110. With A at position 0, an insert of rank 5 is kept in A, now at position 1, and is released after rank 80.
     - serious
     - Sublist engine now says that such an insert takes the upper half, one position above the split sublist, when its rank is not below the upper half's first rank, and the lower half at the split sublist's position otherwise. The search follows positions, not addresses, so the lower half's move to the free address needs no rule of its own. Descriptor array gives the new address to the half that takes the new entry.
     - not covered by a directed test
   * - 48
     - A holds ranks 10 to 160, all eligible. A request taken by the input register at ``E + 3`` to ``E + 5`` searches before an insert of rank 15 splits A at ``E + 6`` and reads A after it. The split leaves that word unwritten, so the request selects rank 10 at position 0, which now lies at position 0 of the free sublist. The taken extract clears bit 0 of A, which the split has already cleared, so a later request releases the same flow again. It also writes the minima of a 15-entry rest into A, which gives A a first rank of 20 one position above ranks up to 80, and the next insert of rank 50 goes into A. A candidate already held in a half that moves, or an extract deferred to ``q + 10`` past a split at ``q + 9``, fails the same way. A record left with the rest of the whole word gives a kept half the earliest eligibility of entries that have moved.
     - serious
     - Held candidate and select now says that every insert into the candidate's sublist updates the record and that a split moves it with its entry's half, to the free sublist when that half takes the new entry, with the rest cut to that half. A request whose snapshot predates the split reads the old word at its old address with its old mask, and its select follows the entry that it finds into the half that holds it. The protection follows the record from the select on, before any merge or compaction of the new sublist can write, since the new descriptor appears only at the split's completion.
     - the pipeline model (requests, held record and extracts across both kinds of split, at its size) and the bank bench's ``split_run`` test, whose requests take the new entries during the run
   * - 49
     - At 48 sublists a bank holds 18 full sublists, each followed by one of a single entry (306 entries, 36 sublists used, 12 free, no mergeable pair). It takes every insert, one every four cycles, each into a different full sublist, while requests every four cycles are won by other banks. Each split takes a free sublist every four cycles, but a merge needs three of the accesses left to maintenance (two reads and its drain), so at most one merge completes in 12 cycles. After 14 splits in 56 cycles at most four merges have written and two sublists are free, so the bank is busy at 320 entries, well below the 374 of Free sublists and busy.
     - serious
     - None in this design, because with one port of four accesses in four cycles a merge frees one sublist for three accesses while a split takes one every four cycles. An insert that moved part of a full sublist with the new entry into a neighbour with room would take no free sublist for one more read, in the access left to maintenance. Which neighbour has room for that part depends on the new entry's position, known only from the insert's own read, and the completion at ``E + 6`` leaves no cycle for a read after it when that read falls at ``E + 4``. A neighbour chosen before the position is known is defeated by a rank at the far end of the sublist, so a fix needs a second port or a later completion, which moves the visibility distance. The claim in Merge scan and reclaim is gone, and Free sublists and busy lists the case with a smaller form of this layout as measured: 16 full sublists each followed by one of a single entry (272 entries) take 16 splits with no merge completing during the run, and the bank is busy from 275 entries for over 100 cycles.
     - the top bench's ``split_pairs`` run, outside the sign-off list, on a smaller form of this layout; it fails and stays listed as open
   * - 50
     - The rewritten Scrub paragraph dropped the rule of row 41 that a split leaves the mask as it stands at its completion, extracts included, and the split row says only that the half that stays has its mask changed. A request taken at ``E - 4`` extracts its candidate at position 10 of A at ``E + 5``, after the split's read at ``E + 3``. A kept mask taken from that read sets bit 10 again at ``E + 6``, and the flow is released twice. A tail split is exposed in the same way.
     - minor
     - Scrub now says that the half that stays keeps its mask as it stands at the completion, extracts included, for every kind of split.
     - the pipeline model, which checks every timing of an extract against an insert at its size
   * - 51
     - Free sublists and busy says that 22 full sublists split once by 22 inserts leave the bank busy while the last insert is held. With that insert held, 43 sublists are used and five are free, which is not busy with one or two inserts held. The bank turns busy only after that insert completes, with 44 used, four free and the next two inserts held. A split with the new entry in the upper half beside one with it in the lower half also leaves two halves of 8 side by side, which merge. The count is given for even ``SUBLISTS`` only, and at 49 it is 375.
     - minor
     - The example now splits every sublist with its new entry in the lower half and says that the bank is busy once the next two inserts are held, and the odd count, ``17 * (SUBLISTS - 5) / 2 + 1``, stands beside the even one.
     - the top bench's ``crowd`` run, whose ``unavoidable_busy`` phase splits 22 full sublists into lower halves and turns busy only once 44 sublists are used
   * - 52
     - Sublist engine still says that at an insert's completion "the new word or words enter the write buffer", the one rule left that allows a split a second word. A write-buffer model built from it reserves two slots for a split, which changes the scrub's read condition and the merge's free-slot test.
     - minor
     - The sentence now reads "the new word enters the write buffer".
     - not covered, because the fault is in the wording alone and has no behaviour of its own
