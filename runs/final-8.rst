final-8: the split bank, the 1.6:1 outline and the chains through the banks
===========================================================================

``bank-8`` is the layout of the bank RTL in one module per unit (8580f2e,
proved equal to the frozen RTL in ``bank-split.rst``) on the flow of
e78e5ae, and ``top-9`` the top on it with the flow of 175c664, both built
with ``FLOW_THREADS=4`` into a clean folder. ``top-8``, built before 175c664,
had a channel of 12.054 um between banks 1 and 2: bank 1 had landed one site
west of its place on the site grid and bank 2 was counted from the place, not
from bank 1. Bank 2 now counts its channel from bank 1's placed edge, and
the channel check passes at 11.958 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-6``
     - ``bank-8``
     - ``top-7``
     - ``top-9``
   * - die (um)
     - 149.634 x 149.85
     - 149.418 x 149.58
     - 519.048 x 329.94
     - 527.04 x 329.4
   * - outline
     - square
     - square
     - 1.573:1
     - 1.600:1
   * - die area, bounding box (um2)
     - 22,423
     - 22,350
     - 171,255
     - 173,607
   * - cells at synthesis, final
     - 51,726, 63,891
     - 51,219, 62,644
     - 15,918, 28,276
     - 15,918, 21,248
   * - setup, hold (flow, ps)
     - +13.5, +10.5
     - +10.2, +11.9
     - +51.3, +21.4 (sign-off)
     - +94.0, +14.8
   * - global route overflow (tracks)
     - 19
     - 50
     - not recorded
     - 0
   * - router DRC inside the die
     - 0
     - 0
     - 0
     - 0

The top's router leaves 54 markers where enqueue pins meet the notch of the
L, as before; no wire mends them and the sign-off routing check does not
count them.

Outline
-------

The dequeue slot was fixed at 56 um, so the outline followed the bank only in
height, and ``top-7`` came out 519.0 x 329.9 um, or 1.573:1. The height is
now two banks, the 12 um channel, the 16 um strip under the notch and the
margins, rounded up to an even number of rows; the width is 1.6 times the
height in an even number of sites, and the slot takes what the three banks
of the south leg and the channel leave: 64.6 um on ``bank-8``. Even counts
put the notch corner exactly at the middle of each side. The floorplan check
now holds the width within one site of 1.6 times the height, the height
within a row pair of what the banks need, and the notch corner at the middle.
It fails ``top-7``'s placed layout, and a copy of ``top-8``'s whose notch
corner moves one site west (the ``check-floorplan-top-bad`` case):

.. code-block:: text

   FAIL outline 519.048 x 329.94 um is 1.5732:1, more than one site off 1.6:1    (top-7)
   FAIL notch corner (263.466, 164.7) is not the middle (263.52, 164.7) of the box
   outline 527.04 x 329.4 um, 1.6000:1, notch corner at (263.52, 164.7)
   floorplan check passed: build/limoges_sched/placed.def                         (top-9)

Both levels are inside the outline goals: the bank at 22,350 um2 (goal
22,700), the top's bounding box at 173,607 um2 (goal 175,600).

Scan chains through the banks
-----------------------------

The hand-off views' read-back found bank 3's scan outputs unconnected in
``top-7``. Placement repair had put buffers on the long nets from bank 3's
``scan_so`` to the ports, so the stitcher did not see a bank driving the
port, started each top chain at ``scan_si`` beside bank 0, and pruned the
buffers behind ``scan_so``: every scan input forked into bank 0 and the top's
first flop, and the banks' chains ended nowhere. The stitcher now traces the
bank's output through buffers. The floorplan check had followed each chain
from its first successor only; it now fails a net that reaches two
successors and a chain that does not pass each bank once, and refused the
trial layout stitched the old way:

.. code-block:: text

   FAIL chain 2 forks after 0 flops, to u_enqueue.u_release_map.g_group[34].group_bits[19]$_SDFFE_PP0P_, u_bank0
   FAIL chain 2 passes no block, not each of u_bank0, u_bank1, u_bank2, u_bank3 once

On ``top-9`` each of the four chains runs from ``scan_si`` through banks 0 to
3 (2,205 or 2,206 flops each) and then 941 or 942 of the top's flops to
``scan_so``.

