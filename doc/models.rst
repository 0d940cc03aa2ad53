Ordering models
===============

Two Murphi models check the dequeue ordering rules of the interface and the
specification at a reduced size. ``model/link.m`` covers the messages on the
bank links and the timing the top relies on. ``model/pipeline.m`` covers one
bank cycle by cycle, from the descriptor search to the write buffer. Both are
checked with Rumur, which explores every reachable state. Each model holds the
rules as written together with the changes proposed below. A constant per
change, true by default, selects it, and setting it to false gives the text
as written and its counterexample.

Running the models
------------------

``make model`` generates each checker with Rumur for four threads, compiles it
and runs it in ``build/model``. The target fails when a checker reports an
error or runs for more than five minutes. The pipeline model runs twice, once
as written in ``model/pipeline.m`` and once as the crowded configuration
described below, which the make fragment derives by changing two constants.
``make model-literal`` switches each proposed change off in turn and passes
only if every such variant reports its counterexample.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - link
     - two banks, three entries a bank
     - 2,592,185
     - 71 s
   * - pipeline
     - one bank, three entries, two ranks, four time values
     - 5,052,839
     - 96 s
   * - crowded
     - one bank, four entries, two ranks, every entry eligible
     - 9,790,936
     - 130 s

The times were taken with four threads on the project's machine. Every run
also checks for deadlock, that is a state without a successor.

Link model
----------

The top and two banks exchange requests with ``T``, candidates, outcomes and
inserts over registered links, cycle by cycle. The top accepts an enqueue
when ``enq_ready`` allows it, chooses the least occupied bank at ``a + 5`` and
sends the insert at ``a + 6``, or at ``a + 7`` with ``dn_late`` when a request
takes the link. Requests are issued four to twelve cycles apart. Each bank
returns its candidate at ``q + 5``, receives the outcome at ``q + 8`` and
completes an insert six cycles after its effective arrival. An insert may
stall at its completion as a split without a free sublist, which raises
``up_busy`` for up to eight cycles.

The model carries no entry values. The bank's choice among the entries a
request can see is left free, so every assignment of ranks and eligibility
times is covered at once, and the pipeline model checks the choice itself.
What the link decides is checked directly.

* At each request reaching a bank, the entries it sees equal those the
  visibility rule shows (accepted at ``r - 13`` or earlier).
* Inserts to one bank complete in acceptance order, so equal ranks leave in
  arrival order.
* The outcome of a request reaches the bank before the bank returns the next
  candidate.
* The top captures a candidate exactly in the cycle it expects one, and a
  bank receives an outcome only after returning a candidate.
* Requests reach a bank at least four cycles apart, and so do inserts.
* A bank never holds more than half its slots, counting a taken entry until
  its extract commits.
* The top's occupancy counts agree with the entries held.

Completed entries of one bank are kept as counts grouped by the first
request that sees them, since they cannot be told apart without values. The
output queue, ``deq_ready``, the rank and eligibility arithmetic, ``V``, the
minimum-rank reports and APB are left out.

Pipeline model
--------------

One bank is modelled cycle by cycle with three sublists of two entries, four
flows and a write buffer of four words.

* Descriptor array with ``used``, ``address``, ``mask``, ``count``,
  ``min_rank`` and ``min_elig``, free descriptors at the tail.
* Request stages at ``q`` (input), ``q + 1`` (search compare),
  ``q + 2`` (encode with the held record), ``q + 3`` (sublist read),
  ``q + 4`` (select of both outcomes) and ``q + 5`` (output and held record).
* Outcome in the input register at ``q + 8`` and extract commit at ``q + 9``.
* Insert search at ``e + 1``, read at ``e + 3`` or ``e + 4`` and completion at
  ``e + 6`` through the write buffer, with splits, merges and reclaims.
* Splits of a full sublist of two entries. The old entries divide one and one
  by slot, and the new entry joins the lower one unless it ranks at or above
  both. That half of two entries is written to the free sublist, and the
  other entry stays unwritten in its old word with only its mask cut. When
  the lower half moves, the free sublist takes the split sublist's position
  and the old address moves up by one. A request whose snapshot predates the
  split reads the whole old word at the old address.
* A write buffer that keeps each word three cycles and drains the oldest word
  in a cycle without a request read or insert read. Requests read the newest
  copy that is older than their search.

