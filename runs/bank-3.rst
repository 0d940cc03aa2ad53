bank-3: the bank from RTL to GDS, and its first sign-off run
=============================================================

Run at commit 98e103d with ``make layout-sched_bank FLOW_THREADS=8``, then
``signoff run signoff/sched_bank.toml --only logic,timing,layout,decks -j 4``
on the result. The bench, coverage, mutant and gate-level groups were left
out of this run and are judged in a whole run of their own.

Three changes since ``bank-2``. The core is sized for the cell area after
repair and the clock tree (synthesized area times 1.22), so it grew from
137.4 to 147.5 um. The sublist macros are moved by less than one track pitch
so that their M4 pins lie on M4 tracks: a first route of the old floorplan
stopped with no access point on 1,563 macro pins (``DRT-0073``), because
every macro row sat 24 nm off the track grid. And the scrub's wrap test no
longer counts the used descriptors. After the clock tree that 48-input count
led the worst path of the rehearsal layout, from a descriptor's used bit
through 45 cells of adder to a descriptor's eligibility register:

.. code-block:: text

   u_descriptors.g_desc[36].elig_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1284.42 1335.93  -51.51 (VIOLATED)

Because used descriptors are contiguous from position 0, the used bit of the
next descriptor gives the same answer. With it, setup after the clock tree
went from -51.5 ps to +3.1 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - utilization
   * - clock tree
     - +3.1
     - 0
     - +7.5
     - 60,636
     - 52.8%
   * - global route, before repair
     - -27.0
     - -1,047
     - +4.9
     - 60,636
     - 52.8%
   * - global route, repaired
     - -0.4
     - -0.4
     - +8.0
     - 61,813
     - 53.6%
   * - routed, extracted
     - -0.2
     - -0.2
     - +8.1
     - 61,813
     - 53.6%
   * - final, after repair on extracted wires
     - -0.3
     - -0.3
     - +9.3
     - 62,915
     - 54.1%

The flow's own timer left one endpoint 0.3 ps short
(``rec_rest_elig[12]``). The sign-off command, with its own extraction, reads
setup at +5.5 ps at SS and hold at +9.0 ps at FF, and passes. Global routing
ended with 27 tracks of overflow on 25 edges, detailed routing with no
violation.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3137 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
   SIGNOFF PARTIAL sched_bank (not signed off): 21 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +5.5 / +105.4 / +154.4 ps
   * - hold slack, SS / TT / FF
     - +23.9 / +14.8 / +9.0 ps
   * - shift mode, setup at SS
     - +3.12 ns
   * - clock latency at SS, skew, port skew
     - 230 ps, 20 ps, 11 ps
   * - largest clock slew at TT
     - 37.4 ps (limit 60)
   * - power at TT, of which the three memories
     - 30.0 mW, 20.2 mW
   * - static IR drop
     - 0.29% (2.0 mV; the bank's share is 1%)
   * - cells, registers
     - 62,915 placed, 51,726 synthesized, 8,822 registers
   * - SLVT share (own check)
     - 21.5%
   * - standard-cell utilization (own check)
     - 54.4%, taps included

Every figure that involves a sublist memory rests on its typical-only view
with a 10% derate, and is an estimate. The memory power is the sign-off
command's figure for the bench's activity. DRC ran on a fifth of the die's
windows, as the command draws them, and the rest was not checked.