Bank sign-off
-------------

``bank-8``'s whole run with ``--record`` (commit 04b1e85, from a checkout of
that commit with the layouts above):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 2618 s
   PASS  gatesim      24 of 24 items passed, 3869 s
   PASS  mutants      2 of 2 items passed, 4164 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sched_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (bank)
     - ``bank-6``
     - ``bank-8``
   * - setup at SS, hold (ps)
     - +30.7, +10.3
     - +15.0, +11.7
   * - clock slew at TT, skew (ps)
     - 35.0, not recorded
     - 38.0, 24.0
   * - power at TT (mW)
     - 30.1
     - 30.2
   * - static IR drop
     - 0.27%
     - 0.29%
   * - mutants caught, control
     - 26 of 30, 15 of 20
     - 26 of 30, 20 of 20
   * - coverage of lines and branches
     - 98.6%, 96.9%
     - 98.4%, 96.6%

The restructured RTL drew six new survivors. The bank bench now inserts into
the held candidate's sublist at six offsets before its outcome, which
catches the held record's history flag and the select's remap of rest
position 15. Of the four left, the merge's use of the second sublist's rank
needs an empty first sublist at commit, which reclaims prevent; the scrub's
raised time differs by one only after an entry has gone 2^18 cycles
unscrubbed; the write buffer's age count never passes 5 at legal spacing (an
exhaustive model of the buffer and port order, 758 states); and the park
queue's count is never used, since no legal insert parks (an exhaustive model
of the free-sublist reserve finds none, with two cycles in hand).

The same work found a fault that no bench had shown: merges and scrubs wait
for a cycle with no insert in flight, and inserts 5 or 6 cycles apart into
one bank leave none, so the scrub can stop. In a probe of the bank bench an
entry held under a 400,000-cycle stream of lower-rank inserts was no longer
returned from the request 3 x 2^17 cycles after its insert. It is listed in
``signoff/pending`` and not yet shown from the top's ports.

Top sign-off
------------

``top-9``'s whole run with ``--record`` (commit 0b29132) started once
``bank-8`` had passed. The session ended while its drc (109 of its windows
done) and mutant checks were still running, so it gave no verdict and
recorded no figures; every other check had ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1034 s
   PASS  bench        17 of 17 items passed, 1223 s
   PASS  clocks       13 of 13 items passed, 1418 s
   PASS  lvs          7 of 7 items passed, 1543 s
   PASS  coverage     3 of 3 items passed, 1586 s
   PASS  routing      6 of 6 items passed, 1671 s
   PASS  power        4 of 4 items passed, 1827 s
   PASS  ir           2 of 2 items passed, 2391 s
   OPEN  gatesim      22 of 24 items passed, 2692 s

From its reports: worst setup +101.8 ps (functional, SS), worst hold +14.5 ps
(both modes, FF), static IR drop 1.42% on VDD and 1.43% on VSS, 151 mW in all
at TT. An earlier run of the layout checks on ``top-8`` (all but the function
group, drc and levels) passed all 19 that it ran. The top's mutant check on
the same RTL and bench, run alone, gave 25 of 30 (``signoff/pending``), and
its drc is expected to show the memories' abstract markers below, as both
seeds on ``top-7`` did.

Own checks on ``bank-8`` and ``top-9``:

.. code-block:: text

   PASS flat-timing: setup at SS worst +334.8 ps (u_bank2 down) of 8 figures, hold at FF worst +50.1 ps (u_bank0 down) of 8 figures, with extracted parasitics and propagated clocks
   PASS scan-shift: 4 chains of 2205/2206/2205/2206 flops (inverting: 0, 2), 806 bits shifted out, each after its chain length with the expected inversion
   PASS x-check: 0 unknown control values in 600 main and 68 APB cycles after reset, enq_ready first high in cycle 258
   PASS slvt-share: sched_bank 21.1% (13239 of 62644), limoges_sched 5.7% (1213 of 21248), at most 28%
   PASS utilization: 54.6% (9010.7 um2 of 62644 cells and 2192 taps over 21708.8 um2 core less 5209.8 um2 of 3 macros with 2.16 um halos), within 52 to 56%
   PASS channels: u_bank0-u_bank3 11.880 um, u_bank1-u_bank2 11.958 um, each at most 12 um
   PASS latency-bank: bank 0 10 cycles, bank 1 10 cycles, bank 2 10 cycles, bank 3 10 cycles in 14 log files, each at most 11
   PASS drc-memories: no marker of M4.S.1 M4.S.2 in 4 memories of fakeram_256x128, 5 um around each, 398 s
   PASS gate-sim: every run ends in BENCH PASS on synth (...) and final (final.v with sched_bank final.v: ..., edges 31580 cycles, resets 12101 cycles)
   floorplan check passed: build/sched_bank/placed.def
   floorplan check passed: build/limoges_sched/placed.def

