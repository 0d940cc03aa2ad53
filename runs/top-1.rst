top-1: first placement of the top
=================================

Run at commit 50bc75f with ``make place-limoges_sched FLOW_THREADS=4``,
after the bank of run ``bank-1``, whose abstract and slow-corner timing view
were written from its placed database. Timing through the banks therefore
rests on a placed, not routed, bank view and is an estimate.

.. code-block:: text

   setup: worst slack 33.7 ps, total negative slack 0.0 ps
   hold: worst slack -6.7 ps, total negative slack -66.8 ps
   cells: 8208, area 1260.4 um2, utilization 4.8%
   threshold mix: R 85.0%, L 9.3%, SL 5.7%

The top's own logic is 7,005 cells at synthesis, half of the planned 14,000;
nothing was added to reach the plan. The L is derived from the bank's size of
this run (147.4 um), so it is larger than the planned 428 x 268 um. Hold is
before the clock tree and is not judged.

In this run every top pin sat on the north edge; the pin sides of the plan
(enqueue on the notch edges, dequeue on the south edge, APB on the west) were
not yet applied.
