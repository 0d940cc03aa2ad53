release-1.0: both levels from a clean checkout of a025335
==========================================================

Release 1.0 is commit a025335. It was built in a fresh clone of that commit,
with an empty build folder, by one command:

.. code-block:: text

   make signoff JOBS=12 SIGNOFF_FLAGS=--record

which synthesized both levels, laid them out to GDS with the bank's views
(``bank-14`` and ``top-15``, about ten minutes together), ran the sign-off
command on the bank and then on the top, each with ``--record``, and ended
with the project's own checks. ``make handoff`` then built and read back the
hand-off views from the same build folder. The release is not signed off.
Both levels give SIGNOFF OPEN, with the open items of ``signoff/pending``:
each bench catches 25 of 30 mutants against 26, and the top's gatesim and drc
are faults of the sign-off command with own checks standing in.

The only change to the design's files since ``bank-13`` and ``top-14`` is the
shift-mode SDC of both levels, which now leaves ``scan_en`` free. Held at 1,
it stopped OpenSTA's clock at every clock gate, which left the gated
registers untimed in shift mode, in the flow's shift-mode hold repair as well
as in the hand-off SDC.

Shift-mode constraints
----------------------

A sign-off timing run of ``bank-13`` with the new SDC, before any layout
change, passed every timing check but one hold path at TT and FF, from the
``scan_en`` port through its port buffer straight to a scan flop's ``SE``:

.. code-block:: text

   fail hold/shift/FF: -0.01069 ns (at least 0), scan_en to u_descriptor_array.g_descriptor[15].mask_q[11]$_SDFF_PP0_/SE; 1 of 27603 endpoints miss

With ``scan_en`` held, the path had been constant and so untimed. The flow's
shift-mode repair now sees such paths. On ``bank-14`` it found that endpoint
and inserted 44 hold buffers, and on ``top-15`` it found 106 endpoints (114
on ``top-14``) and inserted 707 buffers (634), with 4 more on the routed
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-13``
     - ``bank-14``
     - ``top-14``
     - ``top-15``
   * - register inputs unconstrained in shift mode (OpenSTA, final SPEF)
     - not counted
     - 0
     - 3,475
     - 0
   * - endpoints timed by the sign-off command
     - 37,294
     - 46,288
     - 17,202
     - 21,122
   * - timing exceptions counted
     - 2
     - 1
     - 12
     - 11

Sign-off
--------

The bank's whole run took 52 minutes at ``-j 12``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  routing      6 of 6 items passed, 2248 s
   OPEN  mutants      1 of 2 items passed, 2385 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 2391 s
   PASS  ir           2 of 2 items passed, 2562 s
   PASS  rtl          7 of 7 items passed, 2955 s
   SIGNOFF OPEN sched_bank (not signed off): 27 passed; open: mutants

The top's whole run took 57 minutes at ``-j 12``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 872 s
   PASS  power        4 of 4 items passed, 884 s
           note: each sched_bank counts with the 30.9 mW of its own run
   PASS  ir           2 of 2 items passed, 1440 s
   OPEN  gatesim      22 of 24 items passed, 386 s
   OPEN  mutants      1 of 2 items passed, 1974 s
   OPEN  drc          3 of 4 items passed, 3340 s
           fail rule/M4.S.2: 176 of 'Min. horizontal spacing between M4 : 40nm' at (170.84, 69.13) ...
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN limoges_sched (not signed off): 25 passed; open: mutants, gatesim, drc, levels

The mutant checks drew the same mutants as before and left the same
survivors. The gate-level ``edges`` run fails on both netlists as before,
and the drc's 176 markers are all M4.S.2 inside the flow-state memories'
abstracts.

Mutant survivors
----------------

Before the release, three of the survivors' arguments were tested on the RTL
with monitors added to a copy of it, over the benches' own tests at many
seeds. No claim failed, so no new case could be written, and the mutants
were not planted except for one trial of bank survivor 11, which passed
every list run and the 12 runs that reached age 7.

.. list-table::
   :header-rows: 1

   * - survivor
     - condition that would show it
     - runs
     - largest value seen
   * - bank 11 (write-buffer age)
     - a buffered word older than 7 cycles
     - 864 bank bench runs: every test at seeds 1 to 8, ten tests to seed 40, and four to seed 120 or 240
     - 7, in 12 runs
   * - top 24 (split count)
     - two banks reporting a split in one cycle
     - 128 top bench runs, 16 tests, seeds 1 to 8
     - one a cycle after reset
   * - top 11 (eligibility compare)
     - an eligibility time exactly 2^17 ahead of the bank's time in the
       insert's merge
     - the same 128 runs
     - 2^17 - 13 for the new entry, 2^17 - 29 for the stored minimum

Figures beside the README's
---------------------------

