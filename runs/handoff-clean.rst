Hand-off views from a clean checkout
====================================

``make handoff JOBS=4`` ran once in a fresh clone of commit d50c129, with an
empty build folder and the installed tools only. It synthesized and laid out
both levels, bank first, wrote each level's views and read every view back.
It took 24 minutes on this machine with four threads a stage, beside other
runs.

Both levels came out identical to the layouts of the closure runs, ``bank-8``
and ``top-9``, which were built from 0b29132 (the commits between change only
documents). Every netlist, SPEF, Liberty view, LEF and SDC has the same
SHA-256 in the two manifests. The GDS files differ only in the creation and
modification dates of the library and of each structure; with those fields
cleared, both GDS files hash the same. The notes file differs in the folder
and commit that it names. The flow therefore rebuilds the signed layouts
exactly from committed files at four threads.

Views built
-----------

.. list-table::
   :header-rows: 1

   * - level
     - views
     - size
   * - ``sched_bank``
     - GDS, LEF, synthesized and final netlists, Liberty and SPEF at SS, TT and FF, SDC of both modes, port budgets of both modes as SDC, notes
     - 15 files, 424 MB
   * - ``limoges_sched``
     - GDS with the four banks merged, LEF, synthesized and final netlists, Liberty and SPEF at SS, TT and FF, SDC of both modes, notes
     - 13 files, 349 MB

Read-back
---------

Lines from the target's log::

  sched_bank LEF by OpenROAD: sched_bank BLOCK, 149.418 x 149.580 um, 98 signal pins, 2 supply pins, 12 obstructions on 12 layers
  sched_bank GDS by KLayout: top cell sched_bank, box (0,0;149.418,149.58), outline of 1 polygon(s) with 4 corners, 274 cells
  sched_bank final_SS_func: 62647 instances, 98 ports as in the model, every loaded net annotated (49 drivers without loads), setup +13.3 ps, hold +28.5 ps
  sched_bank final_FF_func: 62647 instances, 98 ports as in the model, every loaded net annotated (49 drivers without loads), setup +153.7 ps, hold +11.9 ps
  sched_bank budget_func: 62647 instances, 98 ports as in the model, every port budgeted
  PASS handoff: sched_bank: LEF and GDS agree at 149.418 x 149.58 um, 9 timing reads clean, worst setup +13.3 ps and hold +11.9 ps
  limoges_sched LEF by OpenROAD: limoges_sched BLOCK, 527.040 x 329.400 um, 136 signal pins, 2 supply pins, 40 obstructions on 20 layers
  limoges_sched GDS by KLayout: top cell limoges_sched, box (0,0;527.04,329.4), outline of 1 polygon(s) with 6 corners, 516 cells, 4 x sched_bank
  limoges_sched final_SS_func: 21256 instances, 136 ports as in the model, every loaded net annotated (23 drivers without loads), setup +99.5 ps, hold +34.7 ps
  limoges_sched final_FF_func: 21256 instances, 136 ports as in the model, every loaded net annotated (23 drivers without loads), setup +308.1 ps, hold +14.8 ps
  PASS handoff: limoges_sched: LEF and GDS agree at 527.04 x 329.4 um, 7 timing reads clean, worst setup +99.5 ps and hold +14.8 ps

The slack figures are the read-back's own, from OpenSTA with the view's
Liberty, netlist and SPEF against each mode's SDC. They are not sign-off
figures. Paths through an SRAM rest on its typical-only view with a derate,
so they are estimates.

Not done here
-------------

The sign-off command was not run on this build, and the project's own checks
were not repeated on it, since its layouts equal those that they judged.
