Interface
=========

limoges-sched keeps up to ``SUBLISTS * 32`` backlogged flows (1,536 with the
48 sublists per bank that it is built with) and releases, on each dequeue, the flow entry of
lowest rank whose eligibility time has passed. This document gives what is
seen at the ports and registers of the top, ``limoges_sched``, and at the bank
link of its partition, ``sched_bank``. The specification gives the internal
structure.

Cycles are counted on the main clock ``clk``. "Edge n" is the rising edge that
ends cycle n. A transfer "at edge n" is one whose valid and ready are both
high in cycle n.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     -
     - main reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns, used only with ``test_mode`` high
   * - ``enq_valid``
     - in
     - 1
     - ``clk``
     - enqueue request
   * - ``enq_ready``
     - out
     - 1
     - ``clk``
     - enqueue accepted when high with ``enq_valid``
   * - ``enq_flow``
     - in
     - 11
     - ``clk``
     - flow ID
   * - ``enq_length``
     - in
     - 14
     - ``clk``
     - segment length in bytes, 1 to 16,383
   * - ``deq_valid``
     - out
     - 1
     - ``clk``
     - a released flow ID is offered
   * - ``deq_ready``
     - in
     - 1
     - ``clk``
     - egress can take a flow ID
   * - ``deq_flow``
     - out
     - 11
     - ``clk``
     - released flow ID
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data; bits [31:16] are ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - access end and error
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 selects ``scan_clk`` for both clocks, so the reset synchronizers release each reset two ``scan_clk`` edges after it rises, and assertion stays asynchronous
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_si``
     - in
     - 4
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_so``
     - out
     - 4
     - ``scan_clk``
     - scan chain outputs

Both valid/ready interfaces follow the usual rules: a source holds its valid
and data until the transfer, and ready may be high without valid.
``enq_ready`` and ``deq_valid`` never depend combinationally on
``enq_valid`` or ``deq_ready``.

Tags and their units
--------------------

Each entry carries a flow ID (11 bits), a rank (18 bits) and an eligibility
time (19 bits). Each flow record holds the flow's finish tag ``F``, its
eligibility time ``E``, its weight ``w`` (8 bits), its rate ``c`` (16 bits),
the bank of its latest entry and a valid bit, which an enqueue sets and only
a main reset clears.

The time ``T`` counts main-clock cycles modulo 2^19. It is 0 in the first
cycle in which ``enq_ready`` is high after a main reset, and increases by one
every cycle after that. The virtual time ``V`` is the rank of the entry
released last, and is 0 after a main reset.

When an enqueue of flow ``f`` with length ``L`` is accepted in cycle ``a``:

* The rank is ``R = max(V, F) + floor(L * w / 64)``, and the flow's ``F``
  becomes ``R``.
* The eligibility time is ``E' = max(T_a, E) + floor(L * c / 256)``, and the
  flow's ``E`` becomes ``E'``.
* A record whose valid bit is 0 takes ``F = V`` and ``E = T_a``.
* A record is old, and also takes ``F = V`` and ``E = T_a``, when a request
  issued at or after edge ``a' - 4`` and at or before edge ``a - 5``
  released the flow, where ``a'`` is the edge at which the flow's previous
  enqueue was accepted.

``V`` is the value after every release by requests issued at or before edge
``a - 4``. ``T_a`` is the time in cycle ``a``.

The traffic manager enqueues a flow again only after its release, so every
such enqueue starts from ``V`` and ``T_a``, however long the flow was idle.
Only a duplicate, an enqueue that follows its flow's previous one with no
release between them, uses the stored tags. Its ``F`` is then the rank of a
held entry and lies inside the rank window. Its stored ``E`` is compared with
``T_a`` modulo 2^19, so once ``T`` has passed that ``E`` by 2^18 cycles or
more, it reads as later than ``T_a`` and the new eligibility time is taken
from it.

A rank unit is 64 byte-weights, so a 1,500-byte segment of weight 1 adds 23
units and weight 0 adds none. The largest increment is
``16383 * 255 / 64 = 65,276``, below 2^16. A time unit is one cycle, and a
rate unit is 1/256 cycle per byte. A flow with rate ``c`` is shaped to
``256 / c`` bytes a cycle, or ``230.4 / c`` GB/s, and ``c = 0`` leaves it
unshaped. Rates 1 to 2,048 keep every segment's step below 2^17 cycles.

Ranks and times are compared modulo their width. ``a`` is earlier than ``b``
when ``(a - b) mod 2^n`` is 2^(n-1) or more. At exactly 2^(n-1) apart, a
duplicate's stored ``F`` or ``E`` counts as the later. Two windows keep every
comparison exact:

* Rank window. For an enqueue accepted at edge ``a``, the lower edge ``W``
  is the earliest of ``V`` and the ranks of the entries accepted before
  ``a`` that no request issued at or before ``a - 16`` released. A new rank
  above ``W + 2^17 - 1`` is set to ``W + 2^17 - 1``. Every live rank then
  lies within 2^17 of every other.
* Eligibility window. A new eligibility time more than ``2^17 - 1`` after
  ``T_a`` is set to ``T_a + 2^17 - 1``. The distance is that of the exact sum
  ``max(T_a, E) + floor(L * c / 256)``, before it is taken modulo 2^19, so a
  step of 2^19 or more is limited too. An entry is eligible for a request
  carrying time ``T`` when ``(T - E) mod 2^19`` is below
  ``2^19 - 2^17``, that is when ``E`` is not in the next 2^17 cycles.
  Eligibility times of live entries that fall more than 2^17 behind ``T``
  are raised to ``T - 2^17`` by the bank's scrub, which keeps them eligible
  however long they wait.

A released entry's rank still counts in ``W`` for the enqueues accepted up to
15 cycles after its request, so ``W`` can lie below the oldest live rank for
that long. The ``window_edge`` run places a new rank at the upper edge at each
distance from such a release.

Enqueue
-------

``enq_ready`` is high in cycle ``c`` when all of these hold:

* the main domain is out of reset and its initialization is done,
* no enqueue was accepted in cycles ``c - 3`` to ``c - 1``,
* fewer than ``SUBLISTS * 32`` entries are held, counting every accepted
  enqueue and every release by requests issued at or before ``c - 10``,
* no bank reported busy in cycle ``c - 1``.

At most one enqueue is accepted every four cycles, so a source that holds
``enq_valid`` high gets 225 M enqueues/s while no bank reports busy. Below
capacity a bank reports busy only while its merges lag behind its splits, and
in a run of splits in a bank that already holds 374 entries at 48 sublists,
which no merge can follow (see the specification, Free sublists and busy). Each accepted enqueue becomes one entry,
including a second enqueue of a flow that already has an entry.

The entry goes to the bank that holds fewest entries, ties to the lower bank
index, counting enqueues accepted before ``a`` and releases by requests issued
at or before ``a - 4``. The flow record's home bank is set to that bank.

Visibility. An enqueue accepted at edge ``a`` is seen by every dequeue
request issued at edge ``a + 13`` or later, and by none issued earlier.

Dequeue
-------

A dequeue request is issued at edge ``r`` when all of these hold:

* ``deq_ready`` is high in cycle ``r``,
* no request was issued in cycles ``r - 3`` to ``r - 1``,
* the output queue holds fewer than three entries once the requests issued
  at edges ``r - 9`` to ``r - 1`` are counted,
* the main domain is out of reset and initialized.

The request carries ``T_r``. Each bank offers its candidate, the lowest-rank
entry that is visible to the request, not released by an earlier request,
and eligible at ``T_r``. Within a bank, equal ranks are served in arrival
order. The top releases the candidate of lowest rank and sets ``V`` to its
rank. If no bank has a candidate the request releases nothing.

Equal ranks in different banks are served in rotation. Among candidates of
equal rank the winner is the first bank in the order ``last + 1``,
``last + 2``, ``last + 3``, ``last`` (modulo 4), where ``last`` is the bank
that won the most recent request that released an entry. After a main reset
``last`` is bank 3, so bank 0 comes first. A request that releases nothing
leaves ``last`` unchanged.

The released flow ID enters the three-entry output queue at edge ``r + 9``,
so ``deq_valid`` is high in cycle ``r + 10`` when the queue was empty. The
latency, counted from the cycle in which ``deq_ready`` issued the request to
the first cycle with ``deq_valid`` high, is 10 cycles for every bank. The
queue's head drives ``deq_valid`` and ``deq_flow`` and leaves on a transfer.

A request is never held for a bank or for an enqueue. An eligibility time
that passes while a request is in flight is seen by the next request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two enqueues of one flow, or of flows ``2n`` and ``2n+1`` (one flow-state word), four cycles apart
     - the second uses the first one's new ``F`` and ``E``, unless a release of the flow falls in the second one's old-record window, which restarts it from ``V`` and ``T_a``; both records are kept
   * - an enqueue and a dequeue request in flight together
     - the visibility rule above decides; a request issued before ``a + 13`` never returns the new entry
   * - an APB write of a flow's weight or rate and an enqueue of that flow
     - an enqueue accepted after the APB access completes uses the new value, one accepted before ``apb_psel`` rose uses the old; between the two the order is free
   * - equal ranks in different banks
     - the bank that follows the last winner in rotation is released first
   * - equal ranks in one bank
     - arrival order
   * - a full scheduler (``SUBLISTS * 32`` entries)
     - ``enq_ready`` is low until a release brings the count below the limit
   * - a bank with two or fewer free sublists beyond the inserts it holds
     - the bank reports busy and ``enq_ready`` is low until its inserts complete or its own merge or reclaim frees a sublist, within 250 cycles of its last insert's completion except in the cases that the specification lists under Free sublists and busy. Inserts already accepted complete at their usual time, and the stall counter counts the cycles.
   * - a request with no eligible entry anywhere
     - nothing is released; the next request may be issued four cycles later

