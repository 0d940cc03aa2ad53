final-14: merges while inserts are in flight
============================================

A bank that took every insert, one every four cycles, merged nothing while
that lasted, because a merge or compaction needed the engine's word register
for several cycles in a row and each insert held it for most of every four.
The tail split of ``final-13`` let rising ranks past the end of the last
sublist leave full sublists, but ranks below one higher entry, and shaped
flows whose releases thin sublists out anywhere in the rank order, still
used up a bank's free sublists below its limit, and busy then held
``enq_ready`` low. The bank's maintenance was changed in e40b649, and both
levels were laid out again from a clean checkout of 32c0ecc as ``bank-18``
and ``top-18``.

Cause and repair
----------------

A merge or compaction now keeps its word in the last of the write buffer's
four slots instead of the engine's register. The first read puts the raised
word there and holds the slot, which no read sees and no drain writes until
the operation's descriptor edge releases it as an ordinary word. A merge's
second read puts the second word's entries above the first word's highest
valid position into the slot. A compaction shifts the held word through the
engine's network in the cycles that no insert completion or upper-half push
takes. An insert's word that finds no other slot free takes the held one and
abandons the operation, so the buffer's capacity rules are those of four
ordinary slots.

That alone did not keep up. Five further causes were found by counting the
maintenance unit's states over the one-bank shaped stream and reading the
cycles where it stood idle:

.. list-table::
   :header-rows: 1

   * - cause
     - repair
   * - the scan restarted after every cycle taken by an insert's word or completion, so with inserts four cycles apart it tested the same third of its pairs on every pass, and the ceiling stream found no pair to start
     - the scan keeps its index and last descriptor across those cycles, and drops the descriptor only when the completion touches it
   * - a merge could not write while an insert was in its search stages, which with requests every four cycles left no edge open
     - the insert search follows a merge's removal, a target on the removed descriptor becoming the merged one; the write avoids only the positions that a second search stage can still choose
   * - an extract from either sublist abandoned a merge, and the thin sublists that merges take are where releases come from
     - a merge takes the extract's mask bit and minima into its descriptors, deferred minima included
   * - a compaction waited for a cycle free of any insert read and any insert word
     - it writes the minima it read while an insert's word holds the engine descriptor, and waits only for reads of its own sublist
   * - the scrub visited every 35 cycles under traffic, and its reads waited for a nearly empty buffer, which left merges a third of the unit's cycles less
     - the scrub spaces its visits 256 cycles apart while inserts are in flight and twelve or fewer sublists are free

Three faults showed on the way, each in a check of every sublist's newest word
against its descriptor added to a scratch copy of the bank bench (not kept).
A reclaim's abandon dropped the held slot after a merge had released it, so
the merged word was lost. A merge's stage-two remap left a commit view of the
insert search one position off, which put an entry into the wrong sublist.
A compaction wrote the minima it had read at its start over a deferred
extract's later write. All three were mended before the layout.

A review of the changed rules from the requirements and the specification
alone (design review rows 42 to 46) found the scrub's bound no longer
followed, since splits completing inside operations allowed a pass of the
scan any number of merges. A due scrub examination now goes ahead of the
scan, so a visit waits for one operation at most, and the bound was derived
again (48,118 cycles against 131,056). It also found that a run of splitting
inserts with requests at the full rate books every edge of the sublist port,
which no rule can mend within four accesses in four cycles. The
specification lists that case.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before (e13890c)
     - e40b649
   * - top ``ceiling_stream``: rising ranks below one higher entry into one bank
     - enqueue 358 accepted 6 cycles after the one before, 212.31 M/s
     - 225.02 M/s, STALL_COUNT unchanged
   * - top ``onebank_shaped``: one bank at 85% of its limit, shaped flows to rate 320
     - 223.45 M/s in the worst window, busy 112 cycles
     - 225.02 M/s, STALL_COUNT unchanged
   * - bank ``stream_merge``: 12,000 inserts four cycles apart at 85% of the limit
     - busy at 324 or 325 entries (seeds 1 to 4)
     - no busy, 270 to 330 merges with inserts in flight (seeds 1 to 8)