The README's figures before this release came from ``bank-13`` and
``top-14`` (``final-10.rst``). Where the release differs, the README now
follows the release.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (``bank-13``, ``top-14``)
     - release (``bank-14``, ``top-15``)
   * - setup at SS, bank and top (ps)
     - +32.6, +77.8
     - +23.6, +63.6
   * - hold at FF, bank and top (ps)
     - +8.5, +8.7
     - +8.3, +18.9
   * - clock slew at TT, bank and top (ps)
     - 37.3, 34.1
     - 36.9, 32.9
   * - SLVT share, bank and top
     - 20.5%, 3.6%
     - 22.9%, 6.4%
   * - bank utilization
     - 54.7%
     - 54.6%
   * - channels (um)
     - 11.880, 11.934
     - 11.880, 11.934
   * - outline
     - 22,698 um2 and 175,319 um2 at 1.600:1
     - the same
   * - IR drop, bank, top and summed (VDD)
     - 0.31%, 1.46%, 1.77%
     - 0.31%, 1.46%, 1.77%
   * - power at TT
     - 154.6 mW
     - 154.7 mW
   * - rates, latency
     - 225.02 M/s each way, 10 cycles from each bank
     - the same
   * - flat link timing, worst setup and hold (ps)
     - +282.9 (bank 2 down), +60.8 (bank 1 up)
     - +278.9 (bank 2 down), +44.4 (bank 1 up)
   * - the top's part of a link path, worst
     - 0.599 ns of 0.722 (bank 2 down)
     - 0.618 ns of 0.722 (bank 2 down)
   * - mutants, all and control
     - bank 25 and 19, top 25 and 14
     - the same
   * - coverage of lines and branches
     - bank 98.5% and 96.7%, top 100% and 99.7%
     - the same
   * - cells at synthesis, placed
     - bank 54,175 and 63,889, top 16,663 and 21,998
     - bank 54,175 and 64,033, top 16,663 and 22,151

Own checks
----------

On ``bank-14`` and ``top-15``, as the last step of the same command:

.. code-block:: text

   PASS scan-shift: 4 chains of 2207/2207/2207/2207 flops (inverting: 0, 1, 2, 3), 804 bits shifted out, each after its chain length with the expected inversion
   PASS x-check: 0 unknown control values in 600 main and 68 APB cycles after reset, enq_ready first high in cycle 258
   PASS slvt-share: sched_bank 22.9% (14647 of 64033), limoges_sched 6.4% (1428 of 22151), at most 28%
   PASS utilization: 54.6% (9203.4 um2 of 64033 cells and 2205 taps over 22052.2 um2 core less 5211.3 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS channels: u_bank0-u_bank3 11.880 um, u_bank1-u_bank2 11.934 um, each at most 12 um
   PASS ir-sum: VDD 1.770% (sched_bank 0.308 + limoges_sched 1.461), VSS 1.761% (sched_bank 0.311 + limoges_sched 1.450), each at most 3%
   PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11
   PASS flat-timing: setup at SS worst +278.9 ps (u_bank2 down) of 8 figures, hold at FF worst +44.4 ps (u_bank1 up) of 8 figures
   PASS link-share: setup at SS worst top part 617.8 ps of 722 ps (u_bank2 down, margin +104.2 ps) of 8 figures
   PASS gate-sim: every run ends in BENCH PASS on synth ... final (final.v with sched_bank final.v: built in 400 s, edges 76918 cycles, 86us in 809 s, ...)
   PASS drc-memories: no marker of M4.S.1 M4.S.2 in 4 memories of fakeram_256x128, 5 um around each, 283 s
   floorplan check passed: build/sched_bank/placed.def
   floorplan check passed: build/limoges_sched/placed.def

``make handoff``, run beside the top's sign-off, built and read back every
view:

.. code-block:: text

   PASS handoff: sched_bank: LEF and GDS agree at 150.93 x 150.39 um, 9 timing reads clean, worst setup +21.7 ps and hold +8.5 ps
   PASS handoff: limoges_sched: LEF and GDS agree at 529.632 x 331.02 um, 7 timing reads clean, worst setup +69.4 ps and hold +14.4 ps

The SLVT share rose by 2.4 points in the bank and 2.8 in the top, as the
extra shift-mode hold cells changed the timing that the later repair saw.
The top's clock tree reaches its registers about 30 ps earlier than on
``top-14`` (473 to 497 ps against 506 to 530), and the banks' clock pins
moved by about as much. The worst flat link hold, on bank 1's up link
(``up_rank[16]`` to ``capture_rank[34]``), fell from +60.8 to +44.4 ps. That
path was not analysed further.

The whole command, from the empty build folder to the last own check, took
3 hours 23 minutes, beside ``make handoff`` and the bank's release run below.

Release bars
------------

``signoff run --release`` was then run on each level from the same clone and
build folder. It allows nothing open, so every row of ``signoff/pending``
becomes a failure. On the bank it took 38 minutes at ``-j 10``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1768 s
   FAIL  mutants      1 of 2 items passed, 2098 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 2134 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL sched_bank (not signed off): 28 passed; failed: mutants

The record check compared the run's figures with those that the release's
own whole run had just written to ``runs/signoff.csv``, and all 15 were
within 2%, as expected of the same layout.

On the top it took 70 minutes at ``-j 10``:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 659 s
           fail final/test=edges,seed=11: fails from seed1, seed2, seed3, ones: BENCH FAIL: edges: APB read of ID on the scan clock got no apb_pready ...
   FAIL  mutants      1 of 2 items passed, 2629 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  drc          3 of 4 items passed, 3830 s
           fail rule/M4.S.2: 176 of 'Min. horizontal spacing between M4 : 40nm' at (170.84, 69.13) ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail sched_bank: build/signoff/sched_bank.release/report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL limoges_sched (not signed off): 26 passed; failed: mutants, gatesim, drc, levels

Both levels fail the release bars on exactly the items that ``signoff/pending``
lists, and on nothing else.

Open
----

* Mutants, 25 of 30 at each level against 26. The survivors and the
  measurements behind them stand in ``signoff/pending``.
* The top's gatesim and drc are faults of the sign-off command at 1.6d, with
  ``make gate-sim`` and ``make drc-memories`` standing in.
* Levels stays open at the top while the bank is open.
* The bank is twice its planned size at ``SUBLISTS`` = 48.