``ir-sum`` reads both levels' sign-off reports and did not run, since the
top's run wrote none; from the ir checks' own lines the two levels add to
1.72% at most. The flat timing per link, per bank:

.. list-table::
   :header-rows: 1

   * - bank
     - setup down, up (ps)
     - hold down, up (ps)
   * - ``u_bank0``
     - +617.4, +562.0
     - +50.1, +60.7
   * - ``u_bank1``
     - +582.7, +538.1
     - +54.1, +74.2
   * - ``u_bank2``
     - +334.8, +354.3
     - +143.4, +138.2
   * - ``u_bank3``
     - +624.1, +545.7
     - +56.7, +59.6

A clean clone of 0b29132 passed all eight steps of ``.ci/run`` with an empty
``HOME``.

Cell growth
-----------

Cells added after synthesis, by stage and cause, counted as instances in each
stage's DEF (taps and end caps included, fill left out). ``bank-6`` and
``top-7`` are the layouts before this work, ``bank-8`` and ``top-9`` after it.

.. list-table::
   :header-rows: 1

   * - stage
     - cause
     - ``bank-6``
     - ``bank-8``
     - ``top-7``
     - ``top-9``
   * - synthesis
     - cells of the netlist
     - 51,726
     - 51,219
     - 15,918
     - 15,918
   * - floorplan
     - taps and end caps
     - 2,192
     - 2,192
     - 5,332
     - 5,339
   * - global placement
     - the placer's timing-driven repair, slew and load repair, ties
     - 5,636
     - 6,600
     - 1,710
     - 1,785
   * - detailed placement
     - port buffers (95, 96, 82, 79), slew repair, setup repair
     - 413
     - 1,218
     - 187
     - 186
   * - clock tree
     - tree buffers (310, 459, 488, 508), setup repair, functional hold at SS and FF (2,634, 2,076, 556, 183)
     - 3,269
     - 2,738
     - 995
     - 694
   * - shift hold
     - shift-mode hold at SS and FF
     - 139
     - 0
     - 450
     - 545
   * - global route
     - long-wire and slew repair (1, 13, 2,499, 2,111), setup repair, functional hold (1,086, 124, 2,422, 0)
     - 1,488
     - 870
     - 4,921
     - 2,126
   * - ECO, shift mode
     - shift-mode hold
     - 1,065
     - 0
     - 3,454
     - 0
   * - ECO, functional
     - functional hold
     - 160
     - 0
     - 647
     - 0
   * - final
     - standard cells, taps left out
     - 63,891
     - 62,644
     - 28,276
     - 21,248

Two causes were fixed. First, 7,529 of the top's added cells and 4,084 of
the bank's were hold buffers, most added by the router's repair to ends that
already met hold: before ``top-7``'s shift-mode ECO every end met hold by
8.9 ps or more, and the repair still padded 2,318 of them with 3,454 buffers.
Hold is now repaired against the clock uncertainty widened by the level's
margin (8 ps), with no padding of the repair's own, so the margin is kept and
ends that meet it are left alone. Second, the top's chains had been stitched
by position alone, so 1,789 of the 2,048 links between release-map flops
joined two different clock gates' branches, whose arrivals the tree builder
balances only coarsely. The chains now keep each clock gate's flops together.
On the same bank-6 views, the two changes took the top from 28,276 cells to
21,405.

The remaining growth is the placer's timing-driven repair (6,600 cells in the
bank), the functional hold repair at the clock tree (2,076 in the bank) and
the repair of long wires and slew after the top's global routing (2,111).
Their paths were not sorted by cause in this run.

Top clock tree
--------------

