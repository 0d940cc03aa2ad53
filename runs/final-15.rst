final-15: the split that writes one word
========================================

A run of inserts that each split a sublist, one every four cycles with
requests also every four cycles, booked every edge of a bank's sublist port:
the request read, the insert read and the two drains of each split. No merge
could read until the run ended, and a run longer than the free sublists
beyond the spare turned the bank busy below its limit (design review row 42).
The bank's split was changed in 02d00c5, and both levels were laid out again
from a clean checkout of 821ad92 as ``bank-19`` and ``top-19``.

Cause and repair
----------------

A split now writes only the half that takes the new entry, to the free
sublist, a lower half from position 0 and an upper half from position 7.
The other half stays in the old word at its positions, unwritten, and only
its mask is cut. When the new entry joins the lower half, the lower half
takes the free address at the split's position and the old address moves up
one position with the upper half. A split therefore enters one word at
``E + 6``, as an ordinary insert does, and the upper-half push at ``E + 7``
with every rule that waited for it is gone. In a run of splits with requests
every four cycles the port is booked at three edges in four, and maintenance
reads in the fourth.

A request whose search snapshot was taken before such a split still reads
the old word at its old address with its old mask, and its select follows
the entry that it finds into the half that holds it. The second search stage
compares the held candidate against the address that its half moved to, from
a register loaded at the split's edge, and names the old address for the
split position, so neither adds a gate to the stage's slowest path. A scrub
visit under way follows the split sublist up one position.

The merge scan also runs at every occupancy now, instead of only while
twelve or fewer sublists are free, so pairs that releases thin out are
joined before a run of splits needs the sublists.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before (02d1583)
     - 02d00c5
   * - top ``crowd``, crowded-bank phase: 22 splits four cycles apart into a bank of 360 entries with requests running
     - busy at 363 entries with four splits to go
     - no busy, STALL_COUNT unchanged
   * - bank ``split_run``: 14 full sublists split four cycles apart with requests every four cycles
     - no merge during the run
     - a merge completes during the run (seeds 1 to 8)
   * - one-bank stream of flows shaped to rates of 640 and 1,000 (probe outside the bench, seeds 2, 3, 4 and 14, not kept)
     - 217.09 to 224.57 M/s in the worst window
     - 223.73 to 225.02 M/s in the worst window

What stays open
---------------

A review of the changed rules from the requirements and the specification
alone (design review rows 47 to 52) found six faults in the text, all
mended there; the RTL already behaved as the mended text says. It also
found that no rule within one port of four accesses in four cycles keeps up
with a run of splits whose mergeable pairs come only from the splits, since
a merge needs three of the accesses left to maintenance while each split
takes a free sublist (row 49). The top bench's ``split_pairs`` run, kept
outside the sign-off list, shows it: 16 full sublists each followed by a
one-entry sublist in bank 0 (272 entries) take 16 splitting inserts with
requests running, no merge completes during the run, all 48 sublists are
used, and busy holds an offered enqueue in 109 cycles from 275 entries
(STALL_COUNT +114). With 11 splits it passes. From 374 entries at 48
sublists no maintenance can avoid busy in a run of splits into lower halves,
which the ``crowd`` run's ``unavoidable_busy`` phase now covers.

The one-bank streams shaped deeper than the workload still lose up to 0.6%
of their rate in the first window after the bank fills, while its merges
catch up with the thinned sublists.

The pipeline model now splits by the new rule (one word to the free
address, the other half kept with its mask cut) and passes: 5,052,839
states in 96 s for ``pipeline`` and 9,790,936 in 130 s for ``crowded``, with
scratch copies of four faults of the split each failing.

Layout
------

