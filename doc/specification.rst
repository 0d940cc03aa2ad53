limoges-sched specification
===========================

limoges-sched is the flow scheduler of one 400 Gb/s port of a DPU. It holds
up to 1,536 backlogged flow entries, each with a rank (a weighted finish tag)
and an eligibility time (a shaping tag), and on every dequeue it releases the
entry of lowest rank whose eligibility time has passed. It is built in ASAP7
at 900 MHz as a top level, ``limoges_sched``, with four instances
(``u_bank0`` to ``u_bank3``) of one hardened partition, ``sched_bank``. The
ports, registers, tag arithmetic and ordering rules are given in the
interface document; this one gives the structure that meets them.

Overview
--------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned cells
     - memories
   * - ``limoges_sched``
     - enqueue unit, dequeue unit and pick, APB unit, flow-state memories, clocking and reset
     - 14,000
     - four ``fakeram_256x128``
   * - ``sched_bank`` (four)
     - descriptor array, searches, sublist engine, held candidate, write buffer
     - 25,000 each
     - three ``fakeram7_64x256`` each

Each bank holds ``SUBLISTS`` sublists of up to 16 entries, one 768-bit word
each, striped across its three 256-bit macros. ``SUBLISTS`` is a parameter of
the package ``limoges_pkg``, 64 as planned and allowed from 48 to 64. It is
set to 48, which comes nearest the planned 25,000 cells a bank: the first
synthesis gave 61,711 cells at 64 and 52,257 at 48. The bank is still twice
its planned size at 48. The top
places each new entry in the least-occupied bank, so no bank holds more than
``SUBLISTS * 8`` entries and at least half of every bank's slots stay free for
splits.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns
     - everything but the APB bus registers; the banks
   * - ``apb_clk``
     - 10 ns
     - APB bus registers and its half of the handshake
   * - ``scan_clk``
     - 10 ns
     - replaces both in shift mode

The main and APB clocks are asynchronous. With ``test_mode`` high a
``clock_mux`` wrapper in each domain selects ``scan_clk``, so that every
register shifts on one clock and a chain may cross both domains. Each bank
has a single clock port, driven from the muxed main clock.

