bank-1: first placement of the bank
===================================

Run at commit 50bc75f with ``make place-sched_bank FLOW_THREADS=8`` in a
clean checkout, as continuous integration runs it.

Synthesis gave 61,711 cells (9,765 registers, 8,584 um2) against a plan of
25,000 and a sign-off ceiling of 75,000 (1.5 times 50,000), and missed the
clock by 484 ps on its own estimate. The floorplan derives the core from that
area at 54% utilization over the core less macros and halos, which gave a
core of 145.3 um square against the planned 120 um. Scan, repair and buffers
brought the placed cells to 71,251 and the placed utilization to 62.7%.

.. code-block:: text

   setup: worst slack -169.4 ps, total negative slack -187869.9 ps
   hold: worst slack 25.5 ps, total negative slack 0.0 ps
   cells: 71251, area 9962.5 um2, utilization 62.7%
   threshold mix: R 55.9%, L 27.7%, SL 16.3%
   rdq_slot[1]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL) 1047.40 1216.81 -169.41 (VIOLATED)
   rec_rest_elig[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1046.51 1185.94 -139.44 (VIOLATED)
   scan chains of [2441, 2441, 2441, 2442] flops, 2.00 um apart on average

The failing paths start at the insert stage registers (``is2_entry``) and
the held record, run through chains of AO332 and OA332 cells that choose the
insert slot and the rest of the held sublist, and end at the park-queue slot
and the held record's rest fields. Both are single-cycle decisions over the
16 entries of a word that the bank makes in the cycle after the memory
read. Shift mode has 3.1 ns of setup slack.

Diagnosis: the size comes from the bank's structure as written. About 9,800
flops, 16,500 cells of descriptor array with two write buses and shifts in
both directions, a four-word write buffer (8,300 cells) that keeps snapshot
copies for requests, and separate compaction for inserts and merges. The
timing misses come from the same decisions being taken in one cycle.

Next: split the slot choice and the rest-of-sublist update over the two
cycles that the insert already has before its commit, and reduce the write
buffer and the second descriptor write bus. Not done yet, so the placement
target (WNS no worse than -56 ps) and the planned size are both missed.
