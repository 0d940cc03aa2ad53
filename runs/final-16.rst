final-16: the top around the trimmed bank
=========================================

``bank-20`` trimmed the bank's area with no change of function and was
signed off in *final-15*, but the top had only been laid out around it
(``top-20``, from the same clean checkout of 57be2b2), so the integration
notes still gave the figures of ``bank-19`` and ``top-19``. This record
covers the whole sign-off run of ``top-20``, the project's own checks and
the hand-off views on both layouts.

What was run
------------

The build folder of the clean checkout of 57be2b2 was kept, and a new
checkout of 4803a7e, which differs from 57be2b2 only in documents, runs/
and the pending list, was pointed at it with its file dates set back, so
that make found every stage up to date and rebuilt nothing.

* ``signoff run signoff/limoges_sched.toml -j 8 --record`` on ``top-20``,
  with the bank's sign-off run of ``bank-20`` (at 7d8ab71) in place for the
  levels check. It took 64 minutes, most of them in the drc and mutant checks.
* ``make handoff`` on both levels.
* Every own check of ``make own-checks``, the shift through the top's chains
  after the chain table of the integration notes was given ``bank-20``'s
  lengths.

Results
-------

The top's run::

  PASS  slack        45 of 45 items passed, 506 s
  PASS  clocks       13 of 13 items passed, 727 s
  OPEN  gatesim      22 of 24 items passed, 739 s
  PASS  ir           2 of 2 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 3632 s
  OPEN  mutants      0 of 2 items passed, 3840 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN limoges_sched (not signed off): 27 passed; open: mutants, gatesim

The own checks::

  PASS scan-shift-top: 4 chains of 9847/9847/9847/9851 flops (inverting: 0, 1, 2, 3), 816 bits shifted out
  PASS utilization: 55.5% (9342.1 um2 of 64299 cells and 2205 taps over 22052.2 um2 core less 5211.3 um2 of 3 macros with 2.16 um halos), within 52 to 56%
  PASS slvt-share: sched_bank 24.8% (15975 of 64299), limoges_sched 6.0% (1336 of 22120), at most 28%
  PASS ir-sum: VDD 1.814% (sched_bank 0.310 + limoges_sched 1.504), VSS 1.804% (sched_bank 0.312 + limoges_sched 1.492), each at most 3%
  PASS flat-timing: setup at SS worst +326.8 ps (u_bank2 down) of 8 figures, hold at FF worst +51.8 ps (u_bank1 up) of 8 figures
  PASS link-share: setup at SS worst top part 546.4 ps of 722 ps (u_bank2 down, margin +175.6 ps) of 8 figures
  PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11

The scan shift of the bank, the x-check, channels, gate-sim and both
floorplan checks passed as well. ``make handoff`` passed on both levels,
with worst setup +4.8 ps and hold +11.0 ps over the bank's nine timing reads
and +97.0 ps and +19.2 ps over the top's seven.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-19`` around ``bank-19``
     - ``top-20`` around ``bank-20``
   * - top setup at SS, hold (sign-off)
     - +24.2 ps, +19.2 ps
     - +87.3 ps, +14.9 ps
   * - top cells placed, cell area
     - 22,493, 3,409 um2
     - 22,120, 3,380 um2
   * - bank utilization (own check)
     - 56.0%, outside the band
     - 55.5%
   * - flat timing, worst setup and hold over the links
     - +275.1 ps, +57.0 ps
     - +326.8 ps, +51.8 ps
   * - top's worst part of a link path
     - 0.608 ns
     - 0.546 ns
   * - power, IR drop added over the levels
     - 159.2 mW, 1.82%
     - 159.2 mW, 1.81%
   * - top mutants, all and control
     - 25 of 30, 14 of 20
     - 25 of 30, 13 of 20

The top's mutants
-----------------

The bank's area trim changed the netlist that the top's mutants are drawn
from, and the control draw changed with it. The whole draw keeps its five
survivors (11, 12, 17, 25 and 27), and the control draw now leaves six
(95, 96, 97, 101, 104 and 108), one more than its bar allows. Each was read
against the RTL. 95 adds flow-state memory reads that reload the read and
work registers only after the last enqueue build that could use them. 96
changes the select's choice between two searches that agree when no
candidate is held, and otherwise only the rest of a sublist that a split
moved, with a held record that the request's own search did not see, which
the bench does not reach. 97 makes bank 2's scrub skip the sublist at descriptor
43, which the bench could see only with 44 sublists used in bank 2 and an
entry there waiting more than 2^17 cycles. 101 changes the bank's no-free
test only for an insert that completes without a split while every sublist
is used. 104 and 108 lie on the park queue, which no legal insert enters.

101 was tried on the top bench's ``split_pairs`` run, the one run that
uses all 48 sublists of a bank, with the change made in every bank. With 16
splits the run fails exactly as it does on the RTL (a busy bank held an
offered enqueue in 109 cycles with 1,316 of 1,536 entries held), and with
11 it passes, so the case is not reached there either. The pending list
gives each survivor's argument.

What stays open
---------------

The top is not signed off: its mutant check misses both bars by one, and
its gate-level ``edges`` run still fails in the command's simulator, the
``tool:`` row, with ``make gate-sim`` standing in. The top bench's runs took
70 s together, over the command's guide of 40 s. The cases of the bank's
busy state that the specification lists under Free sublists and busy stay
as they were in *final-15*.
