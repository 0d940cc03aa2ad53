final-12: busy below capacity, and the shift through the top's chains
=====================================================================

Two faults of the bank's busy state held enqueues off while the scheduler was
below capacity. A bank with 44 used sublists of 8 and 9 entries in turn had no
pair to merge, so it stayed busy until its own shaped entries became eligible
and left, up to 2^17 cycles. And with shaped flows at 75% of capacity,
merges and compactions were abandoned by every insert, so banks ran short of
free sublists and reported busy for a few hundred cycles in every 16,000. The
RTL of the bank was changed in 85a4bed, 5cf5434, 6120d76, 94d17cc, 70cfbed
and 639c2ac, and both levels were laid out again from a clean checkout of
639c2ac as ``bank-15`` and ``top-16``. The same job added the shift
simulation through the top's four chains.

Cause and repair
----------------

The bank raised busy while four or fewer sublists were free, because four
more inserts could reach it after busy rose. A mergeable pair is only sure to
exist when two or fewer are free. Busy now counts the inserts that the bank
already holds, from its input register to completion, and rises while the
free sublists number two or fewer beyond them. The top can send three more
inserts after the cycle that the bank judges, so the spare of two covers
them, and a busy bank below its entry limit with no insert held has two or
fewer free sublists and so a pair to merge.

The maintenance unit started nothing while an insert was in flight and gave
up any operation when one arrived, so at full rate its progress was lost.
Now:

* a compaction that an insert stops writes the moves made so far;
* a merge keeps its first descriptor in registers and writes up to the edge
  at which an insert's word enters the engine;
* a reclaim, which needs no engine, writes between inserts, and the request
  and insert searches follow the removed descriptor;
* a reclaim that cannot write waits for its edge in every cycle;
* the merge scan starts at twelve free sublists instead of eight.

