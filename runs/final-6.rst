final-6: whole sign-off runs of bank-6 and top-6
================================================

Layouts ``bank-6`` and ``top-6`` were built at commit f90bc35 with ``make
layout-sched_bank layout-limoges_sched FLOW_THREADS=8`` from an empty build
folder. ``signoff run signoff/sched_bank.toml -j 6`` then ran every check on
the bank.

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, macros, lvs
   PASS  electrical, parasitics, slack, corners, equiv, bench, coverage
   PASS  exceptions, constrained, clocks, sdc, routing, power, ir, drc, rtl
   PASS  gatesim, crossings
   PASS  mutants      2 of 2 items passed
   FAIL  record       runs/signoff.csv has no row for sched_bank: run once with --record, and commit it
   SIGNOFF FAIL sched_bank (not signed off): 27 passed; failed: record

The only miss is the record of figures, which did not exist yet. A later run
with ``--only size,placement --record`` wrote the first four figures to
``runs/signoff.csv``; the timing and power figures join it at the next whole
run with ``--record``. Because of that miss the bank is not signed off, and
the top's check of its levels cannot pass against this run.

.. list-table::
   :header-rows: 1

   * - figure (bank)
     - value
   * - setup slack, SS / TT / FF
     - +30.7 / +121.7 / +161.2 ps
   * - hold slack, SS / TT / FF
     - +22.6 / +15.6 / +10.3 ps
   * - shift mode, setup at SS
     - +3.15 ns
   * - clock skew, port skew, largest clock slew at TT
     - 15.7 ps, 7.0 ps, 35.0 ps
   * - power at TT, of which the memories
     - 30.1 mW, 20.2 mW
   * - static IR drop
     - 0.28%
   * - DRC markers judged
     - 0
   * - cells placed, wire length
     - 63,891, 487 mm

The top's whole run was started on ``top-6`` and had not finished when this
record was written; its last complete run is ``top-5`` (``top-4.rst``), and
``top-6`` differs from it by the fix for its one miss. The project's own
checks ran on the final files of both levels:

.. code-block:: text

   PASS flat-timing: setup at SS worst +288.6 ps (u_bank2 down) of 8 figures, hold at FF worst +54.0 ps (u_bank0 down) of 8 figures, with extracted parasitics and propagated clocks
   PASS scan-shift: 4 chains of 2205/2206/2205/2206 flops (inverting: 0, 2), 806 bits shifted out, each after its chain length with the expected inversion
   PASS slvt-share: sched_bank 21.4% (13643 of 63891), limoges_sched 5.5% (827 of 14958), at most 28%
   PASS utilization: 54.8% (9073.6 um2 of 63891 cells and 2196 taps over 21780.4 um2 core less 5210.8 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS channels: u_bank0-u_bank3 11.880 um, u_bank1-u_bank2 11.982 um, each at most 12 um
   PASS x-check: 0 unknown control values in 600 main and 68 APB cycles after reset, enq_ready first high in cycle 258

Not run on these layouts: ``ir-sum`` and ``latency-bank``, which read the
top's whole sign-off report and bench logs. On the ``top-3`` report the top's
IR drop was 1.38% and the bank's 0.29%, 1.67% together against 3%. The scan
shift simulation covers the bank's chains only. All timing through the SRAMs
rests on their typical-only views and is an estimate.
