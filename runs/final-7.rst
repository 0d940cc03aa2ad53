final-7: the bank's signed-off run, and the top with the release map
=====================================================================

The bank's layout is ``bank-6`` (commit f90bc35), unchanged. A whole run
with ``--record`` wrote its figures to ``runs/signoff.csv`` and gave the
first verdict that signs a level off:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2578 s
   SIGNOFF PASS sched_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Release map
-----------

Review case 18 was open: a flow idle across almost a whole wrap of ``V`` or
``T`` was ranked or shaped from its stored tags, and the ``wrap`` run failed
for both. A sweep of the records cannot keep up with ``V``, which can pass
2^17 in a few releases. Commit 3857b11 adds a map of one bit a flow in the
enqueue unit, set by each release and cleared by the flow's next enqueue; a
record whose bit is set at ``a + 4`` restarts from ``V`` and ``T`` (the
interface's rule, with releases by requests up to ``a - 5``). The model and
bench follow in e6d8689, with four cutoff cases in the ``edges`` run, each
seen to fail when the model's cutoff moves by one cycle. The wrap run, outside
the sign-off list because its time part takes 62 s, now passes:

.. code-block:: text

   note: wrap: V is 262104, flow 800 last ranked 1000
   note: wrap: waiting 523236 cycles for T to wrap
   note: wrap: 5 old records restarted from V and T
   BENCH PASS

The map doubles the top's own logic at synthesis (7,791 to 15,918 cells),
but timing holds:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - ``top-6``
     - ``top-7``
   * - cells at synthesis, placed
     - 7,791, 14,958
     - 15,918, 28,276
   * - setup at SS (sign-off)
     - -0.9 ps (``top-5``)
     - +51.3 ps
   * - hold, worst mode and corner (sign-off)
     - not run
     - +21.4 ps (shift, FF)
   * - clock slew, skew at the top's registers
     - not run
     - 31.9 ps, 134.9 ps
   * - static IR drop (top's share)
     - 1.38% (``top-3``)
     - 1.38%
   * - power at TT, the four banks included
     - not run
     - 151.5 mW

The top's whole run
-------------------

``top-7`` was built with ``make layout-limoges_sched FLOW_THREADS=4`` at
3857b11 and its whole run took 81 minutes, most of it in drc:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 703 s
   FAIL  lvs          1 of 3 items passed, 1042 s
           fail gds/cells: 6 cells differ between the GDS and the database: u_bank1 (sched_bank) is not at its place in the GDS, ...
   OPEN  mutants      1 of 2 items passed, 2652 s
   FAIL  drc          2 of 74 items passed, 4889 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL limoges_sched (not signed off): 25 passed; failed: gatesim, drc, lvs, record; open: mutants

The GDS merge had placed the three mirrored banks off their sites. The
reader takes relative LEF paths from the DEF's folder, missed the bank's LEF
and drew it as an empty macro, so each flip turned about the wrong edge
(``Macro not found in LEF file: sched_bank`` in the merge's log). With the
paths made absolute (3c5dba9) the banks sit at their DEF places. A run of
``--only drc,lvs,levels`` on the new GDS gives:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1199 s
   FAIL  drc          3 of 4 items passed, 4521 s
           fail rule/M4.S.2: 218 of 'Min. horizontal spacing between M4 : 40nm' at (187.86, 61.07) in limoges_sched, (187.84, 61.07) in limoges_sched, (187.86, 62.22) in limoges_sched and 215 more; stock blocks have none
           note: the deck ran on 344 of the die's 1716 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 1 s

The remaining drc markers lie in the dequeue slot, near the flow-state
memories' M4 pins, and their cause is not yet found. The deck judged 344 of
the die's 1,716 windows.

The gate-level ``edges`` run fails in both netlists at its APB reads on the
scan clock. The simulator's dataflow optimization computes the test half of
both clock muxes once, at time 0, so in test mode neither domain clock
toggles, while the netlist's mux (an OA222) is correct. The same synthesized
netlist, built again with ``-fno-dfg``, passes the run with the same APB
trace as the RTL. This is listed as a fault of the command's simulation.

Mutants: 24 of 30 with this draw, as before; the survivors are listed in
``signoff/pending``. The one new kind is in the release map (survivor 4), and
no run yet makes a duplicate wait across a release of the aliased flow.

Own checks on ``bank-6`` and ``top-7``
--------------------------------------

.. code-block:: text

   PASS scan-shift: 4 chains of 2205/2206/2205/2206 flops (inverting: 0, 2), 806 bits shifted out, each after its chain length with the expected inversion
   PASS x-check: 0 unknown control values in 600 main and 68 APB cycles after reset, enq_ready first high in cycle 258
   PASS slvt-share: sched_bank 21.4% (13643 of 63891), limoges_sched 4.4% (1233 of 28276), at most 28%
   PASS utilization: 54.8% (9073.6 um2 of 63891 cells and 2196 taps over 21780.4 um2 core less 5210.8 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS channels: u_bank0-u_bank3 11.880 um, u_bank1-u_bank2 11.982 um, each at most 12 um
   PASS ir-sum: VDD 1.649% (sched_bank 0.269 + limoges_sched 1.380), VSS 1.629% (sched_bank 0.277 + limoges_sched 1.352), each at most 3%
   PASS flat-timing: setup at SS worst +328.7 ps (u_bank2 down) of 8 figures, hold at FF worst +55.5 ps (u_bank1 down) of 8 figures, with extracted parasitics and propagated clocks
   PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11

The IR figures rest on the SRAMs at 4 mW each and their timing on
typical-only views, so both are estimates.

Hand-off figures for each bank, from the flat timing of both netlists with
each level's SPEF (setup at SS, hold at FF, ``down`` from the top into the
bank) and from the bench logs' per-bank latency lines:

.. list-table::
   :header-rows: 1

   * - bank
     - setup down, up (ps)
     - hold down, up (ps)
     - dequeue latency (cycles)
   * - ``u_bank0``
     - +594.2, +571.7
     - +64.4, +59.1
     - 10
   * - ``u_bank1``
     - +613.6, +622.1
     - +55.5, +59.2
     - 10
   * - ``u_bank2``
     - +328.7, +391.9
     - +140.7, +114.0
     - 10
   * - ``u_bank3``
     - +599.5, +548.8
     - +62.1, +65.1
     - 10
