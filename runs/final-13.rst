final-13: the tail split
========================

A bank that takes every insert, one every four cycles, cannot merge while
that lasts, because a merge needs the engine's word register for several
cycles in a row and each insert holds it for most of every four. Rising
ranks into such a bank went to its last sublist, and every split of a full
last sublist left halves of 8 and 9 entries behind it, so a stream of rising
ranks turned the bank busy at 353 of its 384 entries and the top's enqueues
paused. The bank's RTL was changed in cfbeb82 and 8f38fe3, and both levels
were laid out again from a clean checkout of 8f38fe3 as ``bank-17`` and
``top-17``, after ``bank-16`` of cfbeb82 had missed setup.

Cause and repair
----------------

An insert into the last used sublist when that sublist is full and every one
of its entries ranks at or below the new one is now a tail split. The sixteen
entries stay where they are, and the new entry alone opens a sublist at the
free descriptor. Only the new sublist's word is written, so the port and the
write buffer see an ordinary insert, and the full sublist keeps its mask and
minima, with its ``min_eligibility`` raised as an insert raises it. Rising
ranks therefore leave full sublists behind the tail. Only the last sublist
splits this way, because inside the rank order the same rule would leave a
one-entry sublist behind every insert that falls between two full ones.

.. list-table::
   :header-rows: 1

   * - run
     - 639c2ac (``bank-15``'s RTL)
     - 8f38fe3
   * - top ``rising_stream``: 384 rising ranks into one bank while the other three hold 384 each
     - enqueue 357 accepted 6 cycles after the one before it (busy)
     - 225.02 M/s, STALL_COUNT unchanged, SPLIT_COUNT up by 23
   * - bank ``tail_stream``: 384 rising ranks four cycles apart from an empty bank
     - fails at the second split, which comes 8 inserts after the first
     - passes in seeds 1 to 4, no busy, a split at every 16th insert
   * - probe, every insert into one bank, shaped flows, 40,000 cycles
     - 224.50 and 224.89 M/s (seeds 1 and 2)
     - 224.48, 224.75 and 225.02 M/s (seeds 1 to 3), 245, 132 and 0 stall cycles

The probe is the bench test of ``final-12``, not kept, built against the RTL
of 8f38fe3. Its flows take ranks spread over the window and leave from
anywhere in the rank order, so the tail split does not help it. That case
stays open (design review row 33).

A review of the changed rule, from the requirements and the specification
alone, found one serious gap (rows 38 to 41 of the design review). An insert
whose search stages meet a tail split's completion still names the full
sublist, whose word is unchanged and passes the test again. The RTL already
moved such an insert to the new sublist, as it does after any split, but the
specification stated that rule only for reclaims and merges. It now states it
for splits, and the bank's ``tail_stream`` sends an insert at ``E + 4`` at
each chosen split.

Layout
------

The first form (cfbeb82) merged the minima of both halves into the full
sublist's rest, which put a further time compare on the commit path. The
bank's layout of that RTL, ``bank-16``, missed setup:

.. code-block:: text

   clock_tree: setup: worst slack -79.6 ps, total negative slack -60046.5 ps
   global_route_repaired: setup: worst slack -67.7 ps, total negative slack -52811.4 ps
   final: setup: worst slack -59.2 ps, total negative slack -39232.8 ps
   u_store_port.read_slot[3]$_SDFF_PP0_/D        -59.22 (VIOLATED)
   u_held_candidate.record_rest_eligibility[17]  -48.20 (VIOLATED)

The repair after the clock tree left 1,276 endpoints failing, against 59 in
``bank-15``, and the same layout at six and at eight threads gave the same
figures. 8f38fe3 leaves the full sublist's minima as they are, so a tail
split changes neither the held record nor a request's snapshot there, and
gives the new sublist its entry's own time. The commit path then gains no
compare, and the bank closed as before:

.. list-table::
   :header-rows: 1

   * - stage (flow's figures)
     - ``bank-16`` (cfbeb82)
     - ``bank-17`` (8f38fe3)
     - ``bank-15``
   * - after the clock tree
     - -79.6 ps
     - +2.7 ps
     - -0.6 ps
   * - global route, repaired
     - -67.7 ps
     - +13.5 ps
     - +9.5 ps
   * - final
     - -59.2 ps
     - +14.1 ps
     - +14.1 ps
   * - placed cells, utilization
     - 66,048, 55.3%
     - 64,998, 55.3%
     - 65,912, 55.4%

Sign-off
--------

``make signoff`` with ``--record`` ran from a clean checkout of 96547a2 on
the layouts of 8f38fe3; the commits after 8f38fe3 change only benches and
documents. The bank's draw of 30 mutants caught the same 25 as on
``bank-15``, and the same five survived. Its control draw caught 18 of 20,
one fewer: mutant 105 keeps the scrub from reading at the completion of
every insert instead of only at a split's with an upper half, which moves a
visit by one edge and shows only in the cycles of later scrub turns and
merges. A monitor of the write buffer's ages over 208 bank bench runs (13
tests, seeds 1 to 16) saw 7 at most, in two runs, as the argument for
survivor 11 needs.

The top failed on its mutants. The bank's new RTL changed the top's draw,
which now caught 25 of 30, and its row had been dropped in ``final-12``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1806 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 22 (all): rtl/bank/sched_bank.sv:462: u_bank1.u_sublist_engine.move[69] inverted in 'move.split && move.bound[4]', in the logic of u_bank1.tail_split
   SIGNOFF FAIL limoges_sched (not signed off): 26 passed; failed: mutants; open: gatesim, levels

Survivors 11, 17, 25 and 27 are the kinds argued before: a time exactly
2^17 ahead, the park queue, two banks splitting in one cycle, and 16,384
splits. Survivor 22 makes a tail split write the full sublist's word again
and the new word a cycle later, so only the port's, the write buffer's and
the scrub's cycles move. The top's ports show that only through the timing
of busy. The bank's bench got a test for it, ``tail_merge``, which predicts
the merge after a tail split and sees it one edge late on the mutant (seeds
1 to 4). The top's row was restored with these reasons (e23d197), and both
levels were run again on the same build, the bank with ``tail_merge`` in its
list:

.. code-block:: text

   SIGNOFF OPEN sched_bank (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN limoges_sched (not signed off): 26 passed; open: mutants, gatesim, levels

The project's own checks pass on the build:

.. code-block:: text

   PASS scan-shift: 4 chains of 2220/2220/2220/2221 flops (inverting: 3)
   PASS scan-shift-top: 4 chains of 9839/9839/9839/9843 flops (inverting: 0, 1, 2, 3)
   PASS x-check: 0 unknown control values in 600 main and 68 APB cycles after reset
   PASS slvt-share: sched_bank 23.9% (15516 of 64998), limoges_sched 4.9% (1083 of 22175), at most 28%
   PASS utilization: 55.6% (9360.0 um2 of 64998 cells and 2205 taps over 22052.2 um2 core less 5211.3 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS channels: u_bank0-u_bank3 11.880 um, u_bank1-u_bank2 11.934 um, each at most 12 um
   PASS ir-sum: VDD 1.772% (sched_bank 0.309 + limoges_sched 1.463), VSS 1.763% (sched_bank 0.311 + limoges_sched 1.452), each at most 3%
   PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11
   PASS flat-timing: setup at SS worst +376.2 ps (u_bank2 up) of 8 figures, hold at FF worst +53.8 ps (u_bank1 down) of 8 figures
   PASS link-share: setup at SS worst top part 534.8 ps of 722 ps (u_bank2 down, margin +187.2 ps) of 8 figures
   PASS gate-sim: every run ends in BENCH PASS on synth and final netlists
   floorplan check passed: build/sched_bank/placed.def
   floorplan check passed: build/limoges_sched/placed.def

``make handoff`` built and read back every view of both levels:

.. code-block:: text

   PASS handoff: sched_bank: LEF and GDS agree at 150.93 x 150.39 um, 9 timing reads clean, worst setup +14.3 ps and hold +10.9 ps
   PASS handoff: limoges_sched: LEF and GDS agree at 529.632 x 331.02 um, 7 timing reads clean, worst setup +83.4 ps and hold +15.9 ps

Not checked
-----------

* The probe's shaped one-bank stream still stalls, as above.
* The scrub meeting a tail split at its read edge cannot be seen at the
  ports; the bank's ``tail_stream`` places it there by the maintenance
  model, whose edges are a guide only with traffic so near.
* ``tail_merge`` sees the extra drain of the top's survivor 22 but not its
  wait of the scrub, since no visit waits to read at a tail split's
  completion in its cases.

A top bench run chained as ``+test=edges +seed=11 +then=long_wait``, which is
not in the sign-off list, stopped at 89 us with neither a pass nor a fail
line. ``edges`` ends with the main clocks held for its reads on the scan
clock, and the chain then waited for a ``clk`` edge that never came. The
chain now releases them first, and the run passes. The twelve sign-off runs
give the same figures as before.
