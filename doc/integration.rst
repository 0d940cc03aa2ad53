Integration notes
=================

limoges-sched is the flow scheduler of one 400 Gb/s port: a top,
``limoges_sched``, built as an L-shaped block of 529.632 x 331.02 um in ASAP7,
with four copies of one hardened partition, ``sched_bank`` (150.93 x
150.39 um), placed inside it. The north-east quarter of the L's bounding box
is left to the traffic manager's descriptor memory. The block runs at
900 MHz on ``clk``, with APB on ``apb_clk`` and scan shift on ``scan_clk``,
both at 100 MHz. Ports, registers and ordering rules are given in the
interface document; this note gives what an integrator needs beside them.
Figures come from the layouts ``bank-20`` and ``top-20``, built from a clean
checkout of 57be2b2, and their runs, recorded in the run record *final-16*.
Timing through the
SRAMs rests on their typical-only views with a 10% derate, so every timing
and power figure here is an estimate.

Views
-----

``make handoff`` builds every view of both levels into
``build/handoff/<level>/`` and reads each back: the GDS (the top's with the
four banks merged), a LEF abstract, Liberty at SS, TT and FF, the
synthesized and final netlists, SPEF for each corner (one extraction, since
the kit has one set of rules), the SDC of each mode written out without the
project's own Tcl procedures, and the bank's port budgets as SDC files of
their own. ``MANIFEST`` lists each file with its size and SHA-256. The top's
LEF has its obstructions cut to the L, since the abstract writer sets its
size and blockages to the bounding box.

The kit has no layout for its SRAMs, so each GDS holds every SRAM as an empty
cell named after its LEF macro (``fakeram7_64x256`` in the bank,
``fakeram_256x128`` in the top), placed and oriented as in the DEF. The
integrator puts the memory's own layout into that cell. No pin or supply
shape of the abstracts is drawn. The read-back lists the cells without layout
in each GDS and requires exactly the SRAM masters of the level and of the
banks below it, each placed as often as the netlists place it (3 in the bank,
4 and 12 in the top). It refuses a GDS in which one is missing, as
``make handoff-bad`` shows.

On ``bank-20`` and ``top-20`` the target built and read back every view of
both levels. Each LEF agrees with its GDS outline (150.93 x 150.39 um and
529.632 x 331.02 um), and nine timing reads of the bank's views and seven of
the top's, across corners and modes, ran without an error, with worst setup
+4.8 ps and +97.0 ps and hold +11.0 ps and +19.2 ps. From a clean clone of
d50c129 the target had rebuilt ``bank-8`` and ``top-9`` in 24 minutes, with netlists,
SPEF, Liberty, LEF and SDC equal byte for byte and GDS files that differed
only in their dates (``runs/handoff-clean.rst``).

Bank partition budgets
----------------------

All four banks are one partition with one set of port budgets, which the
bank is signed off against in every mode:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - reference
   * - ``dn_*``, ``up_*``, ``rst_n``, ``scan_en``, ``scan_si``, ``scan_so``
     - functional
     - 0 to 0.722 ns
     - 0 to 0.722 ns
     - ``clk`` at the mean arrival of the bank's registers
   * - the same
     - shift
     - 0 to 6.5 ns
     - 0 to 6.5 ns
     - ``scan_clk`` on port ``clk``

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 8 fF.
The 0.722 ns is 65% of the 1.111 ns period left to the top's register and
wiring; the bank keeps 35%. Both ends of each link are registered at the
bank's pins, so the budget holds in every position and orientation. The
bank's own tree puts its registers 259.0 ps after its ``clk`` pin on average
at SS in the bank's own sign-off run, where a ``BUFx4`` drives the pin, and
about 253 ps after it on average in the flat timing below (``bank-20`` in
``top-20``).

Flat timing of both levels together, with both netlists linked and each
level's extracted parasitics (the bank's under each instance), propagated
clocks, SS for setup and FF for hold (``make flat-timing`` on ``top-20``):

.. list-table::
   :header-rows: 1

   * - bank
     - place, orientation
     - setup down, up (ps)
     - hold down, up (ps)
   * - ``u_bank0``
     - south-west corner, R0
     - +612.2, +582.5
     - +69.4, +54.8
   * - ``u_bank1``
     - south leg east of the dequeue slot, MY
     - +571.2, +636.3
     - +68.0, +51.8
   * - ``u_bank2``
     - east end of the south leg, MY
     - +326.8, +403.2
     - +165.4, +122.6
   * - ``u_bank3``
     - above bank 0, MX
     - +581.4, +589.1
     - +69.1, +55.0

Down is from the top's dequeue unit into the bank, up from the bank back to
the top. Bank 2's links run west under the notch, which is why they hold the
least slack.

The top's part of each link path is measured against its 0.722 ns share on
the same flat timing at SS (``make link-share`` on ``top-20``). The reference
is the mean clock arrival at the bank instance's own registers (500.6 to
508.6 ps). Into a bank, the top's part is the arrival at the bank's first cell
on the link net less the reference. Out of a bank, it is the period less the
bank's part (arrival at the bank's driver less the reference) less the slack
of the worst path through the pin, so it holds the top's wire and logic
delay, the capture register's setup time and the 35 ps setup uncertainty.
The whole wire of a link net counts to the top in both directions. All 348
link pins were timed.