Registers
---------

Every register is reached over APB. An access starts in the first cycle with
``apb_psel`` high, and ``apb_pready`` rises no earlier than the access phase,
so ``apb_penable`` is not decoded. Unlisted addresses, writes to read-only
registers and any main-domain access while the main domain is in reset or
initializing end with ``apb_pslverr`` high and have no effect. Bits outside a
register's fields read as 0 and are ignored on a write.

Accesses to the main domain cross by a four-phase handshake. With both clocks
at their rated periods an access that the main domain performs ends after
three to five wait cycles. Three is the usual count, because the main domain
answers within one APB cycle and the acknowledge takes two more to return. An
access that follows another main-domain access with no idle cycle waits one
more for the previous acknowledge to fall, and a flow access (0x014 to 0x020)
can wait one more behind enqueues for the flow-state memory. The first access
after an APB reset ends after at most eight wait cycles, because the APB side
starts no access until three cycles after its reset synchronizer releases. A
refused access ends with no wait cycle when the main domain is in reset or
initializing as it starts. An access that a main reset cuts short ends with
``apb_pslverr`` after at most six wait cycles, or nine if it is the first
after an APB reset. This is at most one cycle later than the access would
have ended without the reset, because the acknowledge and the main domain's
ready flag fall on the same ``clk`` edge but cross in synchronizers of their
own, which can resolve one APB cycle apart.

A read returns the registers as they stand after one main-clock edge between
the first ``apb_clk`` edge with ``apb_psel`` high and the rise of
``apb_pready``. An enqueue accepted at edge ``a`` shows in ``STATUS`` bit 5
from edge ``a``, in ``ENQ_COUNT`` from ``a + 1``, and in ``BANK_OCCUPANCY``
and its flow record from ``a + 5``. A release by a request issued at edge
``r`` shows in ``VTIME`` and ``BANK_OCCUPANCY`` from edge ``r + 8``, and in
``DEQ_COUNT`` and ``STATUS`` bit 5 from ``r + 9``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - description
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x4C530100
   * - 0x004
     - ``STATUS``
     - RO
     - [0] initialized, [4:1] bank busy, [5] scheduler full, ``SUBLISTS * 32`` entries held as the ``enq_ready`` rule counts them
     - main-domain state
   * - 0x010
     - ``FLOW_INDEX``
     - RW
     - [10:0]
     - flow addressed by 0x014 to 0x020
   * - 0x014
     - ``FLOW_WEIGHT``
     - RW
     - [7:0]
     - weight ``w`` of the indexed flow
   * - 0x018
     - ``FLOW_RATE``
     - RW
     - [15:0]
     - rate ``c`` of the indexed flow
   * - 0x01C
     - ``FLOW_FINISH``
     - RO
     - [17:0]
     - finish tag ``F``
   * - 0x020
     - ``FLOW_STATE``
     - RO
     - [18:0] ``E``, [20:19] home bank, [21] valid
     - rest of the record
   * - 0x040
     - ``ENQ_COUNT``
     - RO
     - [31:0]
     - accepted enqueues, wrapping
   * - 0x044
     - ``DEQ_COUNT``
     - RO
     - [31:0]
     - released flows, wrapping
   * - 0x048
     - ``STALL_COUNT``
     - RO
     - [31:0]
     - cycles in which any bank reports busy, each of which holds ``enq_ready`` low in the next cycle whether or not an enqueue is offered
   * - 0x04C
     - ``SPLIT_COUNT``
     - RO
     - [31:0]
     - sublist splits, all banks, tail splits included
   * - 0x050
     - ``MERGE_COUNT``
     - RO
     - [31:0]
     - sublist merges, all banks
   * - 0x060 to 0x06C
     - ``BANK_OCCUPANCY0`` to ``3``
     - RO
     - [10:0]
     - entries held by each bank
   * - 0x070
     - ``TIME``
     - RO
     - [18:0]
     - ``T``
   * - 0x074
     - ``VTIME``
     - RO
     - [17:0]
     - ``V``

