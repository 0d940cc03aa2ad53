Integration notes
=================

limoges-sched is the flow scheduler of one 400 Gb/s port: a top,
``limoges_sched``, built as an L-shaped block of 527.04 x 329.4 um in ASAP7,
with four copies of one hardened partition, ``sched_bank`` (149.418 x
149.58 um), placed inside it. The north-east quarter of the L's bounding box
is left to the traffic manager's descriptor memory. The block runs at
900 MHz on ``clk``, with APB on ``apb_clk`` and scan shift on ``scan_clk``,
both at 100 MHz. Ports, registers and ordering rules are given in the
interface document; this note gives what an integrator needs beside them.
Figures come from the layouts ``bank-8`` and ``top-9`` and their runs,
recorded in the run record *final-8*; timing through the SRAMs rests on
their typical-only views with a 10% derate, so every timing and power figure
here is an estimate.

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
size and blockages to the bounding box. The SRAMs have no layout in the kit,
so both GDS files carry their LEF abstracts.

From a clean clone of d50c129 the target rebuilt both levels in 24 minutes
and read every view back. Its netlists, SPEF, Liberty, LEF and SDC equal
those of ``bank-8`` and ``top-9`` byte for byte, and its GDS files differ
only in their dates.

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
bank's own tree puts its registers 236.5 ps after its ``clk`` pin at SS.

Flat timing of both levels together, with both netlists linked and each
level's extracted parasitics (the bank's under each instance), propagated
clocks, SS for setup and FF for hold (``make flat-timing`` on ``top-9``):

.. list-table::
   :header-rows: 1

   * - bank
     - place, orientation
     - setup down, up (ps)
     - hold down, up (ps)
   * - ``u_bank0``
     - south-west corner, R0
     - +617.4, +562.0
     - +50.1, +60.7
   * - ``u_bank1``
     - south leg east of the dequeue slot, MY
     - +582.7, +538.1
     - +54.1, +74.2
   * - ``u_bank2``
     - east end of the south leg, MY
     - +334.8, +354.3
     - +143.4, +138.2
   * - ``u_bank3``
     - above bank 0, MX
     - +624.1, +545.7
     - +56.7, +59.6

Down is from the top's dequeue unit into the bank, up from the bank back to
the top. Bank 2's links run west under the notch, which is why they hold the
least slack.

The top's part of each link path is measured against its 0.722 ns share on
the same flat timing at SS (``make link-share`` on ``top-9``). The reference
is the mean clock arrival at the bank instance's own registers (470.1 to
479.5 ps). Into a bank, the top's part is the arrival at the bank's first cell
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
     - 0.240, +0.482, ``dn_outcome_valid``
     - 0.297, +0.425, ``up_kind``
   * - ``u_bank1``
     - 0.295, +0.428, ``dn_outcome_valid``
     - 0.315, +0.407, ``up_kind``
   * - ``u_bank2``
     - 0.559, +0.163, ``dn_payload[7]``
     - 0.488, +0.234, ``up_rank[11]``
   * - ``u_bank3``
     - 0.260, +0.462, ``dn_outcome_taken``
     - 0.311, +0.411, ``up_kind``

Every path stays inside the top's share in all four positions and
orientations, so the one set of bank budgets holds. Only setup at SS is
measured this way. Hold across the links is the flat FF figure above.

Dequeue latency
---------------

From ``deq_ready`` high to ``deq_valid`` with the flow ID, over the 14 bench
logs of the top's sign-off run on ``top-9`` (``make latency-bank``): 10 cycles
from each of the four banks, against a limit of 11. The bank at the far end of
the south leg takes no more cycles than the nearest, since every link crosses
in one cycle.

Pins
----

