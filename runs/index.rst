Runs
====

Each row is one run of ``make flow`` (or the stages named) on the commit
given, timed at the slow corner with ideal clocks, 5% derates early and late
and the functional constraints. WNS and TNS are setup slack after the
placement's repair, hold is the worst hold slack at placement (not repaired
before the clock tree), area is standard-cell area after placement. No run
has reached global routing, so overflow and DRC counts do not exist yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
     - die (mm²)
   * - 1, eight channels
     - before ``e574b14``
     - partition
     - placement
     - -0.044
     - -0.14
     - -0.65
     - n/a
     - n/a
     - 666,874
     - 8.16 (derived)
   * - 2, first top
     - before ``e574b14``
     - top
     - placement, no setup repair
     - -2.94
     - -586
     - n/a
     - n/a
     - n/a
     - 547,515
     - 8.40
   * - 3, six channels
     - ``e574b14``
     - partition
     - placement
     - +0.045
     - 0
     - -0.58
     - n/a
     - n/a
     - 533,604
     - 7.17
   * - 4, six channels
     - ``cf58d89``
     - top
     - placement with setup repair
     - +0.070
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 7.17
   * - 5, trimmed partition, captured top
     - ``10dffaf``
     - partition
     - placement
     - +0.070
     - 0
     - -0.62
     - n/a
     - n/a
     - 502,823
     - 6.943
   * - 5
     - ``10dffaf``
     - top
     - placement
     - +0.206
     - 0
     - -0.48
     - n/a
     - n/a
     - 515,032
     - 6.943

Records
-------

* ``synthesis.rst``: the first synthesis of both levels and the outline it
  gives (runs 1 and 3), and the choice of six channels a partition.
* ``partition_placement.rst``: the partition's placement, its worst paths and
  what the clock tree must repair (runs 1 and 3).
* ``outline.rst``: the runs that brought the die under 7 mm² and the top's
  long paths within the period (runs 2, 4 and 5).
* ``mutants.rst``: the first mutant runs, the model that synthesis reads and
  the survivors.