``ID`` and ``FLOW_INDEX`` live in the APB domain and answer during a main
reset, and ``FLOW_INDEX`` keeps its value across it. Weight and rate writes
rewrite the flow's record through the same read-modify-write path as
enqueues, and leave its valid bit, ``F`` and ``E`` as they were. Counters
clear on a main reset.

Resets and initialization
-------------------------

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - ``enq_ready`` falls in the same cycle, ``deq_valid`` falls at the next edge; every entry, flow record, counter, ``T`` and ``V`` is cleared; APB accesses to the main domain end with ``apb_pslverr``
   * - ``rst_n`` released
     - initialization clears the flow-state memories, 256 words each; ``enq_ready`` first rises between 256 and 260 cycles after ``rst_n`` rises, and request issue starts with it
   * - ``apb_rst_n`` low
     - ``apb_pready`` falls in the same cycle; the APB side returns to idle and ``FLOW_INDEX`` clears; the scheduler keeps running
   * - both low
     - both of the above

Each reset must stay low for at least 40 ns, four APB clock periods, with both
clocks running. That covers the other domain's synchronizer and one round
trip of the handshake, so a reset of one domain alone neither loses nor
repeats an access. An access may start in the first cycle after either reset
ends. A main-domain access then ends with ``apb_pslverr`` until
initialization is done, about 300 ns after ``rst_n`` rises.

Bank link
---------

The top and each bank exchange one registered link each way. Each crosses in
one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir at bank
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock (``scan_clk`` in shift mode) and synchronous reset from a top register
   * - ``dn_valid``
     - in
     - 1
     - an operation is present
   * - ``dn_op``
     - in
     - 1
     - 0 dequeue request, 1 insert
   * - ``dn_late``
     - in
     - 1
     - insert sent one cycle late because a request took the link; with ``dn_op`` 0, the time transfer below
   * - ``dn_payload``
     - in
     - 48
     - insert: flow [47:37], rank [36:19], eligibility [18:0]; request and time transfer: ``T`` in [18:0]
   * - ``dn_outcome_valid``
     - in
     - 1
     - the pick of an earlier request is known
   * - ``dn_outcome_taken``
     - in
     - 1
     - this bank's candidate was released
   * - ``up_kind``
     - out
     - 1
     - 0 candidate, 1 minimum-rank report
   * - ``up_valid``
     - out
     - 1
     - candidate present, or bank not empty
   * - ``up_rank``
     - out
     - 18
     - candidate rank or minimum rank
   * - ``up_flow``
     - out
     - 11
     - candidate flow ID
   * - ``up_busy``
     - out
     - 1
     - two or fewer sublists are free beyond the inserts held
   * - ``up_split``, ``up_merge``
     - out
     - 1
     - a split or merge completed at the edge that loaded the output, high for one cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_si``, ``scan_so``
     - in, out
     - 4
     - the bank's four scan chains

In the last cycle of its initialization after a main reset, the top sends
every bank one time transfer: ``dn_valid`` and ``dn_late`` high, ``dn_op`` 0
and ``T`` = 2^19 - 1, the value before ``T`` starts at 0. A bank takes its
time from it and starts no search. It never meets a request, which always has
``dn_late`` low, so every bank knows ``T`` before its first entry arrives
and scrubs however long no request comes.

Link timing, counted from the bank's input register edge ``q``:

* A request arriving at ``q`` returns its candidate on the up link at edge
  ``q + 5``. Its outcome arrives at edge ``q + 8``, and reaches the bank's
  output stage before the next request's candidate is returned.
* An insert's effective arrival is ``q`` with ``dn_late`` high and ``q + 1``
  with it low. It is seen by requests that arrive six or more cycles after
  its effective arrival.
* Requests are at least four cycles apart, and so are inserts.
* An insert that splits a sublist, by a tail split or any other, raises
  ``up_split`` at edge ``E + 6``, ``E`` being its effective arrival. ``up_merge`` rises at the edge at which
  a merge writes its descriptors.
* A bank registers ``up_busy`` high after each cycle in which its free
  sublists number two or fewer beyond the inserts it holds, an insert
  counting from the input register to its completion. It may still receive
  three inserts after that cycle, and each takes effect at its usual time.
* Merges, compactions and reclaims also take place while inserts are in
  flight, so a bank that takes every insert frees sublists by its own
  merges. All share the bank's maintenance unit with its scrub. The
  specification gives their edges, and so those of ``up_merge`` and of
  ``up_busy`` falling, in its sections Scrub and Merge scan and reclaim.
* A cycle without a candidate carries a minimum-rank report.