The environment plays the top. It sends requests at least four cycles apart,
which covers spacings of four to twelve cycles and longer ones, and decides
each outcome freely. It accepts enqueues for this bank at most every four
cycles while it sees no busy, counts them at ``a + 5`` and delivers the
insert at ``a + 8``.

After every edge the checker compares the bank with a reference that keeps
the entries in arrival order.

* Every entry of the reference is held by exactly one valid slot, with its
  rank and eligibility, and no released entry is held.
* Every candidate equals the lowest-rank entry the request can see that is
  eligible at its ``T`` and not taken, ties by arrival.
* The descriptors agree with their words, and the sublists are in rank and
  arrival order.
* A split never waits longer than 40 cycles.

The main run keeps three entries in the bank, half of its six slots as the
specification requires. At that size no split is ever followed by another
insert within four cycles and no split finds the sublists exhausted, although
both can happen in a bank of 64 sublists. The crowded run therefore allows
four entries and drops eligibility (one time value) to stay within the time
limit. The crowded run covers inserts, splits, stalls, merges and reclaims,
and the main run covers eligibility.

Ranks take two values. With arrival order for equal ranks that gives every
relation two entries can have. Time values are kept relative to the oldest
request in flight, so four values cover four distinct eligibility times
against the requests in flight. Scrubs, tail splits, the 2^19 wrap of ``T``
and the rank window are left out, so an insert that ranks at or above both
entries of the last sublist splits it as any other. Merge reads are not
placed on the memory port.

Readings taken
--------------

Where the text leaves a choice, the models take these readings.

* A request's first search stage sees every commit up to the edge on which
  the request reached the bank. This is what makes an insert completing at
  ``e + 6`` visible to a request arriving at ``e + 6`` and to none earlier.
* The extract commits on the edge after the outcome enters the input
  register.
* The search compares the descriptors in its first stage. The second stage
  applies the rest of the held record, and when the held entry is the only
  eligible entry of the first eligible sublist it reads the second one.
* The held record stays until the next output replaces it, so that a search
  whose snapshot predates the extract can still exclude the held entry.
* The record lists the rest count and earliest eligibility. The extract also
  has to set ``min_rank``, so the record is taken to hold the rest's first
  rank as well (see the third counterexample).
* An insert reads the newest copy of its word and completes with the mask of
  its completion cycle, and whether it splits is decided by the count it then
  finds.
* Extract, insert completion and engine operation may complete on the same
  edge. They are applied in that order, each seeing the one before. The RTL
  has to forward between them in the same way.
* Reclaims wait for the same window as merges, because they move
  descriptors. An engine operation runs as soon as its window opens and is
  skipped on an edge with an extract.
* Merges run while fewer than two of the three sublists are free, as the
  scaled form of fewer than four of 64.
* Flows are payload to the bank, so the model gives live entries distinct
  flows and uses them to tell entries apart.

Counterexamples
---------------

Each counterexample below is reproduced by ``make model-literal``. Edges are
counted from the acceptance of the first enqueue, ``a``. A request issued at
``r`` reaches the bank at ``r + 1``, and an insert accepted at ``a`` takes
effect at ``a + 8`` and completes at ``a + 14``.