``bank-19`` and ``top-19`` were built from a clean checkout of 821ad92 by
``make layout`` at eight threads; a layout of the same RTL in the working
checkout before it gave the same figures. The bank's synthesized area grew
from 12,274.2 to 12,334.8 um2 with the macros, although the netlist has 68
cells fewer (see Area trim below). The placed bank holds 64,860 cells and 9,368.3 um2, and
the own utilization check reads 56.0% (56.01% before rounding), 0.01 point
above its band of 52 to 56% around the specification's 54%. The outline
stays at its limit of 22,698 um2, so the miss is not met by a larger core.
The lock check refuses a pending row that the locked list does not hold, so
the miss is listed in the README and the integration notes. Setup closed at +21.7 ps against +11.2
on ``bank-18``; the flow's worst path is still the insert search's target
into the write buffer's lookup (``read_slot``).

.. code-block:: text

   sched_bank clock_tree:            setup: worst slack 3.4 ps, total negative slack 0.0 ps
   sched_bank global_route_repaired: setup: worst slack 7.5 ps, total negative slack 0.0 ps
   sched_bank final:                 setup: worst slack 12.8 ps, total negative slack 0.0 ps
   sched_bank final:                 cells: 64860, area 9368.3 um2, utilization 55.7%
   limoges_sched final:              setup: worst slack 29.5 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-18`` / ``top-18``
     - ``bank-19`` / ``top-19``
   * - sign-off verdict, bank
     - SIGNOFF PASS (mutants 26 of 30, control 20 of 20)
     - SIGNOFF PASS (mutants 26 of 30, control 19 of 20)
   * - sign-off verdict, top
     - SIGNOFF OPEN (mutants 25 of 30, gatesim ``tool:`` row)
     - SIGNOFF FAIL on levels only (mutants 25 of 30, gatesim ``tool:`` row open); levels passes alone on the bank's second run
   * - setup, bank and top (sign-off)
     - +11.2 ps, +112.0 ps
     - +21.7 ps, +24.2 ps
   * - hold at FF, bank and top (sign-off)
     - +11.2 ps, +13.9 ps
     - +10.4 ps, +19.2 ps
   * - bank cells, synthesis and placed
     - 54,118, 64,422
     - 54,050, 64,860
   * - bank utilization (own check)
     - 55.6%
     - 56.0%, listed
   * - bank scan chains
     - 4 x 2,221
     - 3 x 2,223 and 2,224
   * - flat timing, worst setup and hold
     - +326.8 ps, +46.2 ps
     - +275.1 ps, +57.0 ps
   * - link share, worst top part
     - 0.527 ns (bank 2 up)
     - 0.608 ns (bank 2 down)
   * - power, bank and whole block
     - 31.67 mW, 158.8 mW
     - 31.67 mW, 159.2 mW
   * - top bench time in the sign-off run
     - 66 s
     - 91 s

The top's setup figure fell from +112.0 to +24.2 ps. Its worst path now
runs from the ``deq_ready`` input, with its 500 ps input delay, to
``u_dequeue.reserved[1]``, and three hold buffers that the flow put behind
the port take 85 ps of it.

The bank's first whole run, on the bench of 821ad92, failed only its mutant
check, 25 of 30: besides three survivors argued unreachable (a time raised
short, the park queue's count, a waiting reclaim's used test), the draw kept
a change of the new tail sublist's mask and one of a merge's copy of its
second sublist's minimum rank. The bench then took two tests: ``tail_pair``,
which predicts the compactions and merge of a tail split's lone entry, and
``merge_release``, in which a merge takes the second sublist's minimum rank
after a request has emptied the first. The second run, at 18d9e18, catches 26
of 30 and gives SIGNOFF PASS with 28 checks. The tail mask change still
survives in this draw; ``tail_pair`` catches it in the form in which the mask
marks position 15.

The top's first whole run, at 857f759, read the bank's first run and so
failed its levels check; its mutant draw caught 25 of 30 (survivors 11, 12,
17, 25 and 27, argued in signoff/pending) and 14 of 20 in control logic.
Run alone on the bank's second run (``--only levels``), the levels check
passes. A second whole run of the top was started and stopped before its end
to leave the machine to the continuous-integration run of the trimmed RTL
below.

