bank-split: the bank in one module per unit
===========================================

At the RTL freeze (3857b11) ``sched_bank`` was one module of 2,170 lines,
with the descriptor array and the write buffer as its only modules of its
own. It is now a partition top that instantiates one module for each unit of
the specification, each in its own file, with the types and functions that
several units share in the package ``bank_common_pkg``. The module name,
ports and wrappers (``sram_64x256``, ``clock_gate``) are unchanged, and so is
every register's function and reset. Each instantiated clock gate moved with
the registers it clocks, so the gate of the engine's first stage is now
``u_sublist_engine.u_plan_gate`` and the history gate
``u_held_candidate.u_history_gate``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_link_input``
     - ``bank_link_input``
     - link input register, time, the one-cycle wait of unmarked inserts
   * - ``u_descriptor_array``
     - ``bank_descriptor_array``
     - descriptors with their gated registers, now also giving ``occupied``
   * - ``u_descriptor_commit``
     - ``bank_descriptor_commit``
     - sources and buses of the array for commits and extracts
   * - ``u_request_search``
     - ``bank_request_search``
     - both request search stages
   * - ``u_insert_search``
     - ``bank_insert_search``
     - both insert search stages, the insert's read and its wait for completion
   * - ``u_select``
     - ``bank_select``
     - request read stage, eligibility of the word read, select, output choice
   * - ``u_held_candidate``
     - ``bank_held_candidate``
     - held record, deferred extract, history of the last insert commit
   * - ``u_store_port``
     - ``bank_store_port``
     - port order, ``u_store`` (``sram_64x256``), ``u_write_buffer``
       (``bank_write_buffer``), the split's upper-half push
   * - ``u_sublist_engine``
     - ``bank_sublist_engine``
     - engine descriptor, move plan, shift network, compaction, split, word
       register
   * - ``u_maintenance``
     - ``bank_maintenance``
     - merge scan, scrub and reclaim
   * - ``u_park_queue``
     - ``bank_park_queue``
     - park queue and its simulation-only guard
   * - ``u_up_link``
     - ``bank_up_link``
     - minimum-rank report and up link registers

Every name in the bank's RTL is now made of whole words, for example
``s2_held_pos`` is ``stage2_held_position``, ``e1_eln`` is
``plan_eligible``, ``pq_inflight`` is ``in_flight`` and ``PW`` is
``POSITION_W``. The descriptor field ``min_elig`` became
``min_eligibility``, and the specification quotes the new name. The width
suffix ``_W`` of ``limoges_pkg`` is kept for the new parameters.

Equivalence
-----------

The reference is the RTL of 3857b11 (``rtl/common`` and ``rtl/bank``) and
the implementation is the flat synthesis of the new RTL, in the project's job
for the bank: registers free, ``scan_en`` held at 0 and the scan outputs
removed. The first run, on the netlist as written, gave no answer, because
every register had been renamed and the checker found a partner for none of
them. A copy of the netlist was then made in which each register instance
takes its name at the freeze, from a table of the 150 renamed registers.
Only instance names differ from the synthesized netlist, and the checker
still pairs and proves the registers itself.

.. list-table::
   :header-rows: 1

   * - reference
     - implementation
     - exit
     - result
     - time
   * - RTL at 3857b11
     - netlist as written
     - 2
     - no answer, 16,666 registers without a partner
     - 546 s
   * - RTL at 3857b11
     - netlist with the frozen register names
     - 0
     - equivalent
     - 579 s
   * - new RTL
     - netlist as written
     - 0
     - equivalent
     - 44 s

The commands, the checker's own lines and the table of names are kept with
the tool layer.

Benches and checks
------------------

The bank's bench ran every test of ``tests/bank/Makefile`` with seeds 1 and
2, and the top's bench its 12 sign-off runs, on the new RTL and on the RTL of
3857b11. All 20 bank runs and all 12 top runs pass on both, and each top run
prints the same cycle, enqueue and release counts on both. The sign-off
command's bench steps on the new RTL give:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 248 s

Line coverage is 98.4% and branch coverage 96.6%. A short bench that forces
a park after reset stops at the guard's ``$error`` in
``u_park_queue`` with exit 1, so the guard still fires. The unknown-value
check on the top's RTL passes (0 unknown control values in 600 main and 68
APB cycles after reset).

The mutant step of the sign-off command, run on its own, fails its first
bar by one mutant:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 883 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw catches 19 of 20 (95%, at least 70). The draw of 30 is
taken from the RTL's statements, so it changed with the files, and the
frozen RTL's last run caught 26 of 30. The five survivors sit in the second
merge descriptor's rank, the scrub's raised time, the write buffer's age
count, the park queue's count and the history's copy of the record's valid
bit. The bench was not changed, so this is open.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure (flat synthesis)
     - RTL at 3857b11
     - split RTL
   * - standard cells
     - 51,726
     - 51,219
   * - registers
     - 8,822
     - 8,822
   * - area with the macros (um2)
     - 11,875.9
     - 11,848.3
   * - estimated miss of the 1,111 ps clock
     - 258 ps
     - 385 ps

The logic is proved unchanged, so the estimate moved only because synthesis
builds a different netlist from the restructured RTL. Its worst path now
runs from ``u_request_search.stage1_time`` to
``u_request_search.stage2_held_before``, the same logic that the frozen RTL
has between ``s1_time`` and ``s2_held_before``.

A synthesis that keeps every module gives 53,833 standard cells, since no
logic is shared across the borders:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - area um2
     - share
   * - link input
     - ``bank_link_input``
     - 360
     - 53.6
     - 0.7%
   * - descriptor array
     - ``bank_descriptor_array``
     - 13,491
     - 1,932.6
     - 25.1%
   * - descriptor writes
     - ``bank_descriptor_commit``
     - 1,931
     - 182.1
     - 3.6%
   * - request search
     - ``bank_request_search``
     - 6,193
     - 751.6
     - 11.5%
   * - insert search
     - ``bank_insert_search``
     - 2,120
     - 297.6
     - 3.9%
   * - select
     - ``bank_select``
     - 5,821
     - 699.2
     - 10.8%
   * - held candidate and history
     - ``bank_held_candidate``
     - 1,168
     - 180.2
     - 2.2%
   * - sublist store port, without the write buffer
     - ``bank_store_port``
     - 1,656
     - 224.5
     - 3.1%
   * - write buffer
     - ``bank_write_buffer``
     - 7,563
     - 1,448.2
     - 14.0%
   * - sublist engine
     - ``bank_sublist_engine``
     - 10,227
     - 1,344.8
     - 19.0%
   * - merge scan, scrub and reclaim
     - ``bank_maintenance``
     - 1,416
     - 161.6
     - 2.6%
   * - park queue
     - ``bank_park_queue``
     - 1,077
     - 149.1
     - 2.0%
   * - up link
     - ``bank_up_link``
     - 706
     - 91.8
     - 1.3%
   * - partition top
     - ``sched_bank``
     - 104
     - 10.0
     - 0.2%

Not run
-------

No layout was made from the split RTL, so placement, timing and the
register-level sign-off checks have not seen it, and the layout scripts,
constraints and sign-off settings were not changed. The gate-level runs were
not made.