Clock arrivals at SS on ``top-9``, from the final netlist and SPEF in
OpenSTA with propagated clocks (the banks' pins carry their views' latency
behind them):

.. list-table::
   :header-rows: 1

   * - sinks
     - functional mode (ps)
     - shift mode (ps)
   * - bank clock pins, banks 0 to 3
     - 279.1, 280.7, 271.8, 279.6
     - 275.0, 276.6, 267.7, 275.4
   * - bus-domain registers (80)
     - 510.6 to 512.8
     - 352.6 to 354.9
   * - flow-state memories (4)
     - 489.9 to 518.6
     - 485.7 to 514.5
   * - release map, 64 gated groups (2,048)
     - 495.1 to 506.7
     - not traced by OpenSTA behind the gates in shift mode
   * - other main-domain registers (1,649)
     - 491.2 to 511.4
     - 352.8 to 497.8

In functional mode the main clock's registers and release-map groups lie
within 21 ps of each other (491 to 512 ps), the memories within 29 ps of
them, and the banks' pins arrive about 220 ps earlier, which their own trees take up (236.5 ps in
``bank-8``'s run), so the banks' registers clock at about 508 to 517 ps. The bus clock is asynchronous to the main clock,
and its tree is balanced on its own. The large figure is in shift mode,
where both trees hang off ``scan_clk`` through the two clock muxes: the bus
tree's registers then clock about 140 ps before the main tree's, since
``scan_clk`` reaches the bus mux by a shorter way than ``apb_clk`` does and
the bus tree, with 80 sinks, is shallower. That skew is only seen by paths
that cross between the two trees in shift mode, which are the scan links:
the stitcher orders each chain by clock, so a chain crosses from the bus
tree to the main tree at most once. The shift-mode hold repair added 545
buffers in all, of which at most four can sit on links between the trees,
and no functional path pays for the skew. Balancing the two trees in shift mode would need about
140 ps of delay on ``scan_clk``'s way into the bus mux, for a saving of a
few buffers, so the skew is left as it is.

Clock mux
---------

The two clock muxes were to become instantiated cells, as the clock gates
are, so that neither synthesis nor repair could restructure the clock path.
The kit has no two-input mux, so the wrapper was written as an ``AO22x2``
with an ``INVx2`` on the select. With that wrapper the RTL bench itself fails
under the sign-off command: the ``edges`` run gets no ``apb_pready`` on its
APB reads on the scan clock, as the gate-level runs of ``top-7`` did. The
command's simulator builds the bench with its dataflow optimization, which
shares the term ``scan_clk & test_mode`` of both muxes in one variable and
computes it only when the model settles at time 0:

.. code-block:: text

   vlSelfRef.__VdfgRegularize_hdcc6a6c6_0_0 = ((IData)(vlSelfRef.__PVT__scan_clk)
                                               & (IData)(vlSelfRef.__PVT__test_mode));   (settle code only)
   vlSelfRef.__PVT__dut__DOT__bus_clk = ((IData)(vlSelfRef.__VdfgRegularize_hdcc6a6c6_0_0) | ...

The same bench, built from the command's own build line with only
``-fno-dfg`` added, passes the ``edges`` run (``BENCH PASS``). A cell-based
mux therefore moves the simulator's fault from the gate-level check into the
RTL bench, the coverage and the mutant checks of the top, so the wrapper
keeps its behavioural mux, which synthesis maps to one ``OA222x2`` for each
clock. The gate-level item stays listed as a fault of the command's
simulation, and an own gate-level check built without that optimization
stands in for it (below).

Gate-level edges run
--------------------

The command's gate-level check fails the ``edges`` run on both of the top's
netlists: the run's last APB reads are made on the scan clock with
``test_mode`` high, and ``apb_pready`` never rises. Repeated from the
command's own build, compile and run lines for ``top-7``'s synthesized
netlist (only the object folder moved), and then with only ``-fno-dfg``
added to the build line:

.. code-block:: text

   verilator --timing ... --Mdir obj_dfg --cc --main --exe --prefix Vbench --top-module limoges_sched_tb
     --x-initial unique --x-assign unique ... flat.sv models.sv rtl/... tb/limoges_model.sv tb/limoges_sched_tb.sv probe.sv
   obj_dfg/bench +verilator+seed+1 +test=edges +seed=11 +period_ns=1.111 +verilator+rand+reset+2 +verilator+seed+1
     BENCH FAIL: edges: APB read of ID on the scan clock got no apb_pready
     [22795000] %Error: limoges_sched_tb.sv:171: Assertion failed in limoges_sched_tb.fail: ...
   the same build line with -fno-dfg after --Mdir obj_nodfg
     note: edges: 19897 cycles, 484 enqueues, 484 releases, 273 requests without release
     BENCH PASS

The top synthesized with the muxes as instantiated ``INVx2`` and ``AO22x2``
cells fails the same way at the same time with the default optimization and
passes without it, and the RTL bench with those cells fails too (above), so
the fault is the simulator's and not the netlist's. ``make gate-sim`` stands
in: it builds the top bench against each of the top's netlists, with the
kit's cell models and each bank as its own netlist, without the dataflow
optimization, and runs ``edges`` and ``resets``. It fails a copy of the
synthesized netlist with ``test_mode`` inverted at its port:

.. code-block:: text

   FAIL gate-sim: test_mode_inverted edges: enq_ready is still low 301 cycles after rst_n rose
   gate-sim: test_mode_inverted edges refused the bad case, as it should

The check swaps the kit's flop and latch primitives for edge-triggered
processes of the same function, because with zero delays the kit's
primitives raced in a buffered-clock shift register, and its flops are two-state,
so it is less pessimistic about unknown values after reset than the kit's
models. It is one check that stands in for one failing item, not a second
gate-level sign-off.

drc at the flow-state memories
------------------------------

The top's drc on ``top-7``'s mended GDS had 218 markers of M4.S.2 (M4
spacing, 40 nm), all at x = 169.546/169.570, 187.836/187.860 and
241.728/241.752 um, each a pair of edges 24 nm apart and 24 nm long, every
1.152 um up the memories' pin edges. Each one was mapped to the shapes
beside it, from the placed memories' orientations and the kit's
``fakeram_256x128`` LEF: every marker lies between a signal pin of the
memory's abstract (x 0 to 0.024 um from its edge) and the abstract's own M4
supply stripe (from x 0.048 um), where the two overlap in y. Each memory has
67 such pairs, so the die has 268. The windows drawn with the first seed held
218 markers and those of a second run with ``--seed 2`` held 170, at all four
memories in both, and every one of them is such a pair; no M4.S.2 marker lies
anywhere else. The router's wires end on the pin and take no part. The bank's
memory, ``fakeram7_64x256``, ends its pins 60 nm from its stripes, which is
why the bank has no such marker.

.. code-block:: text

   fakeram_256x128 abstract, M4:   pin rd_out[0]  RECT 0.000 0.048 0.024 0.072
                                   VSS            RECT 0.048 0.000 16.672 0.096
   seed 1: markers 218, explained by a pin and supply pair of one memory: 218
   seed 2: markers 170, explained by a pin and supply pair of one memory: 170

The GDS keeps the abstract's shapes on their LEF datatype, as the merge
draws a macro that has no layout in the kit; the command reads them as drawn
metal and judges the spacing inside one kit macro, which no floorplan or
routing choice changes. The item is listed as a fault of the command. An own
check stands in, ``make drc-memories``: it cuts a clip of the final GDS round
each memory (5 um beyond its outline), runs the kit's KLayout deck on it
unchanged and fails on any M4.S.1 or M4.S.2 marker. On ``top-7`` it found
none in any clip; with the abstract's M4 copied onto the drawn layer, as the
command reads it, it found 134 M4.S.2 edges in each clip and failed:

.. code-block:: text

   FAIL drc-memories: markers of M4.S.2: 134 in each of the four clips
   drc-memories: markers of M4.S.2 refused the bad case, as it should

Tip-to-tip and run-length markers (M4.S.3, M4.S.5) also lie at the memories'
pins, in the router's wiring: 2 and 36 across the four clips on ``top-7``.
Stock blocks break both rules, and the command counts them as stock.

Top bench: mutants and the release-map review
---------------------------------------------

The restructured bank changed the top's draw of mutants: 22 of 30 were
caught on it before the new cases, and 14 of 20 in control logic. The
``edges`` run now also empties bank 2's descriptor at position 7 behind a
deferred extract, extracts in bank 3 in the edge of a split, and holds a
bank-1 rank with bit 16 clear, which catches three more, and its case of
flow 1759 released twelve cycles before its third enqueue catches the
release-map mutant that ``top-7`` left. The draw's last run gave 25 of 30
(26 needed) and 14 of 20. The five survivors of the full draw cannot be
reached within the bench's 40 s: one needs an entry unscrubbed for 393,216
cycles, one an eligibility time exactly 2^17 ahead, which the window never
allows (all 2^19 values checked), one lies on the park queue's path, which
no legal insert takes, one needs two splits in one cycle and one 16,384
splits. The item stays open in ``signoff/pending``.

The release map had its own review (``doc/design_review.rst``, cases 23 to
30). Each serious case is now a testbench case, and each was also run on a
copy of the RTL with the matching fault put in by hand, which the case
failed:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL against the model
   * - duplicate pending across a release, and a second enqueue four cycles after the first with releases 0 to 5 cycles before it
     - ``edges``
     - equal at every offset; at 1, 3 and 4 cycles the second enqueue restarts from ``V``
   * - a releasing request swept over ``a - 8`` to ``a - 2``, 14 cases
     - ``edges``
     - equal; ``V`` counts the release from ``a - 4`` and not at ``a - 3``
   * - rates 2,048 to 65,535 with lengths 8,192 and 16,383
     - ``windows``, ``wrap``
     - equal; six clamped to ``T_a + 131,071``, none released early
   * - weight and rate written before a flow's first enqueue, after ``V`` and ``T`` wrap
     - ``wrap``
     - equal; rank ``V + 1000``, ``E`` = ``T_a + 1000``
   * - a duplicate clamped near the upper rank edge 8 to 10 cycles after the oldest entry's release
     - ``window_edge``
     - differs at 8 and 9 cycles (``deq_flow is 5, expected 3``), equal from 10

The last is a known difference between the RTL's lower rank edge and the
model's, now stated with its bound in the interface and listed as open; the
``window_edge`` run stays outside the sign-off list as a listed miss. The
twelve sign-off runs take 25.2 s together, and ``wrap`` 69 to 79 s.

Hand-off views
--------------

``make handoff`` (d474926) builds each level's views and reads them back.
Its first runs used copies of ``bank-6`` and ``top-7`` and refused all four
bad cases of ``make handoff-bad``:

.. code-block:: text

   FAIL handoff: sched_bank: LEF not read by OpenROAD: ... ERROR (LEFPARS-1) ... line 448 ...
   FAIL handoff: sched_bank: GDS top cells are ['sched_bank_renamed'], not sched_bank
   FAIL handoff: sched_bank: missing sched_bank_TT.spef
   FAIL handoff: limoges_sched: final_SS_func did not read: Warning 366: limoges_sched.func.sdc line 4227, port 'no_such_port' not found.

The read-back found the open scan outputs of bank 3 in ``top-7`` (above), and
that the abstract writer draws the top as its bounding box, burying the
enqueue pins on the notch edges; the hand-off LEF has its obstructions cut
to the L. On ``bank-8`` and ``top-9``:

.. code-block:: text

   wrote build/handoff/sched_bank: 15 files and the manifest, 424 MB
   wrote build/handoff/limoges_sched: 13 files and the manifest, 349 MB
   sched_bank budget_func: 62647 instances, 98 ports as in the model, every port budgeted
   limoges_sched final_FF_func: 21256 instances, 136 ports as in the model, every loaded net annotated (23 drivers without loads), setup +308.1 ps, hold +14.8 ps
   PASS handoff: sched_bank: LEF and GDS agree at 149.418 x 149.58 um, 9 timing reads clean, worst setup +13.3 ps and hold +11.9 ps
   PASS handoff: limoges_sched: LEF and GDS agree at 527.04 x 329.4 um, 7 timing reads clean, worst setup +99.5 ps and hold +14.8 ps

The read-back's timing is OpenSTA's on the hand-off SDC, one corner and mode a
session; it differs by a few picoseconds from the sign-off command's. The
hand-off was built from uncommitted layouts of the commits named above and
not yet from a clean checkout; release 1.0 waits for the top's sign-off.