Each domain has a ``reset_sync`` wrapper, two flops with asynchronous
assertion. Every other register is reset synchronously from its output,
because the ASAP7 scan flop has no asynchronous reset. ``enq_ready`` and
``apb_pready`` are ANDed with the synchronizer output, so that neither can
complete a transfer at the first edge of a reset that asserts mid-cycle. In
test mode the synchronizers run on ``scan_clk``. They release each reset two
``scan_clk`` edges after it rises, and assertion stays asynchronous, so each
reset stays controllable from its port. The
synchronizers have no test bypass: ASAP7 has no mux cell, and a bypass built
from gates keeps a path from the raw reset to every synchronously reset
register in functional use, which the crossing check rightly refuses. The
bank's ``rst_n`` is a top register.

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` with
the test enable on ``scan_en``. The descriptor array, the engine's word
registers and the write buffer are gated. Signals between domains pass
through ``bit_sync`` wrappers, two flops each, which stay off the scan chains.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - wrapper
     - count
     - contents
   * - sublist store
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - ``sram_64x256``
     - 3 per bank
     - word ``s`` holds sublist ``s``: 16 entries of 48 bits, entry ``i`` at bits ``[48i+47:48i]`` of the 768-bit word, macro ``k`` holding bits ``[256k+255:256k]``
   * - flow state
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - ``sram_256x128``
     - 4 in the top
     - flow ``f`` in macro ``f[10:9]``, word ``f[8:1]``, half ``f[0]`` (bits [63:0] or [127:64])

A flow record is 64 bits: ``F`` [17:0], ``E`` [36:18], weight [44:37],
rate [60:45], home bank [62:61] and valid [63].

Both macros read in the cycle after the address edge, hold the data for one
cycle only, and have no write mask. The wrappers register nothing. Their
simulation models, ``sram_64x256_model`` and ``sram_256x128_model``, store a
write in full and return the old word on a read, which is all the design
relies on. Neither macro has a slow or fast timing view, so sign-off applies
a 10% derate to both.

Top units
---------

Enqueue unit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``a``
     - input register takes flow, length and ``T``; flow-state address driven
   * - ``a + 1``
     - flow-state read
   * - ``a + 2``
     - record captured, with the newest value forwarded from writes in flight to the same word
   * - ``a + 3``
     - ``max(T, E)`` and the partial products of ``L * w`` and ``L * c``
   * - ``a + 4``
     - products summed; release map read, and the record taken as old if the flow was released since its previous enqueue
   * - ``a + 5``
     - ``max(V, F)`` with ``V`` as it stands in this cycle, new ``F`` and ``E`` with their window limits, bank choice, occupancy counted
   * - ``a + 6``
     - record written; insert sent on the chosen bank's link, or at ``a + 7`` with ``dn_late`` if a request takes the link at ``a + 6``

A flow-state word holds two records and the macro has no write mask, so every
write rewrites both halves. Enqueues and APB accesses share one
read-modify-write path that compares word addresses (flow ID bits [10:1])
and builds each write from the newest value of both halves. APB accesses take
a cycle in which no enqueue reads or writes the addressed macro.

The release map holds one bit for each of the 2,048 flows. The release
register sets the released flow's bit, one edge after the pick, and the
enqueue's build at ``a + 5`` clears its own flow's bit. At ``a + 4`` the bit
of the flow being enqueued is read, together with the release register for
the pick at ``a + 3``, so every release by a request issued up to ``a - 5``
counts. A set and a clear of one bit at the same edge leave it set, because
that release came after the enqueue had read the map. An old record takes
``V`` and ``T_a`` as its tags, so a flow that was idle across any number of
wraps of ``V`` or ``T`` never compares its stored tags. The bits are in 64
groups of 32, each behind its own clock gate, and a main reset clears them.

Bank choice compares the four occupancy counters and picks the smallest, ties
to the lower index. Capacity, ``V`` and the lower rank edge ``W`` are kept in
the same unit.

``W`` is the earliest of ``V``, the minimum-rank reports of the non-empty
banks, the ranks of the inserts in flight and the ranks of recent releases.
An insert's rank enters one of four in-flight slots when the insert register
is loaded at ``a + 5`` and stays there for 12 cycles. A released rank enters
one of three release slots when ``V`` is loaded at ``r + 8`` and stays there
for 10 cycles. The earliest of the seven slots is registered, and a five-way
compare of it and the four reports loads the lower-edge register, which the
new-rank logic compares with ``V``. The entry reaches the lower-edge
register through its bank's report as follows:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``a + 14``
     - insert completes in the bank's descriptors
   * - ``a + 15``
     - bank's report register
   * - ``a + 16``, or ``a + 17`` if a candidate takes the up link
     - bank output register
   * - ``a + 17`` or ``a + 18``
     - the top's report register
   * - ``a + 18`` or ``a + 19``
     - lower-edge register

Requests are at least four cycles apart, so a candidate delays a report by
one cycle at most. The slot reaches the loads of the lower-edge register at
``a + 7`` to ``a + 18`` and the report covers every load from ``a + 19``, so
K, the time from the insert register to the first load that is sure to hold
the report, is 14 cycles. An enqueue accepted at ``a'`` takes its rank at
``a' + 5`` from the register loaded at ``a' + 4``, which holds the slots of
the enqueues accepted at ``a' - 14`` to ``a' - 4`` and the reports of every
earlier one. Enqueues are four cycles apart, so at most four slots are
in use. An entry cannot be released before ``a + 21`` (a request issued at
``a + 13`` picks at ``a + 21``), so a slot never holds a released rank.

A report lags a release by a varying number of cycles, and the release
slots make ``W`` independent of that lag. A release by the request issued at
``r`` leaves the reports as follows:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``r + 9``
     - the pick outcome reaches the bank's input register
   * - ``r + 10``, or ``r + 11`` if the primary bus is busy
     - mask bit and minima in the bank's descriptors
   * - ``r + 11`` or ``r + 12``
     - bank's report register
   * - ``r + 12`` to ``r + 14``
     - bank output register, one cycle later if a candidate takes the up link
   * - ``r + 13`` to ``r + 15``
     - the top's report register
   * - ``r + 14`` to ``r + 16``
     - lower-edge register

The release slot reaches the loads of the lower-edge register at ``r + 10``
to ``r + 19``, which are those read by the enqueues accepted at ``r + 6`` to
``r + 15``. A release by a request issued at ``a - 5`` or ``a - 4`` is the
one in ``V``, and one issued after ``a - 10`` has not reached the lower-edge
register, so its entry still counts through its bank's report. So an enqueue
accepted at ``a`` sees every release by a request issued from ``a - 15`` to
``a`` as if the entry were still live, and every earlier release through the
reports, which hold it from ``r + 16``. The release slots hold ranks of
entries that were live, so the argument below holds with them as members.

Suppose every live rank is at or above ``W``. Then every value that joins the
set ``W`` is taken from is at or above ``W`` too. A new rank is at least
``V``, which is a member. A new ``V`` is the rank of a live entry. A new
report is the minimum of a bank's entries, each of which was in a slot or at
or above the bank's previous report, and both of those stay members until
the report replaces them. So ``W`` never decreases, and every live rank stays
at or above it, because it is in a slot or at or above its bank's report. A
rank is at most ``W + 2^17 - 1`` when it is made, so every live rank lies
between ``W`` and ``W + 2^17 - 1``, within 2^17 of every other. Without the
slots a new entry's rank could fall below ``W`` while it waited for its
report, because releases of other entries raise ``V`` in the meantime, and a
later rank could then be placed more than 2^17 above it.

Dequeue unit and pick
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - ``r``
     - dequeue request register, launches the link with ``T``
     - top
   * - ``r + 1``
     - bank input register
     - bank
   * - ``r + 2``, ``r + 3``
     - descriptor search, ending at the sublist address
     - bank
   * - ``r + 4``
     - sublist read
     - bank
   * - ``r + 5``
     - sublist select, both outcomes of the held candidate
     - bank
   * - ``r + 6``
     - bank output register, launches the up link
     - bank
   * - ``r + 7``
     - capture register
     - top
   * - ``r + 8``
     - pick, outcome sent to all banks, ``V`` and occupancy updated
     - top
   * - ``r + 9``
     - output queue written
     - top

The latency from the request to ``deq_valid`` is 10 cycles for every bank
against a limit of 11. The spare cycle may only be spent on a register after
the sublist read, because the scheme below relies on the outcome of one
request reaching the bank in the cycle in which the next request's select
result is registered.

The pick compares the four candidates by rank modulo 2^18 with one
comparator per pair of banks. Equal ranks go to the bank that comes first in
rotation after ``last``, the bank of the most recent release. ``last`` is a
register loaded from the outcome register at ``r + 9``, before the next pick
at ``r + 12`` or later, and is 3 after a reset. For a pair of banks
``lower < upper`` the upper bank wins a tie when ``lower <= last < upper``.
That term comes from the register, so it adds one gate after the comparator
and an equality test beside it. The pick's register drives
``dn_outcome_valid`` and ``dn_outcome_taken`` of every link directly, so the
outcome of a request issued at ``r`` is in each bank's input register at
``r + 9``.

APB unit
~~~~~~~~

The APB domain holds ``ID``, ``FLOW_INDEX``, the address, write data and
direction of the current access, and one request level. The main domain holds
the other registers and an acknowledge level. An access raises the request;
the main domain performs it once, loads the read data and raises the acknowledge; the
APB side ends the access with ``apb_pready`` and drops the request; the main
side drops the acknowledge. Address and data are stable while the request is
high, so the main side reads them directly as held data. Each side holds its
half idle while its synchronized copy of the other side's reset is asserted,
and acts only on a request that rises after its own reset ends.

Bank units
----------

Link input and time
~~~~~~~~~~~~~~~~~~~

The bank's input register takes the down link every cycle. The operation is
decoded from ``dn_op`` and ``dn_late``:

.. list-table::
   :header-rows: 1

   * - ``dn_op``
     - ``dn_late``
     - transfer
     - effect in the bank
   * - 0
     - 0
     - dequeue request
     - time loaded from the payload, search started
   * - 0
     - 1
     - time transfer, once after each main reset
     - time loaded from the payload, nothing else
   * - 1
     - 0
     - insert
     - effective arrival one cycle after the input register
   * - 1
     - 1
     - insert sent late
     - effective arrival at the input register

Each bank keeps its own copy of ``T``, a counter that advances every cycle
and is loaded from payload bits [18:0] at the edge at which the input
register takes a request or the time transfer. A request issued at edge
``r`` carries ``T_r`` and loads the counter at ``r + 1``, so the loaded copy
reads ``T - 2``. Until the counter is first loaded after a reset the bank
does not scrub.

The time transfer lets a bank know ``T`` before its first entry, also when
no request comes for a long time. The dequeue unit loads every link with it
in the last cycle of the initialization, one cycle before ``T`` starts from
0, with the payload 2^19 - 1, the value that ``T`` would have in that cycle.
The banks take it at the edge that ends the cycle in which ``T`` is 0, and an
insert from an enqueue accepted in that cycle reaches a bank seven edges
later. A request never has ``dn_late`` high, because an insert is sent late
only in the cycle after a request and requests are at least four cycles
apart. The transfer is marked by ``dn_valid``, which is reset, and by the
gated link registers loaded with it, so values that those registers keep
from before the reset or from scan shift are never used.

Descriptor array
~~~~~~~~~~~~~~~~

``SUBLISTS`` descriptors, in rank order from position 0, each with:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``used``
     - 1
     - the descriptor owns a sublist; free descriptors sit at the tail
   * - ``address``
     - 6
     - sublist word address
   * - ``mask``
     - 16
     - valid entries of the word
   * - ``min_rank``
     - 18
     - rank of the first valid entry
   * - ``min_eligibility``
     - 19
     - earliest eligibility time of the valid entries

The count of a sublist is the number of ones in its mask and is not stored.
Every entry of a used descriptor ranks at or above every entry of the
descriptors before it. Inside a word the valid entries are in rank order and
equal ranks in arrival order. A used descriptor may have count 0; the
searches pass over it and the engine returns it to the tail.

A reset leaves every descriptor free, with descriptor ``d`` holding address
``d``. A split gives the half that takes the new entry the address of the
last descriptor, position ``SUBLISTS - 1``, and moves the descriptors above
the split up by one. A merge or a reclaim moves the
descriptors above the freed one down by one and gives the freed address to
the last descriptor. The first insert after a reset therefore takes address
0, and until the first merge or reclaim the splits take addresses from
``SUBLISTS - 1`` downward.

Searches
~~~~~~~~

Both searches are a compare of all descriptors and a priority encode over two
stages, ending at the sublist address.

* Dequeue: the first and second used descriptors with an eligible
  ``min_eligibility``. For the sublist of the held candidate the test uses
  the rest of that sublist (below). If the held candidate is the only
  eligible entry of the first such sublist, the second one is read.
* Insert: the last used descriptor with a non-zero count whose ``min_rank``
  is not above the new rank; if none, position 0; if no descriptor is used,
  the first free one.

Held candidate and select
~~~~~~~~~~~~~~~~~~~~~~~~~

Requests may be four cycles apart, so a bank searches for request ``k``
before it knows whether its candidate for ``k - 1`` was taken. It keeps that
candidate until its outcome arrives: sublist address, position, flow, rank,
and the count and earliest eligibility of the rest of that sublist. Every
insert into that sublist before the outcome arrives updates the record, and
a split moves it with its entry's half, to the free sublist when that half
takes the new entry. The outcome stays in a register until the next select
has used it.

The select finds the first valid eligible entry of the word read, with and
without the held entry, and the output stage chooses once the outcome is
known. A taken candidate is removed by clearing its mask bit and updating
count, ``min_rank`` and ``min_eligibility`` from the rest of the sublist,
which the record holds, so an extract takes no memory access.

A request sees the descriptors as they were at its first search stage, and
reads the sublist word as it was then, so an insert that completes while the
request is between search and read is not seen by it. A split in that window
leaves the old word in place, and the request reads it at its old address
with its old mask. Its select then follows the entry that it finds, and the
rest of the sublist, into the half that holds them now. The write buffer keeps
each word at least three cycles before it is written, and a read takes the
newest buffered copy that is older than the request's search.

Sublist engine
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - memory accesses
     - when
   * - insert
     - read, write
     - every insert; the new word drops cleared entries, places the new one after every entry of equal or lower rank, and raises old eligibility times as the scrub does
   * - split
     - read, write
     - insert into a sublist with 16 valid entries: the old entries divide 8 and 8 by position, and the new one joins the lower half when at most eight old entries rank at or below it, else the upper half; the half with the new entry is written to a free sublist, a lower half from position 0 and an upper half from position 7, and the other half stays in the old word at its positions, 0 to 7 or 8 to 15, with only its mask changed
   * - tail split
     - read, write
     - insert into the last used sublist with 16 valid entries, all of which rank at or below the new one: the old entries stay where they are, and the new one alone takes a free sublist, at position 0
   * - merge
     - two reads, one write
     - two neighbours with 16 entries or fewer together are joined
   * - scrub
     - read, write
     - every sublist in turn, also while inserts are in flight (below)
   * - reclaim
     - none
     - a used descriptor with count 0 is returned to the tail

In a word with free positions, the new entry goes to the position after the
last entry of equal or lower rank, and the entries from there up to the
nearest free position move up by one. With no free position above, the
entries from the nearest free position below up to the last entry of equal
or lower rank move down by one, and the new entry takes that entry's old
position.

An insert's effective arrival is fixed by ``dn_late``. Its search uses the
two stages after it, its read takes the third cycle after it or the fourth if
a request read takes the third, the word read is registered, and it completes
in the sixth: the descriptor array and the held record are updated and the
new word enters the write buffer. Requests that arrive in that sixth
cycle or later see it. An insert whose search stages meet the completion of
a split or tail split takes the upper half, one position above the split
sublist, as its target when its rank is not below the upper half's first
rank. It takes the lower half, at the split sublist's position, otherwise,
and a target above the split moves up by one.

The sublist memories have one port. Over any four cycles the budget is the
search read, the insert read and write, and one access for a merge,
compaction or scrub, also while every insert splits. In each cycle the port
goes to the first of these that wants it:

.. list-table::
   :header-rows: 1

   * - user
     - edge of the access
   * - request read
     - ``q + 3``, for a request taken by the input register at edge ``q`` whose search finds an eligible sublist
   * - insert read
     - ``E + 3`` for an insert with effective arrival ``E``, or ``E + 4`` when it leaves ``E + 3`` to a request read or a drain
   * - write-buffer drain
     - ``x + 3`` at the earliest for a word that entered the buffer at edge ``x``, oldest word first
   * - maintenance read, for a scrub, compaction or merge
     - the first edge at which none of the above takes the port

An insert's word enters the write buffer at its completion edge ``E + 6``.
A split puts only the word of the half with the new entry into the buffer,
at ``E + 6`` and addressed to the free sublist that it takes, and leaves the
old word unwritten, so the port and the write buffer see every split as an
ordinary insert. A tail split is the one case in which that half holds the
new entry alone. Only the last sublist splits this way, because inside the
rank order the same rule would leave a sublist of one entry behind every
insert that falls between two full sublists. A scrub's word enters at the
edge after its read. An insert leaves
its third cycle to a drain only when the write buffer holds three words or
more, one of them old enough to be written, and no request reads in the
fourth, which the insert then takes.

A merge or compaction keeps its word in the last of the write buffer's four
slots, so the engine's word register serves inserts alone and maintenance goes
on while inserts are in flight. The operation's first read puts the raised
word into that slot at the edge after the read and holds it. No read sees a
held slot and no drain writes it. A merge's second read puts the second word's
entries above the first word's highest valid position into the slot. A
compaction moves one entry a cycle inside the slot through the engine's shift
network, in every cycle that does not end at an insert's completion, which
uses the network. Both reads
raise the old times of their words as the scrub does, and a merge raises its
descriptor's ``min_eligibility``. At its descriptor edge the operation
releases the slot, which then holds an ordinary word that entered the buffer
at that edge. An operation reads only where no insert completes at the edge
after the read, because its word enters the buffer there, and a first read also needs the last slot empty and another slot free.
The held slot counts as free for every other rule of the buffer. An insert's
word that finds no other slot free takes it, and the operation is abandoned.

Scrub
~~~~~

The scrub visits the sublist addresses 0 to ``SUBLISTS - 1`` in turn.
Splits, merges and reclaims move descriptors but never the address of a
sublist in use, so every sublist keeps its turn. A visit raises every time in
the word that lies more than 2^17 behind ``T`` to ``T - 2^17``, then raises
the descriptor's ``min_eligibility`` in the same way.

The scrub keeps an address and a gap counter, and a reset sets both to 0 with
the maintenance unit idle. The scrub examines its address in every cycle in
which the unit is idle and the counter is 0, unless the cycle goes to a
reclaim, or to a merge-scan step while the time is not yet known (see Merge
scan and reclaim). If the time is known and the address belongs to a used
descriptor with a non-zero count, both as they stand after the previous edge,
the edge that ends the cycle starts a visit. Otherwise that edge moves the
scrub to the next address, ``SUBLISTS - 1`` wrapping to 0, so a free or empty
address costs one edge. The counter counts down by one at every edge until it
reaches 0. An examination is counted at the edge that ends its cycle. Until
the first visit, reclaim or scan step after a reset, the address after edge
``n`` is ``n mod SUBLISTS``, edge 0 being the last edge with ``rst_n`` low.

A visit that starts at edge ``s`` takes these steps:

.. list-table::
   :header-rows: 1

   * - step
     - edge
     - condition
   * - start
     - ``s``
     - as above
   * - read
     - ``s + 1``, or the first later edge that meets the condition
     - no request read, insert read or drain takes the port, no insert completes at the next edge, and the write buffer holds at most one word in the cycle before this edge, none if an insert completes at it
   * - word
     - read + 1
     - always met, because the raised word goes from the read data into the write buffer and the engine may hold an insert meanwhile
   * - descriptor
     - word + 1, or the first later edge that meets the condition
     - no insert completes at this edge, no insert's word enters the engine at it (``E + 4``, or ``E + 5`` after a late read), and no extract writes the minima of a taken candidate (``q + 9``, or ``q + 10`` when deferred)
   * - next examination
     - descriptor + 32
     - the address moves on and the counter is loaded with 31 at the descriptor edge, or with 255 when an insert is in flight and twelve or fewer sublists are free in the cycle before it, so that merges have the cycles

An insert that completes at the read edge and writes the visited sublist's
word ends the visit at its word edge, which then writes neither word nor
descriptor, and the next examination comes 32 edges after that word edge, or
256 on the terms of the table.

Without traffic a visit reads at ``s + 1``, puts its word in the write
buffer at ``s + 2``, writes its descriptor at ``s + 3``, and the scrub
examines the next address at ``s + 35``. Traffic moves these edges only
through the conditions of the table. For one insert or one request at a time
they give:

.. list-table::
   :header-rows: 1

   * - traffic
     - visits that start at
     - effect
   * - insert with effective arrival ``E``
     - ``E + 1`` to ``E + 9``
     - read or descriptor later, or the visit ended at its word edge
   * - request taken by the input register at ``q``
     - ``q + 2``
     - read one edge later
   * - the same request with its candidate taken
     - ``q + 6``, or ``q + 7`` when its extract is deferred
     - descriptor one edge later

A visit that starts at ``s`` therefore takes these edges when no insert
has its effective arrival and no request reaches the input register from
``s - 9`` to ``s - 1``, and no compaction or merge wrote its word at
``s - 2``. The scrub's address and counter are not visible at the ports. A
bench can follow them only from a reset, examination by examination, and
exactly only while it keeps its traffic out of these windows, because inside
them the edges also depend on the write buffer's contents.

Before its read, the scrub gives way to a reclaim once no insert is in flight.
Between inserts a reclaim waits until the scrub's visit is done. The unit is
then idle at the next edge and the scrub examines the same address again when
no reclaim takes the cycle. Every insert raises the old times of the word that
it writes, and of its descriptor, as the scrub does. A split writes no old
word. The half that stays keeps its entries as they are, with its mask as
it stands at the completion, extracts included, and its descriptor takes
that half's minima with the times raised, or for a tail split the full
sublist's minima, raised. An insert that writes a sublist after the
scrub has read it therefore leaves it raised. A visit follows its sublist's
descriptor when a split moves it up by one, which a split whose lower half
moves to the free sublist does to the split sublist itself.
The word and the descriptor are written a few cycles apart, which no request
can tell, because a raise keeps an eligible time eligible.

A time raised to ``T - 2^17`` must be raised again before it falls 2^18
behind ``T``, so that every live time keeps 2^17 cycles to the edge of the
eligible range. A sublist must therefore be visited again within 2^17 cycles,
less 16 cycles for the difference between the time that a visit compares
with and the ``T`` of the requests that use the result, which leaves 131,056
cycles.

.. list-table::
   :header-rows: 1

   * - term
     - cycles
   * - gap after a visit
     - 32
   * - start and word
     - 2
   * - wait for the read, any insert and request timing
     - 6 at most
   * - wait for the read, each split that completes meanwhile
     - 11 more at most
   * - wait for the descriptor, and its write
     - 4 and 1 at most
   * - longer gap while inserts are in flight and twelve or fewer sublists are free
     - 256 - 32 = 224 more
   * - one merge or compaction under way when the examination is due
     - 160 at most

The read and descriptor waits come from a check of every insert and request
timing that the interface allows on a cycle model of the port, the write
buffer and both pipelines. A due examination goes ahead of the merge scan once
the time is known, so it waits for the operation under way at most: two reads
of up to 17 cycles each, up to 15 moves over at most 30 cycles, the 63-cycle
write wait and the edges between them. The bound takes the reads of an
operation as long as the scrub's, which the cycle model checked for the scrub
alone. The table allows 11 cycles for each split that completes while the
read waits, which the cycle model found for splits that wrote two words. A
split now writes one word as an ordinary insert does, so the allowance is a
margin. The maintenance unit is held by the waiting visit, so no merge or
reclaim frees a sublist meanwhile, and since busy holds further inserts at two
free sublists beyond those held, at most 46 splits complete during one wait.

.. list-table::
   :header-rows: 1

   * - part of a visit's interval
     - cycles
   * - gap, the longer one
     - 256
   * - operation under way
     - 160
   * - start, read, word and descriptor, with their waits
     - 2 + 6 + 46 x 11 + 5 = 519
   * - free addresses passed on the way, one edge each
     - 47

A round of 48 addresses thus takes at most 48 x 982 = 47,136 cycles, and the
longest interval between two visits of one sublist is at most that and one
visit more, 48,118 cycles, 37% of the 131,056 allowed, however long the next
request takes.

Merge scan and reclaim
~~~~~~~~~~~~~~~~~~~~~~

The maintenance unit scans the descriptors for neighbours to merge at every
occupancy, so that pairs are joined as soon as releases thin them out. The
scan and its operations also run while inserts are in flight, an insert
being in flight from the cycle in which it is in the bank's input register
to the cycle that ends at its completion ``E + 6``.
A due scrub examination goes ahead of the scan once the time is known (see
Scrub). Reclaims run at any occupancy, also between inserts.

A used descriptor with count 0, as it stands after edge ``m``, is reclaimed
ahead of any scan or scrub step. When the unit is idle after ``m`` and no
insert completes at ``m + 1``, the lowest such descriptor is taken at edge
``m + 1``. The descriptors are written at ``m + 2``, or at the first later
edge, that is not edge ``E + 2``, ``E + 3`` or ``E + 6`` of an insert nor the
edge at which an insert's word enters the engine, and before which no
outcome is in the input register, no extract is deferred, no request
protects the address and no insert past its search
and not yet complete has that descriptor as its target. The taken position
follows the splits of the wait. The unit is idle again and tries anew if the
descriptor takes an entry or the wait reaches 63 cycles. An extract that
empties a sublist writes its mask at ``q + 9``, so without other traffic the
reclaim follows at ``q + 11``.

A reclaim or merge moves the descriptors above the freed one down by one.
A request or insert whose first search stage is loaded at that edge takes
its flags one place down, and an insert past its search takes its target
position one place down if it lay above the freed one. With inserts four
cycles apart, edge ``E + 1`` of each insert can take a reclaim, so a bank
that takes every insert still reclaims the sublists that its releases
empty.

The scan keeps an index, 0 after a reset and unchanged while the scan does not
run. It examines the index in every cycle in which the unit is idle, no
reclaim is due, no scrub examination is due with
the time known, no insert's word enters the engine (the engine then shows that
insert's descriptor) and no insert completes at the edge that ends the cycle.
The edge that ends the cycle moves the index on, from ``SUBLISTS - 1`` back to
0, or starts an operation. In a cycle that the scan leaves only to an insert's
word or completion, the scan keeps its index and the descriptor that it
examined last, because a scan that started over there would meet the same
cycles of every later insert. The completion discards that descriptor if it
completes into it, or splits it or one below the index. When the
scan examines index ``i`` at edge ``n`` and examined ``i - 1`` at edge
``n - 1``, it tests the pair: descriptor ``i - 1`` as it stood after edge
``n - 2`` and descriptor ``i`` as it stands after ``n - 1`` qualify when both
are used, their counts add up to 16 or fewer, and no request protects either
address. A request protects the sublist of its held candidate and of a
deferred extract, and the one that it reads from its second search stage to
its select. A pair also does not qualify while an insert past its search has
either sublist as its target. Apart from the cycles that the scan keeps, the
first index examined after any cycle without a scan step is tested against
nothing, so a scan resumed at index ``i`` does not test the pair ``i - 1``
and ``i``.

A pair found at edge ``n`` starts an operation at ``n``, and the index steps
back to ``i - 1``. The first row that applies to the words of the pair
decides the operation:

.. list-table::
   :header-rows: 1

   * - words
     - operation
     - descriptor written
   * - the highest valid position of ``i - 1`` below the lowest valid position of ``i``, or either word empty
     - merge
     - ``i - 1`` takes both words' entries, the descriptors above ``i`` move down and the last one takes the address of ``i``
   * - ``i - 1`` not packed from position 0, unless a high compaction of ``i`` alone would make the pair a merge and a low compaction alone would not, or would have more holes to close
     - low compaction, entries of ``i - 1`` moved down to positions 0 upward
     - ``i - 1``
   * - any other
     - high compaction, entries of ``i`` moved up to positions 15 downward
     - ``i``

A compaction closes one hole per edge. Its hole count ``h`` is the number of
invalid positions below the highest valid entry for a low compaction, and
above the lowest valid entry for a high one. A low compaction alone makes
the pair a merge when the lowest valid position of ``i`` is at least the
count of ``i - 1``, a high one when the highest valid position of ``i - 1``
is below 16 less the count of ``i``. An operation that starts at ``n`` takes
these edges:

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - first read
     - ``n + 1``, or the first later edge at which no request read, insert read or drain takes the port and the held slot's terms (Sublist engine) are met
   * - compaction, descriptor written and slot released
     - first read + 3 + ``h``
   * - merge, second read
     - first read + 2, or later on the same terms as the first read, the held slot excepted
   * - merge, descriptors written and slot released
     - second read + 2

A merge writes at the edge of the table when it is not edge ``E + 6`` of an
insert, and when, in the cycle before it, no outcome is in the input register,
no extract is deferred, the write buffer has
three or more free slots, no request is in the input register or its first
search stage, no request protects either address, no insert past its search
and not yet complete has either sublist as its target, and neither sublist is
among the positions that an insert in its second search stage can still
choose. Those are the position that its first stage found and the one above
it, and, when an insert completed during its search, that insert's position
and the one above it. The second stage reads its target at once, so such an
insert would get the old word. Otherwise the write waits for such a cycle. An
insert in its search stages follows the merge: a target above the removed
descriptor moves down by one, and a target on it becomes the merged sublist.
The merge keeps both descriptors from their reads on, with the extracts from
either sublist that come after them, since the entries keep their positions.
An insert past its search into either sublist, an insert's word that takes the
held slot, or a write that has waited 63 cycles abandons the merge.

A compaction writes its descriptor on the same terms for its one sublist. Its
write also needs no insert completing at that edge, and not the first cycle
after a deferred extract's write when an insert's word enters the engine,
because the compaction then writes the minima from its own copy. An insert
past its search into the sublist, an extract from it after the compaction's
read, an insert's word that takes the held slot, or a write that has waited 63
cycles abandons the compaction and discards its moves.

The positions of an operation follow the splits that complete while it runs,
as a reclaim's do: a split below the operation's first sublist moves both of
its positions up by one.

After an abandoned operation the unit is idle and the scan resumes at
``i - 1``.

After an operation writes at edge ``c``, the scan examines ``i - 1`` at
``c + 1``, testing nothing, and ``i`` at ``c + 2``, where the pair's next
operation can start. The drain of the word written at ``c`` takes the port
at ``c + 3``, so that operation's first read comes at ``c + 4``. For example,
a first word of 9 entries packed from position 0 that has lost its two
lowest entries, followed by a second word of 9 entries packed from position
0, is found at ``n`` and needs a low compaction (``h`` = 2), a high
compaction (``h`` = 7) and the merge. Without traffic they write at
``n + 6``, ``n + 20`` and ``n + 28``.

Index ``SUBLISTS - 1`` is followed by index 0. In a bank without traffic and
with no pair to merge, the scan examines one index per edge, except at the
edges that the scrub's examinations take, one for each free address passed and
four for a visit from its start to its descriptor edge, every 35 edges once
the addresses in use are reached.

The up link shows the engine's changes at these edges, each pulse lasting
one cycle:

.. list-table::
   :header-rows: 1

   * - output
     - registered high
     - registered low
   * - ``up_split``
     - at a split's completion, ``E + 6``
     - at the next edge
   * - ``up_merge``
     - at a merge's descriptor write
     - at the next edge
   * - ``up_busy``
     - one edge after a cycle in which the free sublists number at most two more than the inserts in the bank (below)
     - one edge after a cycle in which they number three or more beyond those inserts

Free sublists and busy
~~~~~~~~~~~~~~~~~~~~~~

A bank raises ``up_busy`` while its free sublists number two or fewer beyond
the inserts that it holds. An insert counts from the cycle in which it
is in the input register (its effective arrival with ``dn_late`` high) until
its completion, each one may need a free sublist for a split, and inserts are
four cycles apart, so a bank holds two at most. Used descriptors are
contiguous from position 0, so with ``n`` inserts held the test is the
``used`` bit of descriptor ``SUBLISTS - 3 - n``.

The spare of two covers the inserts that the top can still send after the
cycle that the bank judges. If ``up_busy`` is registered low at edge ``b`` and high at
``b + 1``, the top's copy rises at ``b + 2`` and ``enq_ready`` falls at
``b + 3``, so enqueues can be accepted up to edge ``b + 3``. An enqueue
accepted at ``a`` is in the bank's input register at ``a + 7``, or ``a + 8``
when it is sent late, so the cycle judged for edge ``b`` misses those
accepted from ``b - 8`` on. Enqueues are four cycles apart, so at most three
fall in ``b - 8`` to ``b + 3``. Each insert thus finds a free sublist if it
needs a split, and completes at its usual time. The bank's park queue keeps
five places for the same count as a guard only, and simulation stops with an
error if an insert enters it.

A bank below its limit of ``SUBLISTS * 8`` entries that is busy with no
insert held has two or fewer sublists free, so ``u`` = ``SUBLISTS - 2`` or
more are used, each with at least one entry once reclaims are done. If no two
neighbours could be merged, every neighbouring pair would hold 17 entries or
more, which takes at least ``17 * u / 2`` entries for even ``u`` and
``17 * (u - 1) / 2 + 1`` for odd ``u``:

.. list-table::
   :header-rows: 1

   * - ``SUBLISTS``
     - used sublists
     - fewest entries with no mergeable pair
     - entry limit
   * - 48
     - 46
     - 391
     - 384
   * - 49
     - 47
     - 392
     - 392
   * - 64
     - 62
     - 527
     - 512

The fewest entries are above the limit for every even ``SUBLISTS`` from 48 to
64 and every odd one from 51, and equal to it for 49. A busy bank below its
limit therefore always holds a mergeable pair, and its own merge scan frees a
sublist without waiting for a release. Once the top has stopped, its last
insert completes within 14 cycles. The scan then reaches the pair within
``SUBLISTS`` of its own steps, and the scrub takes at most four of every 35
cycles and passes at most two free addresses at a time, which adds 16 cycles
at most. The merge with its compactions writes within 80 cycles more and waits
for one scrub visit of 45 cycles at most, so ``up_busy`` falls within 14 + 48
+ 16 + 80 + 45 = 203 cycles, within the 250 cycles of the interface. Two cases fall outside this bound:

* A request whose held candidate lies in the only mergeable pair protects
  it. The merge waits up to 63 cycles for the candidate's outcome, and the
  scan passes the pair until a pass finds it unprotected, which can take as
  long as requests keep finding their candidate there and other banks win.
* At 49 sublists a bank that holds exactly its limit of 392 entries can have
  no mergeable pair, and stays busy until it releases an entry.

While inserts are held, busy can also come below the limit with no pair to
merge, because with two inserts held the bank is busy while four or fewer
sublists are free. A split leaves halves of 8 and 9 entries, and neighbours
of 8 and 9 cannot merge. With no mergeable pair, ``SUBLISTS - 4`` used
sublists take at least ``17 * (SUBLISTS - 4) / 2`` entries for even
``SUBLISTS`` and ``17 * (SUBLISTS - 5) / 2 + 1`` for odd, which is 374 at 48
sublists, 375 at 49 and 510 at 64. For example, 22 sublists of 16 entries,
each split once by an insert that joins its lower half with no release
between them, leave 44 sublists of 9 and 8 entries in turn and 374 entries,
and the bank is busy once the next two inserts are held. Merges of
neighbouring pairs cannot prevent this, so from that count to its limit a bank
can hold ``enq_ready`` low for a few cycles at a time in a stream of splits.

Below that count a busy bank always holds a mergeable pair, but a merge
takes three of the port accesses left to maintenance, one in every four
cycles, while a run of splits takes a free sublist every four cycles. A run
of splits whose mergeable pairs come only from the splits themselves can
therefore still make a bank busy below 374 entries. For example, 16 full
sublists each followed by a sublist of one entry hold 272 entries in 32
sublists with no mergeable pair. Sixteen inserts four cycles apart that each
split a different full sublist into halves of 9 and 8, with requests
running, make each half of 8 mergeable with its one-entry neighbour, but no
merge completes during the run, since the scan and the merge's reads and
write find few open cycles in it. All 48 sublists are then used, and the
bank is busy from 275 entries for over 100 cycles until its merges catch up
(the top bench's ``split_pairs`` run, kept outside its sign-off list, which
fails on this case). A run of 11 such splits leaves it short of busy.

The merge scan runs at every occupancy, and its merges and compactions go on
while inserts are in flight with one port access in every four left to them
even while every insert splits. A bank that takes every insert, one every
four cycles, therefore frees sublists as its releases thin them out, and busy
is rare in ordinary traffic. ``enq_ready`` stays low
while any bank is busy, and ``STALL_COUNT`` counts those cycles. Busy never
holds a dequeue request.

Cells by unit
~~~~~~~~~~~~~

``sched_bank`` instantiates one module for each unit. The figures below come
from a synthesis of the bank that keeps the hierarchy, at the commit that
splits the bank into these modules. Kept borders stop logic from being shared
between units, so that run gives 53,833 standard cells (7,527.2 um2) against
51,219 for the flat synthesis of the same RTL. The three macros of the store
add 4,552.2 um2. Shares are of the standard cells.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - area um2
     - share
   * - link input
     - ``bank_link_input``
     - 360
     - 53.6
     - 0.7%
   * - descriptor array
     - ``bank_descriptor_array``
     - 13,491
     - 1,932.6
     - 25.1%
   * - descriptor writes
     - ``bank_descriptor_commit``
     - 1,931
     - 182.1
     - 3.6%
   * - request search
     - ``bank_request_search``
     - 6,193
     - 751.6
     - 11.5%
   * - insert search
     - ``bank_insert_search``
     - 2,120
     - 297.6
     - 3.9%
   * - select
     - ``bank_select``
     - 5,821
     - 699.2
     - 10.8%
   * - held candidate and history
     - ``bank_held_candidate``
     - 1,168
     - 180.2
     - 2.2%
   * - sublist store port, without the write buffer
     - ``bank_store_port``
     - 1,656
     - 224.5
     - 3.1%
   * - write buffer
     - ``bank_write_buffer``
     - 7,563
     - 1,448.2
     - 14.0%
   * - sublist engine
     - ``bank_sublist_engine``
     - 10,227
     - 1,344.8
     - 19.0%
   * - merge scan, scrub and reclaim
     - ``bank_maintenance``
     - 1,416
     - 161.6
     - 2.6%
   * - park queue
     - ``bank_park_queue``
     - 1,077
     - 149.1
     - 2.0%
   * - up link
     - ``bank_up_link``
     - 706
     - 91.8
     - 1.3%
   * - partition top
     - ``sched_bank``
     - 104
     - 10.0
     - 0.2%

The bank is about twice the plan's 25,000 cells mainly because three units
hold whole words in flip-flops. The descriptor array keeps 48 descriptors of 60 bits, each with a
five-way source select. The write buffer keeps four 768-bit words, and the
engine keeps a word register with its shift network, split halves and rest
summaries. These three take 58% of the cells, and the bank's 8,822 registers
alone are over a third of the planned figure. The request search and the
select, which compare every descriptor or every entry of a word in one cycle,
take another 22%. The flat synthesis of the RTL as frozen gives 51,726
cells.

Dequeue ordering
----------------

A bank returns, for each request, the lowest-rank entry eligible at the
request's ``T`` among the entries that are visible to it and not taken by an
earlier request. Sublists are in rank order and each word is sorted, so the
first eligible entry of the first sublist with an eligible
``min_eligibility`` is that entry. The held candidate is the only entry whose state is unknown to the
search, and the select covers both of its outcomes. Extracts, inserts and
engine operations each complete in one cycle, and requests see a consistent
copy of the descriptors and the words, so the order equals that of the
reference model, which applies the rules of the interface document to one
sorted list per bank.

Floorplan
---------

The bank's core is square unless the outline goal below holds it. Its standard-cell utilization, the area of logic,
buffers, clock tree and taps over the core less the three macros and their
2.16 um halos, is 54% as placed. Scan flops, repair, port buffers and the
clock tree add about 22% to the synthesized cell area ``A``, so the core's
side is ``sqrt(1.22 * A / 0.54 + 3 * (33.25 + 2.16) * (46.8 + 2.16))``. At
the plan's 4,400 um2 that is about 122 um, the plan's 120 um. At 48
sublists (``A`` = 7,324 um2, run ``bank-6``) it is 147.5 um, and the final
layout holds 54.4%.

The outline was frozen with the RTL at a die of at most 22,700 um2, and the
top's 1.6:1 box at most 175,600 um2. Later RTL whose square would be larger
is held to 22,700 um2 instead: its core is one row lower than that square
and as wide as the area allows, so that two banks and the channel keep the
top inside its goal, and its utilization comes out a little above 54%. The
scrub between inserts took ``A`` to 7,571 um2 (run ``bank-12``) and the
scrub's later fixes to 7,611 um2 (run ``bank-13``), with the core at 148.77
x 148.23 um (die 150.93 x 150.39 um), where ``bank-13`` holds 54.7% as
placed. Two macros stand on the west edge, mirrored so that their
pins face east, and one on the east edge with its pins facing west, so that
the engine lies between the pin edges with the descriptor array beside it.
Each macro sits in its corner of the core, moved by less than one track pitch
so that its M4 pins lie on M4 routing tracks. The link, clock and scan pins
are on the north edge near its east end, toward the hub.

The top is an L in a 1.6:1 box two bank heights plus a channel and a 16 um
strip high. Across, it holds three bank widths, two channels and the
dequeue slot, whose width is what the ratio leaves. The north-east quarter belongs to the traffic manager's
descriptor memory. With the planned 120 um bank that is about 428 x 268 um;
with the 149.6 um bank die of run ``bank-6`` it is 519.0 x 329.9 um. All four links end in the
hub at the notch's inner corner. Bank 2's link runs west in the strip between
banks 1 and 2 and the notch, because the notch blocks the direct route.
Channels between partitions are 12 um. The top routes signals on M1 to M7;
M8 and M9 carry its grid over the whole L.

The enqueue pins sit on the two notch edges near the inner corner, in the
traffic manager's order: ``enq_valid`` and ``enq_flow[10:0]`` (bit 10
first) down the notch's west edge toward the corner, then
``enq_length[13:0]`` (bit 13 first) and ``enq_ready`` east along its south
edge. ``flow/limoges_sched.tcl`` holds that order, and the floorplan check
holds the layout to it. The dequeue, clock, reset, test and scan pins sit on
the south edge in the dequeue slot, and the APB pins, with ``apb_clk`` and
``apb_rst_n``, on the west edge above bank 3. The two flow-state memories of
the slot face each other, as do the two in the hub.

.. list-table::
   :header-rows: 1

   * - block
     - place
     - orientation
   * - bank 0
     - south-west corner
     - R0
   * - bank 3
     - above bank 0, 12 um channel
     - MX
   * - bank 1
     - south leg, east of the dequeue slot
     - MY
   * - bank 2
     - east end of the south leg, 12 um from bank 1
     - MY
   * - dequeue slot
     - between banks 0 and 1
     - request and output registers, flow-state memories 0 and 1
   * - hub
     - north of the slot, east of bank 3
     - link registers, pick, enqueue and APB units, flow-state memories 2 and 3

Physical implementation
-----------------------

Both levels follow the same stages, each saved as a database and each
restartable from the one before: floorplan and grid, scan flop swap, global
placement, scan stitching by location, port buffers and detailed placement,
clock tree with timing repair, shift-mode hold repair, global and detailed
routing, shift-mode hold repair on the extracted wires, functional repair on
the extracted wires, and fill. Every port that switches has a buffer. Scan enable,
which the functional constraints hold at 0, gets its port buffer and buffer
tree with that hold lifted.

Setup is repaired at SS (0.63 V, 100 C) with 10 ps in hand, and hold at SS
and FF together with 8 ps in hand, because timing across both levels reads
hold inside a partition a few picoseconds worse than the partition alone. In
shift mode the scan clock reaches the registers through the trees of both
functional clocks, whose latencies differ, so hold is also repaired with the
shift constraints, once after the tree and once on the routed layout. The
functional repair comes last and may resize those hold cells but not remove
them, since the functional constraints cannot see the paths that they serve.

Each scan chain of the top follows the RTL's link through the four banks and
then takes the top's own flops, grouped by clock with the bus clock's first,
so that it changes clock trees once and ends beside its scan output. No
chain ends on a synchronizer stage, which stays off the chains.

The clock tree is built at SS from low-Vt buffers (``BUFx16f`` at the root,
``BUFx12f`` to ``BUFx4f`` below) with a slew aim of 50 ps at the registers,
which keeps the typical corner under its 60 ps limit, and a skew limit of
40 ps. The tree is estimated on M5, whose resistance per micron is well under
the kit's clock-wire figure. After the tree the constraints are read again,
so that every port budget counts from the registers' mean clock arrival.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - clock buffers
     - latency at SS
     - skew at SS
     - largest register slew at SS
   * - ``sched_bank`` (run ``bank-6``)
     - 8,825 sinks
     - 310
     - 243 to 260 ps
     - 17 ps
     - 50.0 ps
   * - ``limoges_sched`` (run ``top-7``), ``clk``
     - 3,704 sinks, four banks and four memories among them
     - 463
     - 60 to 527 ps, banks' own trees included
     - balanced against each bank's latency
     - 49.2 ps
   * - ``limoges_sched`` (run ``top-7``), ``apb_clk``
     - 83
     - 25
     - 240 to 576 ps
     - 336 ps
     - 24.9 ps

The top's tree builder reads each bank's clock latency from the bank's
timing view and balances the bank clock pins against the top's own
registers, so that a link register at either end sees about the same clock.

The bank routes signals on M2 to M6 and the top on M2 to M7. Global routing
keeps back 40% of M2, 30% of M3 and 20% of the upper layers for pin access
and detailed routing. The bank's supply pins are its M6 straps; the top joins
them from M7 and carries its own grid on M8 and M9 over the whole L.

A partition's timing views are written once for each corner (SS, TT and FF),
each in a run with only that corner's libraries loaded, from the functional
constraints without the port driving cell and without the scan-enable hold,
so that the view keeps the arcs of both modes. Its abstract blocks every
layer that it uses, so the top routes over a bank on M7 only.

