bank-2: the bank at 48 sublists, and the top placed against it
===============================================================

Run at commit 6de7c7d by ``.ci/run`` in a clean checkout (``make
place-sched_bank FLOW_THREADS=8``), then ``make place-limoges_sched
FLOW_THREADS=4`` on the same build.

Two changes since ``bank-1``. ``SUBLISTS`` went from 64 to 48, which the
sizing rule asks for: a synthesis of each gave 61,711 and 52,257 bank cells,
and 48 comes nearest the planned 25,000. The park queue behind a split with
no free sublist went from four to five entries, after the testbench's
``full`` run showed a lost and a doubled insert.

.. code-block:: text

   bank, functional mode
   setup: worst slack -20.2 ps, total negative slack -3002.1 ps
   hold: worst slack 23.5 ps, total negative slack 0.0 ps
   cells: 59974, area 8683.8 um2, utilization 63.6%
   threshold mix: R 50.6%, L 25.9%, SL 23.6%
   sel_stats[39]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1048.89 1069.07  -20.17 (VIOLATED)
   utilization 53.82% by the synthesized cells (target 54% +- 1), 63.52% as placed
   scan chains of [2205, 2205, 2205, 2206] flops, 1.98 um apart on average

   top, functional mode
   setup: worst slack 19.1 ps, total negative slack 0.0 ps
   hold: worst slack -6.5 ps, total negative slack -81.6 ps
   bank 139.536 x 139.590 um, die 488.754 x 309.420 um

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-1``
     - ``bank-2``
   * - bank cells at synthesis
     - 61,711
     - 52,069
   * - bank WNS at placement
     - -169.4 ps
     - -20.2 ps
   * - bank TNS
     - -187.9 ns
     - -3.0 ns
   * - bank core
     - 145.3 um
     - 137.4 um
   * - top WNS at placement
     - +33.7 ps
     - +19.1 ps

Both levels now lie within 5% of the period at placement (no worse than
-56 ps). The worst bank path runs from the sublist memory's read data
(240 ps with its 10% derate, an estimate from its typical view) through the
select's majority and AO331 chain to the select statistics register; the
insert-slot and park-queue paths of ``bank-1`` are a few picoseconds behind.
The top's timing through the banks rests on the placed bank's slow view and
is an estimate. Hold is before the clock tree and not judged. The bank is
still twice its planned size and its placed utilization is 63.6% against the
specification's 54%, because the core is sized from the synthesized cells.