.. list-table::
   :header-rows: 1

   * - bank
     - down: top's part, margin (ns), pin
     - up: top's part, margin (ns), pin
   * - ``u_bank0``
     - 0.258, +0.464, ``dn_outcome_taken``
     - 0.296, +0.426, ``up_kind``
   * - ``u_bank1``
     - 0.275, +0.447, ``dn_payload[13]``
     - 0.226, +0.496, ``up_kind``
   * - ``u_bank2``
     - 0.546, +0.176, ``dn_payload[17]``
     - 0.459, +0.264, ``up_kind``
   * - ``u_bank3``
     - 0.240, +0.482, ``dn_valid``
     - 0.290, +0.432, ``up_kind``

Every path stays inside the top's share in all four positions and
orientations, so the one set of bank budgets holds. Only setup at SS is
measured this way. Hold across the links is the flat FF figure above.

Dequeue latency
---------------

From ``deq_ready`` high to ``deq_valid`` with the flow ID, over the 14 bench
logs of the top's sign-off run on ``top-20`` (``make latency-bank``): 10 cycles
from each of the four banks, against a limit of 11. The bank at the far end of
the south leg takes no more cycles than the nearest, since every link crosses
in one cycle.

Pins
----

Enqueue pins follow the traffic manager's order, from the north end of the
notch's west edge down to its inner corner at (264.816, 165.51) um and then
east along its south edge, on a 0.288 um pitch. Coordinates are pin centres,
read from the final DEF of ``top-20``.

.. list-table::
   :header-rows: 1

   * - order
     - pin
     - edge
     - layer
     - centre (um)
   * - 1
     - ``enq_valid``
     - notch west edge
     - M4
     - (264.774, 170.700)
   * - 2
     - ``enq_flow[10]``
     - notch west edge
     - M4
     - (264.774, 170.412)
   * - 3
     - ``enq_flow[9]``
     - notch west edge
     - M4
     - (264.774, 170.124)
   * - 4
     - ``enq_flow[8]``
     - notch west edge
     - M4
     - (264.774, 169.836)
   * - 5
     - ``enq_flow[7]``
     - notch west edge
     - M4
     - (264.774, 169.548)
   * - 6
     - ``enq_flow[6]``
     - notch west edge
     - M4
     - (264.774, 169.260)
   * - 7
     - ``enq_flow[5]``
     - notch west edge
     - M4
     - (264.774, 168.972)
   * - 8
     - ``enq_flow[4]``
     - notch west edge
     - M4
     - (264.774, 168.684)
   * - 9
     - ``enq_flow[3]``
     - notch west edge
     - M4
     - (264.774, 168.396)
   * - 10
     - ``enq_flow[2]``
     - notch west edge
     - M4
     - (264.774, 168.108)
   * - 11
     - ``enq_flow[1]``
     - notch west edge
     - M4
     - (264.774, 167.820)
   * - 12
     - ``enq_flow[0]``
     - notch west edge
     - M4
     - (264.774, 167.532)
   * - 13
     - ``enq_length[13]``
     - notch south edge
     - M5
     - (266.796, 165.468)
   * - 14
     - ``enq_length[12]``
     - notch south edge
     - M5
     - (267.084, 165.468)
   * - 15
     - ``enq_length[11]``
     - notch south edge
     - M5
     - (267.372, 165.468)
   * - 16
     - ``enq_length[10]``
     - notch south edge
     - M5
     - (267.660, 165.468)
   * - 17
     - ``enq_length[9]``
     - notch south edge
     - M5
     - (267.948, 165.468)
   * - 18
     - ``enq_length[8]``
     - notch south edge
     - M5
     - (268.236, 165.468)
   * - 19
     - ``enq_length[7]``
     - notch south edge
     - M5
     - (268.524, 165.468)
   * - 20
     - ``enq_length[6]``
     - notch south edge
     - M5
     - (268.812, 165.468)
   * - 21
     - ``enq_length[5]``
     - notch south edge
     - M5
     - (269.100, 165.468)
   * - 22
     - ``enq_length[4]``
     - notch south edge
     - M5
     - (269.388, 165.468)
   * - 23
     - ``enq_length[3]``
     - notch south edge
     - M5
     - (269.676, 165.468)
   * - 24
     - ``enq_length[2]``
     - notch south edge
     - M5
     - (269.964, 165.468)
   * - 25
     - ``enq_length[1]``
     - notch south edge
     - M5
     - (270.252, 165.468)
   * - 26
     - ``enq_length[0]``
     - notch south edge
     - M5
     - (270.540, 165.468)
   * - 27
     - ``enq_ready``
     - notch south edge
     - M5
     - (270.828, 165.468)

The other pins:

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
     - span (um)
   * - south, between the dequeue slot's memories
     - M5
     - ``deq_valid``, ``deq_ready``, ``deq_flow[10:0]``, ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_si[3:0]``, ``scan_so[3:0]``
     - x 173.100 to 193.548
   * - west, above bank 3
     - M4
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - y 315.948 to 329.004
   * - supply
     - M9
     - ``VDD``, ``VSS`` straps over the whole L
     -

