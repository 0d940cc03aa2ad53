Runs
====

Each row is one run of the flow from a clean build folder at the commit
named. Placement timing is at SS with 5% OCV, 35 ps setup uncertainty and
ideal clocks; hold is before the clock tree and means little yet. Overflow is
the placer's final density overflow; no level has been routed, so there is
no routing overflow or DRC count yet. The SRAMs have only a typical timing
view, so every path through them rests on that view with a 10% derate and is
an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``bank-1``
     - 50bc75f
     - ``sched_bank``
     - detailed placement
     - 71,251 (61,711 at synthesis)
     - -169.4
     - -187.9
     - +25.5
     - 0.099
     - not routed
     - 9,962
   * - ``top-1``
     - 50bc75f
     - ``limoges_sched``
     - detailed placement
     - 8,208 (7,005 at synthesis)
     - +33.7
     - 0
     - -6.7
     - n/a
     - not routed
     - 1,260

   * - ``bank-2``
     - 6de7c7d
     - ``sched_bank``
     - detailed placement
     - 59,974 (52,069 at synthesis)
     - -20.2
     - -3.0
     - +23.5
     - 0.099
     - not routed
     - 8,684
   * - ``top-2``
     - 6de7c7d
     - ``limoges_sched``
     - detailed placement
     - 8,395 (7,012 at synthesis)
     - +19.1
     - 0
     - -6.5
     - n/a
     - not routed
     - 1,266

Records
-------

* ``bank-1.rst``: the first placement of the full bank, which misses the
  placement target and the planned size.
* ``top-1.rst``: the first placement of the top with the four banks as blocks.
* ``bank-2.rst``: the bank at 48 sublists with a five-entry park queue,
  within the placement target, and the top placed against it.
