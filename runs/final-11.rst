final-11: the SRAMs as empty cells, and the bank's scrub case
============================================================

Two changes close two of release 1.0's open items without a new placement or
route. The GDS of each level now holds every SRAM as an empty cell, so that
the sign-off command takes the memories as black boxes, and the bank's bench
has a case that predicts the maintenance outputs edge by edge. The layouts
are those of release 1.0 (``bank-14`` and ``top-15``, commit a025335),
streamed again at b0d6617.

The SRAMs in the GDS
--------------------

The kit has no layout for ``fakeram7_64x256`` and ``fakeram_256x128``. The
GDS script read the DEF with the LEF geometry of such cells and left that
geometry in place, so both GDS files drew each SRAM's LEF pins and its M4
supply stripes. The sign-off command took them as drawn metal, and on
``top-15`` it found 176 markers of M4.S.2 inside the four flow-state
memories, between the abstract's signal pins and its own stripes. Its rules
treat a kit macro as a black box, drawn as its LEF pins, only when the
macro's cell holds no metal in the GDS.

The script now clears every cell that the level names as an SRAM without a
layout, which keeps its name, instances and places, and still refuses any
other cell without a layout. Streaming both levels again from the release's
databases took 3.5 minutes:

.. code-block:: text

   empty cells for macros without a layout: fakeram7_64x256
   empty cells for macros without a layout: fakeram_256x128

drc, lvs and routing of the sign-off command were then run on each level,
and drc once more on the top with ``--seed 2``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1164 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 52 of the die's 256 windows; --seed draws others
   ...
   PASS  lvs          7 of 7 items passed, 976 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: traced to their pins, and not checked inside: sched_bank
   PASS  drc          3 of 3 items passed, 3974 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 361 of the die's 1802 windows; --seed draws others
           note: 166048 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - windows over a bank
     - over a bank's SRAM
     - over a flow-state SRAM
     - markers judged
   * - ``top-15``, release 1.0 GDS
     - 361
     - not counted
     - not counted
     - not counted
     - 176 (M4.S.2)
   * - ``top-15``, SRAMs empty
     - 361
     - 146
     - 34
     - 11
     - 0
   * - the same, ``--seed 2``
     - 361
     - 159
     - 34
     - 9
     - 0
   * - ``bank-14``, SRAMs empty
     - 52
     - the whole die
     - not counted
     - none in the bank
     - 0

The window counts were read from the shapes of the command's window files
against the DEF's placements of the banks and SRAMs. Inside the banks the
empty ``fakeram7_64x256`` cells come from the bank's own GDS, so the bank's
SRAM pins are no longer drawn there either, and no window over them has a
judged marker. The ``limoges_sched:drc`` row is dropped, and with it
``make drc-memories``, which stood in for the command on clips round the
flow-state memories.

The hand-off read-back now lists the GDS cells that have no layout and
requires exactly the SRAM masters of the level and of the banks below it,
each placed as often as the netlists place it:

.. code-block:: text

   sched_bank GDS cells without layout: 3 x fakeram7_64x256
   limoges_sched GDS cells without layout: 12 x fakeram7_64x256, 4 x fakeram_256x128
   FAIL handoff: sched_bank: GDS has no empty cell fakeram7_64x256 for the SRAM
   handoff refused the bad case, as it should

The refused case is a copy of the bank's hand-off with the SRAM cell
deleted. Release 1.0's own bank GDS, with the abstracts drawn, is refused in
the same words.

The bank's scrub case
---------------------

Survivor 24 of the bank's mutants lets the scrub visit free sublist
addresses as if they were in use. It changes no data, only the edges in
which the maintenance unit works. Three earlier rounds tested function or
watched internal state, but the mutant check counts every output in every
cycle. The specification now gives the scrub's and merge scan's edges
(sections Scrub and Merge scan and reclaim), and the bench's new ``scrub``
case predicts ``up_split``, ``up_merge`` and ``up_busy`` in every cycle from
those rules with a model of the maintenance unit, written from the
specification without the RTL.

The case fills 40 sublists that cannot merge, with addresses 1 to 8 free in
one run, places every insert outside the windows in which traffic moves a
scrub visit, waits for the merge-scan pass that follows the scrub's turn
across the free run, and then makes the first two sublists a pair that
merges after two compactions. On the RTL the merge is registered at the
predicted edge. With the mutant the turn visits address 1 instead of passing
eight addresses, and the merge comes eight edges early:

.. code-block:: text

   50832: merge registered at 50831
   BENCH PASS
   BENCH FAIL: positions seed 7: split 0, merge 1, busy 0 registered at 50823, predicted 0, 0, 0

The sign-off list holds twelve runs at most, so the case runs after
``positions`` in the same run, after a reset (``+then=scrub``). The mutant
check then caught 26 of 30 and 19 of 20 in control logic (bar 26 and 14).
Mutant 24 is caught by that run. The survivors are 1, 2, 11 and 14 and, in
control logic, 108 (the scrub's position for address 3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - now
   * - bank mutants caught
     - 25 of 30
     - 26 of 30
   * - bank mutants caught in control logic
     - 19 of 20
     - 19 of 20
   * - ``positions`` run, cycles
     - about 47,000
     - 51,155
   * - bank bench run time, whole list of 12 runs (``-O3`` build of the bank's make file)
     - not measured
     - 11.1 s

Whole runs
----------

With both changes the whole sign-off of ``bank-14``, streamed again, gives
SIGNOFF PASS in 39 minutes at ``-j 7``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run on ``top-15``, streamed again, then gives SIGNOFF OPEN
in 76 minutes at ``-j 7``, with drc and levels passing and only the two
listed items open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3589 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 4529 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN limoges_sched (not signed off): 28 passed; open: mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs equals release 1.0's (the record checks pass), as
nothing but the GDS and the bench changed.

The bank's run with ``--release`` on the same files, which allows nothing
open, also gives SIGNOFF PASS, in 33 minutes at ``-j 12``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sched_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run here: the project's own checks and ``make handoff`` ran on the
release build (``runs/release-1.0.rst``) and on these streamed files only as
stated above. A release from a clean checkout comes next.