.. list-table::
   :header-rows: 1

   * - run
     - b49929b (release 1.0's RTL)
     - 639c2ac
   * - top ``busy_idle``: wait for an eligible enqueue with 1,496 of 1,536 held
     - 121,839 cycles, STATUS 0x03, STALL_COUNT 2,562 by the run's limit
     - accepted at once, released by the request 15 cycles later, STALL_COUNT 0
   * - top ``shaped_rate``: enqueue rate over 100,000 cycles at 75% of capacity
     - 223.04 M/s, STALL_COUNT 923
     - 225.02 M/s, STALL_COUNT 0, in seeds 1 to 6
   * - bank ``busy_idle``: 374 entries in 44 sublists, no request
     - busy 3,000 cycles after the last insert and still high
     - never busy
   * - probe, every insert into one bank, unshaped flows, 40,000 cycles
     - 220.81 M/s, 834 stall cycles
     - 225.02 M/s, none
   * - probe, every insert into one bank, shaped flows, 40,000 cycles
     - 219.73 and 220.39 M/s
     - 224.50 and 224.89 M/s, 228 and 111 stall cycles

The probe was a bench test written for this job and not kept. Its shaped
case is the open item below: a bank that takes every insert cannot merge.

Steps of the repair
-------------------

The busy rule alone (85a4bed) mended ``busy_idle`` but not the rate. The
reclaims between inserts (5cf5434) took the one-bank stream of unshaped
flows from 216.6 to 225.02 M/s. With the merge scan from eight free sublists,
``shaped_rate`` still lost 31 cycles in one seed of three (224.96 M/s), and
from twelve (6120d76) it lost 3 cycles in one seed of nine. Merges that
survive an insert's arrival (94d17cc) removed those.

The first layout of that RTL placed 67,358 cells in the bank, 3,300 more
than ``bank-14``, at 56.4% utilization against the limit of 56%. The merge and
reclaim conditions compared the target of an insert in its second search
stage, so a path ran from the insert search's rank compares through the
commit to the shift enables of every descriptor. 70cfbed blocks those writes
for the whole of that stage instead, and decouples the engine's word loads
from the commit decision. The bank then placed at 55.8%.

A review of the changed rules against the requirements and the
specification found six faults and some wording (design review rows 31 to
37). The reclaim retried every second edge, so in a bank taking every insert
it could miss the one open edge in four for ever (639c2ac). The others were
wording, except rows 33 to 35, which stay open.

Shift through the top's chains
------------------------------

``make scan-shift-top`` shifts through the four chains of the top's final
netlist with the banks' netlist linked, ``test_mode`` and ``scan_en`` at 1
and ``scan_clk`` through both clock muxes, and holds each chain to the length
and inversion of the integration notes. On the layouts of b49929b it gave:

.. code-block:: text

   PASS scan-shift-top: 4 chains of 9787/9787/9787/9787 flops (inverting: 0, 1, 2, 3), 804 bits shifted out, each after the length and with the inversion of the integration notes, through u_bank0, u_bank1, u_bank2, u_bank3 and 959/959/959/959 flops of the top

in 114 s and 0.92 GB. The repaired bank has 53 more registers, its chains
hold 2,220, 2,220, 2,220 and 2,221 flops, and only chain 3 inverts. The check
had assumed that every bank chain inverts, and the notes said so. It now
reads each chain's inversion from the notes' table, which gives the new
lengths.

Sign-off
--------

Both levels were laid out by ``make signoff JOBS=12 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of 639c2ac. The bank's whole run
took 23 minutes and gave SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 860 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL sched_bank (not signed off): 27 passed; failed: mutants

The mutants are drawn from the RTL, so the changed bank drew a new set. Four
survivors are those of release 1.0's list, and the fifth (19) removes the
used test from a waiting reclaim's give-up condition, which never decides
because a waiting reclaim's descriptor stays used. The bank's pending row,
dropped after ``final-11``, came back with these survivors (e02b551), and the
bank's run was repeated from that commit on the same build:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 969 s
   SIGNOFF OPEN sched_bank (not signed off): 27 passed; open: mutants

The top's first run, on the same build, found its mutant check passing for
the first time, at 26 of 30 and 15 of 20 in control logic, so its pending row
no longer matched and failed the run:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1854 s
           fail pending/*: nothing fails under the pending row limoges_sched:mutants: remove the row
   OPEN  gatesim      22 of 24 items passed, 344 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL limoges_sched (not signed off): 26 passed; failed: mutants; open: gatesim, levels

It also noted that its runs take 42 s together, against the command's guide
of 40 s; the shaped phase of the workload run takes about 14 s of them. The
row was dropped (e702b9f) and the top's run repeated, in 45 minutes at
``-j 10``:

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed
   PASS  mutants      2 of 2 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 2598 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN limoges_sched (not signed off): 27 passed; open: gatesim, levels

gatesim fails only in the ``edges`` run, as the ``tool:`` row states, and
levels stays open while the bank is. ``runs/signoff.csv`` holds the figures
that both repeated runs recorded.

The own checks ran at the end of the same command, from e02b551:

.. code-block:: text

   PASS scan-shift-top: 4 chains of 9839/9839/9839/9843 flops (inverting: 0, 1, 2, 3), 816 bits shifted out, each after the length and with the inversion of the integration notes, through u_bank0, u_bank1, u_bank2, u_bank3 and 959/959/959/959 flops of the top
   PASS utilization: 55.7% (9387.7 um2 of 65912 cells and 2205 taps over 22052.2 um2 core less 5211.3 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS slvt-share: sched_bank 25.4% (16741 of 65912), limoges_sched 5.3% (1166 of 21799), at most 28%
   PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11
   PASS flat-timing: setup at SS worst +281.6 ps (u_bank2 down) of 8 figures, hold at FF worst +59.9 ps (u_bank1 up) of 8 figures, with extracted parasitics and propagated clocks
   PASS link-share: setup at SS worst top part 565.4 ps of 722 ps (u_bank2 down, margin +156.6 ps) of 8 figures, with extracted parasitics and propagated clocks

and the others (scan-shift, x-check, channels, ir-sum, gate-sim and the
floorplan check) passed too. ``make handoff`` on the same build read back
every view, with worst setup +14.5 ps and +73.1 ps and hold +10.3 ps and
+12.9 ps at the bank and the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-14``, ``top-15`` (release 1.0)
     - ``bank-15``, ``top-16``
   * - setup at SS, bank and top (ps)
     - +23.6, +63.6
     - +21.1, +76.3
   * - hold at FF, bank and top (ps)
     - +8.3, +18.9
     - +10.2, +12.8
   * - clock slew at TT, bank and top (ps)
     - 36.9, 32.9
     - 37.5, 33.9
   * - cells of the bank at synthesis, placed
     - 54,175, 64,033
     - 54,562, 65,912
   * - bank utilization, SLVT share of bank and top
     - 54.6%, 22.9%, 6.4%
     - 55.7%, 25.4%, 5.3%
   * - IR drop, bank, top and summed (VDD)
     - 0.31%, 1.46%, 1.77%
     - 0.31%, 1.46%, 1.77%
   * - power at TT
     - 154.7 mW (unshaped workload)
     - 155.6 mW (shaped phase of the workload run)
   * - rates, latency
     - 225.02 M/s each way with unshaped flows, 10 cycles
     - 225.02 M/s each way with shaped flows at 75% of capacity, 10 cycles
   * - flat link timing, worst setup and hold (ps)
     - +278.9 (bank 2 down), +44.4 (bank 1 up)
     - +281.6 (bank 2 down), +59.9 (bank 1 up)
   * - mutants, all and control
     - bank 25 and 19, top 25 and 14
     - bank 25 and 19, top 26 and 15
   * - coverage of lines and branches
     - bank 98.5% and 96.7%, top 100% and 99.7%
     - bank 97.5% and 94.0%, top 99.2% and 97.8%

Runs outside the sign-off list were repeated on the new RTL. ``long_wait``
failed, because its fill of 1,276 entries left each bank nine free sublists
and the merge scan, which now starts at twelve, merged during the fill; with
1,172 entries (472fb3b) it passes with and without ``+cold``, as ``wrap``,
``scrub_starve`` and ``window_edge`` at lags 15 and 16 do. The bank bench's
``long``, ``starve`` and ``cold`` tests pass.

Open
----

* The bank's bench catches 25 of 30 mutants of the changed RTL. The five
  survivors are argued unreachable in ``signoff/pending``. For survivor 11,
  a monitor of the write buffer's ages over 192 bank bench runs on the new
  RTL (12 tests, seeds 1 to 16) saw 7 at most, in 6 runs, never 8; the
  exhaustive search of the port model was made for release 1.0's rules and
  not repeated.
* A bank that takes every insert, one every four cycles, merges nothing
  while that lasts, since each insert holds the engine's word register in
  three cycles of four and a merge needs it for several in a row. The shaped
  probe above and design review row 33 show the cost. Rows 34 and 35 list
  two rarer cases of a long busy.
* The top's gatesim stays a ``tool:`` row at 1.6d, and levels stays open
  while the bank is.
* The top's bench runs take 42 s together, over the command's guide of 40 s.