With deeper shaping than the workload's (rates to 640 or 1,000), the same
one-bank stream still loses 0.1 to 3% of its rate to short busy spells
(217.09 to 224.57 M/s in the worst window of seeds 4 and 14), because
compactions then need more moves than the cycles left between inserts. That
case is outside the sign-off list and stays open.

Layout
------

The first forms compacted inside the held slot with a shift of its own, which
put a three-way select on each of its 768 bits. Synthesis gave 12,316.0 um2
against 12,065.9 without it, and the placed bank reached 56.2% utilization
against the 56% of the band (run not kept). Shifting through the engine's
network instead costs a two-way select at the network's input, 12,242.0 um2.
An early form compared the second search stage's chosen address with the
operation's sublists, which put the insert search's slowest path in front of
every descriptor removal and left setup at -40.0 ps; the operation now
compares the positions that stage can choose, from its registers.

``bank-18`` and ``top-18`` were built from a clean checkout of 32c0ecc by
``make signoff --record``, at eight threads; a layout of the same RTL at
eight threads before it gave the same figures.

.. code-block:: text

   sched_bank global_route:          setup: worst slack -45.3 ps, total negative slack -5424.0 ps
   sched_bank global_route_repaired: setup: worst slack -15.3 ps, total negative slack -64.9 ps
   sched_bank final:                 setup: worst slack 2.3 ps, total negative slack 0.0 ps
   sched_bank final:                 cells: 64422, area 9293.3 um2, utilization 55.3%
   limoges_sched final:              setup: worst slack 101.0 ps, total negative slack 0.0 ps

The bank's worst paths after the repair on global routes are the insert
search's target into the write buffer's lookup (``read_slot``) and the word
read into the select, as in ``bank-17``; the repair on extracted wires closes
them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-17`` / ``top-17``
     - ``bank-18`` / ``top-18``
   * - sign-off verdict, bank
     - SIGNOFF OPEN (mutants 25 of 30)
     - SIGNOFF PASS (mutants 26 of 30, control 20 of 20)
   * - sign-off verdict, top
     - SIGNOFF OPEN (mutants, gatesim, levels)
     - SIGNOFF OPEN (mutants 25 of 30, gatesim ``tool:`` row; levels pass)
   * - setup, bank and top (sign-off)
     - +23.0 ps, +86.1 ps
     - +11.2 ps, +112.0 ps
   * - hold at FF, bank and top (sign-off)
     - +10.8 ps, +12.0 ps
     - +11.2 ps, +13.9 ps
   * - bank cells, synthesis and placed
     - 54,368, 64,998
     - 54,118, 64,422
   * - bank utilization (own check)
     - 55.6%
     - 55.6%
   * - bank clock gates
     - 166
     - 181
   * - flat timing, worst setup and hold
     - +376.2 ps, +53.8 ps
     - +326.8 ps, +46.2 ps
   * - link share, worst top part
     - 0.535 ns
     - 0.527 ns (bank 2 up)
   * - power, bank and whole block
     - 30.94 mW, 155.9 mW
     - 31.67 mW, 158.8 mW
   * - top bench time in the sign-off run
     - 40.05 s
     - 66 s

These of the project's own checks pass on this build: the scan shift through the
bank's chains (4 of 2,221 flops, each inverting) and the top's (4 of 9,843),
the four-state check after reset, the SLVT share (25.0% and 4.4%), the bank's
utilization (55.6%), the channels (11.880 and 11.934 um), the IR drops added
(1.81% on VDD, 1.80% on VSS), the dequeue latency (10 cycles from each bank),
flat timing, the link share, and the gate-level runs of both netlists
(``make gate-sim``, standing in for the sign-off command's gatesim). ``make handoff`` built and read back every
view of both levels (worst setup +2.7 and +102.3 ps, hold +11.5 and +14.4 ps
in its reads).

Not checked: the sign-off command's gate-level ``edges`` run of the top
still fails in its simulator (the ``tool:`` row), and ``make gate-sim`` stands
in. The shaping depths beyond the workload's were measured with a probe
outside the bench, not kept.