Clocks, resets and scan
-----------------------

``clk`` and ``apb_clk`` each pass a clock mux, which selects ``scan_clk`` when
``test_mode`` is 1. Synthesis maps each mux to one ``OA222x2``, with one
inverter on ``test_mode`` shared by both, and in ``top-20`` both muxes are
``OA222x2_ASAP7_75t_SL``. Clock gates are ``ICGx*`` cells behind the
``clock_gate`` wrapper with their test enable on ``scan_en``: 80 in the top,
64 of them in the release map, and 181 in each bank.

Clock arrivals were measured in OpenSTA at SS with propagated clocks, on the
final netlist and SPEF of ``top-20`` with each bank as the SS Liberty view of
``bank-20``, and each figure lies midway between the early and late arrival.
In functional mode the top's registers lie between 480 and 510 ps after
``clk``, and the bus domain's between 451 and 462 ps after ``apb_clk``. The
banks' clock pins are reached at 247.8 to 255.8 ps. In the flat timing the
mean arrival at each bank's registers is 500.6 to 508.6 ps, so the bank's
own tree adds about 253 ps there. In the bank's own sign-off run its tree
reaches the registers at 259.0 ps on average at SS (the sign-off clocks check
on ``bank-20``). In shift mode the bus domain's registers clock up to 176 ps
before the mean of the main tree's at SS (the sign-off clocks check on
``top-20``). This matters only for
the two scan links of chain 0 that enter and leave the bus domain's 76
flops, since the other chains hold none of them.

Both resets are active low, assert asynchronously and are released through
a two-stage synchronizer. Each must stay low for at least 40 ns with both
clocks running. ``enq_ready`` first rises 256 to 260 cycles after ``rst_n``
rises, once the flow-state memories are cleared.

There are four chains, from ``scan_si[i]`` through bank 0 to bank 3 and then
the top's own flops to ``scan_so[i]``. The lengths are those of the chain
lists of ``bank-20`` and ``top-20``. ASAP7's scan flop has only an inverted
output, so a chain inverts when it passes an odd number of flops. The bank's
chains 0 to 2 hold 2,222 flops each and do not invert, and chain 3 holds 2,223
and does. With the top's 959 flops every top chain inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - flops in the banks
     - flops in the top
     - length
     - inverts
   * - 0
     - 4 x 2,222
     - 959
     - 9,847
     - yes
   * - 1
     - 4 x 2,222
     - 959
     - 9,847
     - yes
   * - 2
     - 4 x 2,222
     - 959
     - 9,847
     - yes
   * - 3
     - 4 x 2,223
     - 959
     - 9,851
     - yes

Shift runs on ``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en``
high. Scan data is timed at 4 ns in and out against ``scan_clk``. The
shift-mode SDC holds only ``test_mode`` and leaves ``scan_en`` free, so that
shift and capture are both timed on ``scan_clk``. With ``scan_en`` held at 1,
OpenSTA passes no clock edge through the clock gates and leaves the gated
registers untimed.

The own check ``make scan-shift-top`` shifts bits through all four chains of
the top's final netlist with the banks' final netlist linked, ``test_mode``
and ``scan_en`` at 1 and ``clk`` and ``apb_clk`` held at 0, and expects each
bit at ``scan_so[i]`` after the length and with the inversion that the table
above gives, which the check reads from this section. The run has no delays, so it
covers the order, length and polarity of the chains but not their timing.

Power and IR drop
-----------------

Power at TT, with the activity of the top bench's workload run over its
100,000 cycles of shaped traffic at 75% of capacity, and each bank counted
with the 31.81 mW of its own run (``bank-20``): 159.2 mW for the whole block
(``top-20``), most of it in the SRAMs, whose power rests on their views
only.

Static IR drop, with each SRAM counted at 4 mW: 0.31% inside a bank
(``bank-20``) and 1.50% on VDD and 1.49% on VSS in the top (``top-20``),
1.81% at most with the levels added. The limit is 3% per
rail, shared as 1% inside a bank and 2% in the top.

The SRAMs (three ``fakeram7_64x256`` in each bank, four ``fakeram_256x128``
in the top) have typical timing views only. Sign-off derates their cell
delays by 10% early and late, twice the 5% applied to standard cells.

Open items
----------

* The design is handed over unsigned. ``bank-20`` gives SIGNOFF PASS, and
  ``top-20`` is not signed off, with its mutant check open (25 of 30 against
  26, and 13 of 20 in control logic against 14) and its gate-level ``edges``
  run failing in the sign-off command's simulator, a fault of the command
  with an own check standing in (run record *final-16*).
* A run of splits into one bank whose mergeable pairs come only from the
  splits themselves still outruns the bank's merges, and from 374 entries
  merges of neighbouring pairs cannot keep a run of splits from making the
  bank busy, so the
  enqueues can pause below the scheduler's capacity in such runs
  (specification, Free sublists and busy). One-bank streams of flows shaped
  deeper than the workload can still see short busy spells.