These of the project's own checks pass on this build: the scan shift through
the bank's chains (2,223, 2,223, 2,223 and 2,224 flops, the first three
inverting) and the top's (9,851, 9,851, 9,851 and 9,855, each inverting),
the four-state check after reset, the SLVT share (24.4% and 5.2%), the
channels (11.880 and 11.934 um), the IR drops added (1.82% on VDD, 1.81% on
VSS), the dequeue latency (10 cycles from each bank), flat timing, the link
share, the gate-level runs of both netlists (``make gate-sim``, standing in
for the sign-off command's gatesim) and the top's floorplan check. ``make
handoff`` built and read back every view of both levels (worst setup +13.1
and +32.1 ps, hold +10.5 and +19.6 ps in its reads). The bank's utilization
check fails at 56.0%, and the bank's floorplan check at 56.38%, as above and
below.

Not checked: the sign-off command's gate-level ``edges`` run of the top
still fails in its simulator at 1.6d (the ``tool:`` row, tried again on the
``top-18`` build on 2026-12-27 with the same result), and ``make gate-sim``
stands in. The shaping depths beyond the workload's were measured with a
probe outside the bench, not kept.

Area trim
---------

The floorplan check, which continuous integration runs on the placed bank,
estimates utilization from the synthesized cells times the flow's growth
factor of 1.22, and on the RTL of ``bank-19`` it read 56.38% against its band
of 52 to 56%:

.. code-block:: text

   utilization 56.38% by the synthesized cells times 1.22 (target 54% +- 2), 53.36% as placed
   FAIL utilization 56.38% is off the target of 54% +- 2

A generic synthesis of the bank before and after the split's change showed
540 more two-way selects and fewer other gates. Most came from two places:
the upper half's word, which now carried data in all 16 positions into the
select in front of the write buffer, and a select on all 48 descriptor
addresses in the second search stage. 1692569 keeps the upper half's word
constant at positions 1 to 6, which no upper half uses, names the old
address of a moved split in the correction that already gives the split
position its old mask, and derives the upper half's position offset from
the bound. Nothing seen at the ports changed: the twelve sign-off runs of
the top bench, 18 bank tests at seeds 1 to 4 and ``split_pairs`` give the
same results, and the floorplan check then reads 55.19%.

``bank-20`` is a layout of that RTL from a clean checkout of 57be2b2 (same
RTL as 1692569) at six threads:

.. code-block:: text

   sched_bank synthesis:  Chip area for module '\sched_bank': 12170.122575
   sched_bank final:      setup: worst slack 3.5 ps, total negative slack 0.0 ps
   sched_bank final:      hold: worst slack 11.0 ps, total negative slack 0.0 ps
   sched_bank final:      cells: 64299, area 9277.8 um2, utilization 55.2%
   PASS utilization: 55.5% (9342.1 um2 of 64299 cells and 2205 taps over 22052.2 um2 core less 5211.3 um2 of 3 macros with 2.16 um halos), within 52 to 56%

Its whole sign-off run at 7d8ab71 gives SIGNOFF PASS with 28 checks passed:
setup +13.2 ps, hold +10.7 ps at FF, clock slew 38.2 ps, IR drop 0.31%,
31.81 mW, coverage 97.2% and 94.2%, and 26 of 30 mutants with 20 of 20 in
control logic (survivors 1, 15 and 19 as on ``bank-19``, and one that holds
bit 3 of a write-buffer slot's age at 0, which matters only for a word older
than seven cycles). The bank's scan shift passes on its four chains of
2,222, 2,222, 2,222 and 2,223 flops. A layout of the top around it from the
same checkout, ``top-20``, reached GDS with setup +93.0 ps and hold +19.6 ps
in the flow's own timing (22,120 cells), but has had no sign-off run and no
own checks, so the chain table in the integration notes still gives
``bank-19``'s lengths. A continuous-integration run of 7d8ab71 from a clean clone with an
empty HOME passed all eight steps.