Extract seen too late (``EXTRACT_BYPASS``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``a``
     - enqueue of flow F, the only entry
   * - ``a + 13``, ``a + 17``, ``a + 21``
     - requests 1, 2 and 3 issued
   * - ``a + 19``
     - bank returns F for request 1
   * - ``a + 21``
     - pick takes F
   * - ``a + 22``
     - outcome in the bank's input register
   * - ``a + 23``
     - extract commits, request 2 returns nothing, request 3 searches the
       descriptors as they were before the extract
   * - ``a + 27``
     - bank returns F again for request 3

The third request's first search stage falls in the cycle in which the
extract of the first is still uncommitted, and by then the held record is
the second request's empty result. The entry is released twice, against the
Dequeue rule that a candidate is not released by an earlier request.
Requests four cycles apart always meet this case. The model's change lets
the first search stage treat an outcome already taken in the input register
as committed, using the rest of the held record for its sublist.

The testbench case enqueues one flow and issues three requests four cycles
apart from 13 cycles later, and expects one release.

Held entry moved under a select (``TRACK_HELD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``a``
     - enqueue of flow F with the higher rank, alone in its sublist
   * - ``a + 6``
     - enqueue of flow G with a lower rank, to the same bank
   * - ``a + 13``, ``a + 18``
     - requests 1 and 2 issued
   * - ``a + 19``
     - request 1's candidate F enters the held record at slot 0
   * - ``a + 20``
     - G completes into F's sublist, F moves to slot 1 and the record follows
   * - ``a + 21``
     - pick takes F
   * - ``a + 23``
     - request 2 selects from its snapshot, in which F is still in slot 0,
       and leaves out slot 1
   * - ``a + 24``
     - bank returns F again

Request 2 does not see G, which completed after it reached the bank. The held
record and the word the select reads belong to different versions of the
sublist, so the position excludes the wrong slot and F is released twice.
With a single thread the checker finds the related case in which an insert
lands on the edge the record is loaded, the record keeps a rest count of 0
and the extract clears the count of a sublist that still holds an entry. The
text says every write to the sublist before the outcome updates the record,
but it does not cover writes between the request's first search stage and
its output register, nor the slot of the held entry in an older word. The
model's change tracks the held entry exactly through every write, including
those while its request is in flight. One way to build it is to keep, beside
the current slot and address, the ones before the last move for three cycles,
and to let a search or select older than the move use them.

The testbench case is the sequence above, with F expected once and G once,
later.

Record without the rest's first rank (``RECORD_MIN_RANK``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow F of rank 0 and flow G of rank 1 share a sublist, F in slot 0. F is
taken and its extract clears slot 0, but the record holds only the rest count
and earliest eligibility, so ``min_rank`` stays 0 while the first valid entry
has rank 1. The descriptor then breaks its definition, and the bank's
minimum-rank report, and with it the top's lower rank edge ``W``, stays low
until the next write to that sublist. The change adds the rest's first rank
to the record.

The testbench case, at the bank, puts two entries of different ranks in one
sublist, takes the lower one, and expects the minimum-rank report after the
extract to carry the higher rank.

Insert search older than the previous insert (``LATE_INSERT_SEARCH``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four inserts of equal rank reach one bank four cycles apart in the crowded
run. The first two fill a sublist. The third finds it full and splits it, and
the split commits one edge after the fourth insert's search, which was taken
from the descriptors before the split. The fourth insert lands in the lower
half, ahead of two entries of the same rank that arrived before it, against
the arrival-order rule. An insert completes six cycles after its effective
arrival, so an insert that follows the previous one within five cycles
searches before that one commits. The model's change takes the search result as of the
insert's read. In the RTL that means forwarding the previous insert's
completion into the search result, sending the insert to the upper half of a
split when its rank is not below the upper half's first rank.

The testbench case fills a sublist with 16 entries of one rank and then sends
two more of that rank four cycles apart to the same bank, with the other banks
kept fuller. All 18 are expected in arrival order.

Waiting split blocks its own merge (``PARK_SPLIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the crowded run, inserts four to five cycles apart leave no window for
engine operations, so two sublists emptied by extracts stay used with count
0. At edge 33 of the trace an insert into the full third sublist needs a
split and finds no free sublist, and ``up_busy`` rises. Merges and reclaims
wait for a window with no insert between its search and its completion, and
the waiting split is such an insert, so the window never comes and busy stays
high past the 40-cycle bound. The change lets a split that waits for a free
sublist stand aside. Merges and reclaims then run, and the waiting insert
searches again once a sublist is free. Steady enqueues at the full rate also
never leave a window, so the text should say when reclaims may run.

The testbench case runs enqueues and dequeues both at the full rate, with
ranks rising, for long enough to split more than 60 sublists. Busy is
expected to fall again and every entry to be released.

Inserts behind a waiting split (``QUEUE_INSERTS``, ``QUEUE_BEHIND_SPLIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sees ``up_busy`` one cycle after the bank raises it, and enqueues
accepted before that still reach the bank up to eight cycles later. The text
does not say what a bank does with them. In the link model insert X is
accepted at ``a`` for bank 0, Y at ``a + 4`` for bank 1 and Z at ``a + 8``
for bank 0. X's split waits from ``a + 14``, and Z completes at ``a + 22``
while X still waits, so Z is ahead of X in bank 0. In the crowded pipeline
run the waiting split restarts one cycle before an insert accepted earlier
arrives, and the two meet in the engine one cycle apart. The change queues
every insert behind a waiting split in arrival order and keeps busy high
until the queue has drained. In the model up to two inserts wait behind the
split, and the bank holds up to four inserts at once.

The testbench case sends X and Z of equal rank to the same bank, forces X to
wait for a free sublist, and expects X before Z.

Visibility of a waiting insert (``SEEN_AFTER_BUSY``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Enqueue X is accepted at ``a`` and a request is issued at ``a + 13``. X's split
finds no free sublist at ``a + 14``, the edge on which the request reaches the
bank, and the request cannot see X although the visibility rule shows it to
every request issued at ``a + 13`` or later. The table of meeting requests
allows the delay, but the Visibility rule does not. The change states that an
enqueue whose insert waits in a busy bank is seen by the requests issued
once ``up_busy`` of that bank has fallen.

The testbench case gives X the lowest rank and forces it to wait. The request
at ``a + 13`` is then expected to release another entry or nothing.

Inserts three cycles apart on the link (``SPACING_AT_EFFECTIVE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Enqueue X is accepted at ``a`` and enqueue Y at ``a + 4``, both for bank 0.
A request issued at ``a + 6`` moves X to ``a + 7`` with ``dn_late``, and Y is
sent at ``a + 10`` without it, so the two inserts cross the link three cycles
apart. Their effective arrivals, ``a + 8`` and ``a + 12``, are four apart. The
statement that inserts are at least four cycles apart holds for effective
arrivals only, and the bank's input stage has to accept an insert three cycles
after a late one.

The testbench case is the sequence above, with both entries released in
order.

Proposed changes
----------------

None of these is in the interface or the specification yet.

* The first search stage treats a taken outcome waiting in the input register
  as committed (Searches).
* The held record takes every write from its request's first search stage
  on, and a select or search older than a write that moved the held entry uses
  the entry's earlier slot and address (Held candidate and select).
* The held record also holds the first rank of the rest of its sublist (Held
  candidate and select).
* An insert's search takes the completion of the previous insert into account
  before its read (Sublist engine).
* A split waiting for a free sublist does not hold back merges and reclaims,
  and it searches again once a sublist is free. The text also says when
  reclaims run (Sublist engine).
* Inserts behind a waiting split queue in arrival order, and ``up_busy`` stays
  high until the queue has drained (Sublist engine).
* An insert that waits in a busy bank is seen by requests issued once
  ``up_busy`` of its bank has fallen (interface, Visibility).
* Inserts are at least four cycles apart in effective arrival, and may be
  three apart on the link (interface, Bank link).
* Extracts, inserts and engine operations that complete on the same edge see
  each other in that order (Dequeue ordering).

Where each counterexample is tested
-----------------------------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - test
   * - ``EXTRACT_BYPASS``
     - top testbench, ``edges`` run; the fault it targets is caught first by the same run's shaped-front round
   * - ``TRACK_HELD``
     - ``edges`` run, held entry moved under a select
   * - ``RECORD_MIN_RANK``
     - ``edges`` run, minimum-rank report after an extract, seen through a clamped rank
   * - ``LATE_INSERT_SEARCH``
     - ``edges`` run, 18 entries of one rank in arrival order
   * - ``SPACING_AT_EFFECTIVE``
     - ``edges`` run, an insert and a request on one down link in the same edge
   * - ``PARK_SPLIT``, ``QUEUE_INSERTS``, ``QUEUE_BEHIND_SPLIT``, ``SEEN_AFTER_BUSY``
     - no longer reachable: a bank now reports busy while four or fewer sublists are free, so no accepted insert waits for a split. The ``crowd`` run and the bank bench's ``capacity`` and ``sublists`` runs drive the bank to that reserve, and the bank stops the simulation with an error if an insert is ever parked

What is left weak
-----------------

The held record's tracking is checked in its exact form, by entry identity,
and the mechanism that achieves it in the RTL is a proposal that the models do
not check. The crowded run gives up eligibility, and the main run cannot reach
splits that collide, so no single run combines both. The link model leaves
the bank's choice free and relies on the pipeline model for it. The write
buffer never needed more than three words, and four are modelled.
