Runs
====

Each row is one run of the flow from a clean build folder at the commit
named. Timing is at SS for setup and at the worst corner for hold, with 5%
OCV, 35 ps setup and 8 ps hold uncertainty; up to detailed placement the
clocks are ideal, after it they are propagated through the tree. Figures
marked (flow) are the flow's own, on its own extraction; the others are the
sign-off command's. Overflow is global routing's last overflow, or the
placer's density overflow before routing. DRC is the detailed router's count
of violations inside the die; the top's router also reports 54 markers where
enqueue pins touch the notch of the L, which no wire can mend and which the
sign-off command's routing check does not count. Every path through an SRAM
rests on its typical-only view with a 10% derate, so the timing figures are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - cells (at synthesis)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``bank-1``
     - 50bc75f
     - ``sched_bank``
     - detailed placement
     - 71,251 (61,711 at synthesis)
     - -169.4
     - -187.9
     - +25.5
     - 0.099 (placer)
     - not routed
     - 9,962
   * - ``top-1``
     - 50bc75f
     - ``limoges_sched``
     - detailed placement
     - 8,208 (7,005 at synthesis)
     - +33.7
     - 0
     - -6.7
     - n/a
     - not routed
     - 1,260
   * - ``bank-2``
     - 6de7c7d
     - ``sched_bank``
     - detailed placement
     - 59,974 (52,069 at synthesis)
     - -20.2
     - -3.0
     - +23.5
     - 0.099 (placer)
     - not routed
     - 8,684
   * - ``top-2``
     - 6de7c7d
     - ``limoges_sched``
     - detailed placement
     - 8,395 (7,012 at synthesis)
     - +19.1
     - 0
     - -6.5
     - n/a
     - not routed
     - 1,266
   * - ``bank-3``
     - 98e103d
     - ``sched_bank``
     - GDS, sign-off without the function group: 21 checks pass
     - 62,915 (51,726)
     - +5.5
     - 0
     - +9.0
     - 27 tracks
     - 0
     - 8,946
   * - ``top-3``
     - 98e103d
     - ``limoges_sched``
     - GDS, sign-off without decks and function group: 6 checks fail
     - 12,945 (7,888)
     - +101.0
     - 0
     - -181.2 (shift)
     - 2 tracks
     - 0
     - 1,740
   * - ``bank-4``
     - 8c52160
     - ``sched_bank``
     - GDS, whole sign-off stopped after 24 checks, all passing
     - 62,778 (51,726)
     - +15.6 (flow)
     - 0
     - +9.6 (flow)
     - not recorded
     - 0
     - 8,950
   * - ``top-4``
     - 8c52160
     - ``limoges_sched``
     - GDS, sign-off without decks and function group: 3 checks fail
     - 14,522
     - +33.8
     - 0
     - -74.4 (shift)
     - not recorded
     - 0
     - n/a
   * - ``bank-5``
     - 64fa9b3
     - ``sched_bank``
     - GDS, not signed off
     - 63,560 (51,726)
     - +13.2 (flow)
     - 0
     - +10.5 (flow)
     - not recorded
     - 0
     - 9,003
   * - ``top-5``
     - 64fa9b3
     - ``limoges_sched``
     - GDS, sign-off without decks and function group: 1 check fails
     - n/a
     - -0.9
     - -0.9
     - met
     - not recorded
     - 0
     - n/a
   * - ``bank-6``
     - f90bc35
     - ``sched_bank``
     - GDS, whole sign-off
     - 63,891 (51,726)
     - +13.5 (flow)
     - 0
     - +10.5 (flow)
     - 19 tracks
     - 0
     - 9,010
   * - ``top-6``
     - f90bc35
     - ``limoges_sched``
     - GDS, whole sign-off
     - 14,958 (7,791)
     - +17.9 (flow)
     - 0
     - +25.5 (flow)
     - 3 tracks
     - 0
     - 1,892
   * - ``top-7``
     - 3857b11
     - ``limoges_sched``
     - GDS, whole sign-off: gatesim, drc, lvs and record fail, mutants open
     - 28,276 (15,918)
     - +51.3
     - 0
     - +21.4
     - not recorded
     - 0
     - 3,852
   * - ``bank-8``
     - 04b1e85
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF PASS
     - 62,644 (51,219)
     - +15.0
     - 0
     - +11.7
     - 50 tracks
     - 0
     - 8,947
   * - ``top-8``
     - e78e5ae
     - ``limoges_sched``
     - GDS, sign-off without the function group and drc: 19 checks pass; channel 12.054 um
     - 21,849 (15,918)
     - +72.4
     - 0
     - +18.3
     - 0 tracks
     - 0
     - 3,317
   * - ``top-9``
     - 175c664
     - ``limoges_sched``
     - GDS, whole sign-off (at 9578c8e): SIGNOFF OPEN, 26 checks pass, mutants, gatesim and drc open as listed
     - 21,248 (15,918)
     - +101.8
     - 0
     - +14.5
     - 0 tracks
     - 0
     - 3,264
   * - ``bank-10``
     - 6e9059b (RTL), 9578c8e (flow)
     - ``sched_bank``
     - GDS, layout checks: 21 pass, goals fail (die 22,992 um2 against 22,700)
     - 64,480 (53,990)
     - +35.3
     - 0
     - +11.6
     - not recorded
     - 0
     - 9,145
   * - ``bank-12``
     - efd053a
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants open as listed
     - 64,216 (53,990)
     - +20.7
     - 0
     - +10.8
     - 68 tracks
     - 0
     - 9,109
   * - ``top-12``
     - efd053a
     - ``limoges_sched``
     - GDS, layout checks without the function group, drc and levels: 20 pass
     - 21,671 (16,109)
     - +116.1
     - 0
     - +9.7
     - 1 track
     - 0
     - 3,321
   * - ``top-13``
     - 9f55475 (bank RTL of efd053a)
     - ``limoges_sched``
     - GDS, whole sign-off stopped after its mutant check (24 of 30) once the bank's scrub faults were found; flow figures
     - 21,909 (16,663)
     - +70.3 (flow)
     - 0
     - +12.4 (flow)
     - 2 tracks
     - 0
     - 3,353
   * - ``bank-13``
     - 003bbf7 (run at dc93978)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants open as listed
     - 63,889 (54,175)
     - +32.6
     - 0
     - +8.5
     - 31 tracks
     - 0
     - 9,148
   * - ``top-14``
     - 003bbf7 (bench of dc93978)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF OPEN, 25 checks pass, mutants, gatesim, drc and levels open as listed
     - 21,998 (16,663)
     - +77.8
     - 0
     - +8.7
     - 1 track
     - 0
     - 3,368
   * - ``bank-14``
     - a025335 (release 1.0, clean checkout)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants open as listed
     - 64,033 (54,175)
     - +23.6
     - 0
     - +8.3
     - 33 tracks
     - 0
     - 9,139
   * - ``top-15``
     - a025335 (release 1.0, clean checkout)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF OPEN, 25 checks pass, mutants, gatesim, drc and levels open as listed
     - 22,151 (16,663)
     - +63.6
     - 0
     - +18.9
     - 1 track
     - 0
     - 3,385

   * - ``bank-14``, streamed again
     - b0d6617 (sign-off at 70ab478)
     - ``sched_bank``
     - GDS with the SRAMs as empty cells, whole sign-off: SIGNOFF PASS, 29 checks pass
     - 64,033 (54,175)
     - +23.6
     - 0
     - +8.3
     - 33 tracks
     - 0
     - 9,139
   * - ``top-15``, streamed again
     - b0d6617 (sign-off at 70ab478)
     - ``limoges_sched``
     - GDS with the SRAMs as empty cells, whole sign-off: SIGNOFF OPEN, 28 checks pass, mutants and gatesim open as listed
     - 22,151 (16,663)
     - +63.6
     - 0
     - +18.9
     - 1 track
     - 0
     - 3,385
   * - ``sched_bank`` at 94d17cc
     - 94d17cc
     - ``sched_bank``
     - GDS, own utilization check only: 56.4% against at most 56%, which led to 70cfbed (``final-12.rst``)
     - 67,358 (54,560)
     - +5.2 (flow)
     - 0 (flow)
     - +9.3 (flow)
     - not read
     - 0
     - 9,426
   * - ``bank-15``
     - 639c2ac (clean checkout; sign-off at e02b551)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants open as listed
     - 65,912 (54,562)
     - +21.1
     - 0
     - +10.2
     - 36 tracks
     - 0
     - 9,323
   * - ``top-16``
     - 639c2ac (clean checkout; sign-off at e702b9f)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, gatesim and levels open as listed
     - 21,799 (16,663)
     - +76.3
     - 0
     - +12.8
     - 1 track
     - 0
     - 3,342
   * - ``bank-16``
     - cfbeb82 (clean checkout)
     - ``sched_bank``
     - GDS, flow's timing only: setup missed after the tail split merged both halves' minima on the commit path, which led to 8f38fe3 (``final-13.rst``)
     - 66,048 (54,097)
     - -59.2 (flow)
     - -39.2 (flow)
     - +8.7 (flow)
     - 61 tracks
     - 0
     - 9,296
   * - ``bank-17``
     - 8f38fe3 (clean checkout; sign-off at 72e952f)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants open as listed
     - 64,998 (54,368)
     - +23.0
     - 0
     - +10.8
     - 28 tracks
     - 0
     - 9,296
   * - ``top-17``
     - 8f38fe3 (clean checkout; sign-off at e23d197)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF OPEN, 26 checks pass, mutants, gatesim and levels open as listed
     - 22,175 (16,663)
     - +86.1
     - 0
     - +12.0
     - 3 tracks
     - 0
     - 3,377
   * - ``bank-18``
     - 32c0ecc (clean checkout; sign-off at e01bae4)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks pass
     - 64,422 (54,118)
     - +11.2
     - 0
     - +11.2
     - 63 tracks
     - 0
     - 9,293
   * - ``top-18``
     - 32c0ecc (clean checkout; sign-off at 6e62e65)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants and gatesim open as listed
     - 22,144 (16,663)
     - +112.0
     - 0
     - +13.9
     - 1 track
     - 0
     - 3,383
   * - ``bank-19``
     - 821ad92 (clean checkout; sign-off at 18d9e18)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks pass (the first run at 821ad92's bench failed only its mutants, 25 of 30)
     - 64,860 (54,050)
     - +21.7
     - 0
     - +10.4
     - 33 tracks
     - 0
     - 9,368
   * - ``top-19``
     - 821ad92 (clean checkout; sign-off at 857f759)
     - ``limoges_sched``
     - GDS, whole sign-off: SIGNOFF FAIL, 26 checks pass, mutants and gatesim open as listed; levels failed on the bank's first run and passes alone on its second
     - 22,493 (16,663)
     - +24.2
     - 0
     - +19.2
     - 1 track
     - 0
     - 3,409
   * - ``bank-20``
     - 57be2b2 (clean checkout; sign-off at 7d8ab71)
     - ``sched_bank``
     - GDS, whole sign-off: SIGNOFF PASS, 28 checks pass
     - 64,299 (53,004)
     - +13.2
     - 0
     - +10.7
     - 34 tracks
     - 0
     - 9,278
   * - ``top-20``
     - 57be2b2 (clean checkout; sign-off at 4803a7e)
     - ``limoges_sched``
     - GDS around ``bank-20``, whole sign-off: SIGNOFF OPEN, 27 checks pass, mutants and gatesim open as listed
     - 22,120 (16,663)
     - +87.3
     - 0
     - +14.9
     - 16 tracks
     - 0
     - 3,380

Records
-------

* ``bank-1.rst``: the first placement of the full bank, which misses the
  placement target and the planned size.
* ``top-1.rst``: the first placement of the top with the four banks as blocks.
* ``bank-2.rst``: the bank at 48 sublists with a five-entry park queue,
  within the placement target, and the top placed against it.
* ``bank-3.rst``: the bank to GDS, with the core sized for its cells after
  repair, macro pins on the routing tracks and the scrub's count removed from
  the worst path; its first sign-off run.
* ``top-3.rst``: the top to GDS and its first sign-off run, with six failed
  checks and their causes.
* ``top-4.rst``: runs ``top-4`` and ``top-5``, which took shift-mode hold,
  port buffers and the banks' scan inputs to sign-off.
* ``final-6.rst``: the sign-off runs of ``bank-6`` and ``top-6``.
* ``final-7.rst``: the bank's signed-off run, the release map in ``top-7``,
  the top's whole run and the GDS merge fault it found.

* ``bank-split.rst``: the bank's RTL in one module per unit and its proof
  against the frozen RTL.
* ``final-8.rst``: ``bank-8`` signed off, the 1.6:1 outline, the chains
  through the banks, hold repair without padding, the drc markers inside the
  flow-state memories' abstracts, the gate-level simulator fault, the top's
  whole run on ``top-9`` and the hand-off views.

* ``handoff-clean.rst``: ``make handoff`` from a clean clone, which rebuilt
  ``bank-8`` and ``top-9`` bit for bit.
* ``final-9.rst``: ``top-9``'s finished whole run, the scrub between inserts,
  the bank's time from reset, the outline held to its goal, and the layout
  checks of ``bank-12`` and ``top-12``.

* ``final-10.rst``: the rank window's lower edge by a fixed rule, two faults
  of the bank's scrub in a bank with few free sublists, and the whole runs
  of ``bank-13`` and ``top-14``.

* ``release-1.0.rst``: release 1.0 from a clean checkout, with the shift-mode
  SDC that leaves ``scan_en`` free, the whole runs of ``bank-14`` and
  ``top-15``, the own checks and the sign-off command's release bars.

* ``final-11.rst``: the SRAMs as empty cells in both GDS files, the top's drc
  passing, the bank's scrub case and its mutant, and the whole runs of
  ``bank-14`` and ``top-15`` streamed again.

* ``final-12.rst``: the bank's busy state repaired, the runs ``busy_idle``
  and ``shaped_rate``, the review of the new rules, the shift through the
  top's chains, and the whole runs of ``bank-15`` and ``top-16``.
* ``final-13.rst``: the tail split, its review, the layout that missed setup
  with its first form, and the whole runs of ``bank-17`` and ``top-17``.
* ``final-14.rst``: merges and compactions while inserts are in flight, the
  faults found on the way, the review of the changed rules, and the whole
  runs of ``bank-18`` (signed off) and ``top-18``.
* ``final-15.rst``: the split that writes one word, the merge scan at every
  occupancy, the review of the changed rules, the case that stays open, and
  the whole runs of ``bank-19`` (signed off) and ``top-19``, and the area
  trim signed off as ``bank-20``.
* ``final-16.rst``: the whole run of ``top-20`` around ``bank-20``, the own
  checks and hand-off views on both, and the top's redrawn mutants.

``sched_bank_final.png`` and ``limoges_sched_final.png`` show the layouts of
``bank-20`` and ``top-20``, without the supply straps.