Enqueue pins follow the traffic manager's order, from the north end of the
notch's west edge down to its inner corner at (263.52, 164.7) um and then east
along its south edge, on a 0.288 um pitch. Coordinates are pin centres.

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
     - (263.478, 169.884)
   * - 2
     - ``enq_flow[10]``
     - notch west edge
     - M4
     - (263.478, 169.596)
   * - 3
     - ``enq_flow[9]``
     - notch west edge
     - M4
     - (263.478, 169.308)
   * - 4
     - ``enq_flow[8]``
     - notch west edge
     - M4
     - (263.478, 169.020)
   * - 5
     - ``enq_flow[7]``
     - notch west edge
     - M4
     - (263.478, 168.732)
   * - 6
     - ``enq_flow[6]``
     - notch west edge
     - M4
     - (263.478, 168.444)
   * - 7
     - ``enq_flow[5]``
     - notch west edge
     - M4
     - (263.478, 168.156)
   * - 8
     - ``enq_flow[4]``
     - notch west edge
     - M4
     - (263.478, 167.868)
   * - 9
     - ``enq_flow[3]``
     - notch west edge
     - M4
     - (263.478, 167.580)
   * - 10
     - ``enq_flow[2]``
     - notch west edge
     - M4
     - (263.478, 167.292)
   * - 11
     - ``enq_flow[1]``
     - notch west edge
     - M4
     - (263.478, 167.004)
   * - 12
     - ``enq_flow[0]``
     - notch west edge
     - M4
     - (263.478, 166.716)
   * - 13
     - ``enq_length[13]``
     - notch south edge
     - M5
     - (265.500, 164.658)
   * - 14
     - ``enq_length[12]``
     - notch south edge
     - M5
     - (265.788, 164.658)
   * - 15
     - ``enq_length[11]``
     - notch south edge
     - M5
     - (266.076, 164.658)
   * - 16
     - ``enq_length[10]``
     - notch south edge
     - M5
     - (266.364, 164.658)
   * - 17
     - ``enq_length[9]``
     - notch south edge
     - M5
     - (266.652, 164.658)
   * - 18
     - ``enq_length[8]``
     - notch south edge
     - M5
     - (266.940, 164.658)
   * - 19
     - ``enq_length[7]``
     - notch south edge
     - M5
     - (267.228, 164.658)
   * - 20
     - ``enq_length[6]``
     - notch south edge
     - M5
     - (267.516, 164.658)
   * - 21
     - ``enq_length[5]``
     - notch south edge
     - M5
     - (267.804, 164.658)
   * - 22
     - ``enq_length[4]``
     - notch south edge
     - M5
     - (268.092, 164.658)
   * - 23
     - ``enq_length[3]``
     - notch south edge
     - M5
     - (268.380, 164.658)
   * - 24
     - ``enq_length[2]``
     - notch south edge
     - M5
     - (268.668, 164.658)
   * - 25
     - ``enq_length[1]``
     - notch south edge
     - M5
     - (268.956, 164.658)
   * - 26
     - ``enq_length[0]``
     - notch south edge
     - M5
     - (269.244, 164.658)
   * - 27
     - ``enq_ready``
     - notch south edge
     - M5
     - (269.532, 164.658)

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
     - x 171.564 to 194.028
   * - west, above bank 3
     - M4
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - y 314.316 to 327.372
   * - supply
     - M9
     - ``VDD``, ``VSS`` straps over the whole L
     -

Clocks, resets and scan
-----------------------

``clk`` and ``apb_clk`` each pass a clock mux, which selects ``scan_clk`` when
``test_mode`` is 1, and synthesis maps each to one ``OA222x2``. Clock gates
are ``ICGx*`` cells behind the ``clock_gate`` wrapper with their test enable
on ``scan_en``: 80 in the top, 64 of them in the release map, and 166 in each bank. At SS in
functional mode the top's registers lie between 491 and 512 ps after ``clk``
and the bus domain's between 511 and 513 ps after ``apb_clk``; the banks'
clock pins are reached at 271.8 to 280.7 ps, so their registers clock at
about 508 to 517 ps. In shift mode the bus tree's registers clock about
140 ps before the main tree's, which matters only for the one scan link in
each chain that crosses between them.

Both resets are active low, assert asynchronously and are released through
a two-stage synchronizer. Each must stay low for at least 40 ns with both
clocks running. ``enq_ready`` first rises 256 to 260 cycles after ``rst_n``
rises, once the flow-state memories are cleared.

There are four chains, from ``scan_si[i]`` through bank 0 to bank 3 (2,205
or 2,206 flops in each bank) and then the top's own flops to ``scan_so[i]``:

.. list-table::
   :header-rows: 1

   * - chain
     - flops in the banks
     - flops in the top
     - length
   * - 0
     - 4 x 2,205
     - 941
     - 9,761
   * - 1
     - 4 x 2,206
     - 941
     - 9,765
   * - 2
     - 4 x 2,205
     - 941
     - 9,761
   * - 3
     - 4 x 2,206
     - 942
     - 9,766

Shift runs on ``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en``
high; scan data is timed at 4 ns in and out against ``scan_clk``. ASAP7's scan
flop has only an inverted output, so chains 0 and 2 of the bank invert an odd
number of times along their length.

Power and IR drop
-----------------

Power at TT, with the activity of the top bench's workload run and each bank
counted with the 30.17 mW of its own run (``bank-8``): 151 mW for the whole
block, most of it in the SRAMs, whose power rests on their views only.

Static IR drop, with each SRAM counted at 4 mW: 0.29% inside a bank
(``bank-8``) and 1.42% on VDD and 1.43% on VSS in the top (``top-9``), 1.72% at
most with the levels added. The limit is 3% per
rail, shared as 1% inside a bank and 2% in the top.

The SRAMs (three ``fakeram7_64x256`` in each bank, four ``fakeram_256x128``
in the top) have typical timing views only. Sign-off derates their cell
delays by 10% early and late, twice the 5% applied to standard cells.

Open items
----------

* The top is not signed off: the gate-level ``edges`` run and the drc markers
  inside the flow-state memories' abstracts are faults of the sign-off
  command, each with an own check standing in, and the top bench catches 25
  of 30 mutants against 26.
* The figures here come from ``bank-8`` and ``top-9``. The current RTL,
  whose scrub runs between inserts and whose banks take the time from the
  top after a reset, is laid out as ``bank-12`` (150.93 x 150.39 um) and
  ``top-12`` (529.632 x 331.02 um) and not yet signed off, and these notes
  have not been measured on it. Its bank link adds one transfer after each
  reset, given in the interface document's bank link section.
* Release 1.0 is not made.
