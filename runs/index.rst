Runs
====

Each row is one run of ``make flow`` (or the stages named) on the commit
given, with 5% derates early and late and the functional constraints. Up to
run 5 the figures are from placement at the slow corner with ideal clocks:
WNS and TNS are setup slack after the placement's repair, and hold is the
worst hold slack before any hold repair. From run 6 on, setup is at the slow
corner and hold at the fast one, with propagated clocks. The clock tree row
rests on estimated wires, and the routed rows give sign-off's figures on its
own extraction. Overflow counts the gcell edges left over capacity by global
routing, DRC the detailed router's violations, and area is standard-cell area
without the SRAMs.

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
   * - 6, clock tree
     - after ``a4bed91``
     - partition
     - clock tree, repaired at both corners
     - +0.285
     - 0
     - +0.100
     - n/a
     - n/a
     - 518,922
     - 6.943
   * - 7, first route
     - after ``a4bed91``
     - partition
     - routed, filled, GDS
     - -0.355
     - -0.44
     - +0.075
     - 78
     - 0
     - 519,786
     - 6.943
   * - 8, routed on sign-off's extraction
     - after ``a4bed91``
     - partition
     - routed, filled, GDS
     - +0.207
     - 0
     - +0.113
     - 64
     - 0
     - 521,186
     - 6.943
   * - 9, first top layout, placed partition views
     - after ``938ef7c``
     - top
     - GDS
     - +0.041
     - 0
     - +0.074
     - 17
     - 0
     - 585,625
     - 6.943
   * - 10, port buffers, corner wires
     - after ``938ef7c``
     - top
     - GDS
     - -0.005
     - 0.00
     - +0.109
     - 40
     - 2
     - 604,623
     - 6.943
   * - 11, routed partition views
     - after ``938ef7c``
     - top
     - GDS
     - -0.273
     - -0.54
     - +0.112
     - 32
     - 0
     - 576,321
     - 6.943
   * - 12, setup margin at routing
     - after ``938ef7c``
     - top
     - GDS
     - -0.046
     - -0.27
     - +0.109
     - 31
     - 0
     - 563,310
     - 6.943
   * - 13, partition tree 1.65 ns
     - after ``938ef7c``
     - top
     - GDS
     - -0.509
     - -2.26
     - +0.121
     - 37
     - 0
     - 597,700
     - 6.943
   * - 14, partitions left 1 ns late
     - after ``938ef7c``
     - top
     - GDS
     - +0.090
     - 0
     - +0.116
     - 36
     - 0
     - 591,346
     - 6.943
   * - 15, partition clock offset 1.0
     - after ``938ef7c``
     - top
     - GDS
     - -0.001
     - 0.00
     - +0.115
     - 34
     - 0
     - 589,689
     - 6.943
   * - 16, partition tree 1.63 ns, slack at global route
     - after ``938ef7c``
     - top
     - global route, stopped
     - -0.609
     - -2.85
     - +0.102
     - 32
     - n/a
     - n/a
     - 6.943
   * - 17, partition tree 1.63 ns, offset 1.0
     - after ``938ef7c``
     - top
     - GDS
     - +0.038
     - 0
     - +0.118
     - 39
     - 0
     - 594,368
     - 6.943
   * - 18, commit ``86ed8e5``, balanced
     - after ``ce39aef``
     - top
     - GDS
     - -0.387
     - -1.69
     - +0.119
     - 101
     - 0
     - 606,880
     - 6.943
   * - 19, commit ``86ed8e5``, offset 1.0
     - after ``ce39aef``
     - top
     - GDS
     - -0.181
     - -0.35
     - +0.116
     - 77
     - 0
     - 614,793
     - 6.943
   * - 20, status address and accept ranges
     - ``550837b``
     - top
     - GDS (flow only)
     - +0.111
     - 0
     - +0.119
     - 49
     - 0
     - n/a
     - 6.943
   * - 21, clamps held
     - ``e3d8b5c``
     - top
     - whole sign-off
     - +0.093
     - 0
     - +0.133
     - 96
     - 0 (123 at sign-off)
     - 617,919
     - 6.943
   * - 22, SRAM side rows and north taps
     - ``0562e29``
     - top
     - whole sign-off
     - +0.263
     - 0
     - +0.131
     - 74
     - 0 (2 at sign-off)
     - 614,109
     - 6.943
   * - 23, rows under the SRAMs
     - ``9c3d72d``
     - top
     - whole sign-off
     - +0.067
     - 0
     - +0.131
     - 50
     - 0 (0 at sign-off)
     - 615,232
     - 6.943
   * - 24, grid with TopMetal1 bridges
     - before ``0affe49``
     - top
     - GDS (flow only)
     - +0.179
     - 0
     - +0.122
     - 29
     - 42
     - n/a
     - 6.943
   * - 25, open band in the abstract
     - before ``0affe49``
     - top
     - sign-off IR and slack
     - +0.122
     - 0
     - +0.134
     - 46
     - 0
     - n/a
     - 6.943
   * - 26, north VSS fingers
     - ``0affe49``
     - top
     - sign-off IR and slack
     - +0.102
     - 0
     - +0.138
     - 58
     - 0
     - n/a
     - 6.943
   * - 27, clock aimed at the partition mean
     - ``8f383c7``
     - top
     - sign-off without the bench
     - +0.113
     - 0
     - +0.135
     - 58
     - 0 (0 at sign-off)
     - 610,570
     - 6.943
   * - 28, two VSS bands
     - ``8b33100``
     - top
     - sign-off IR and slack
     - +0.069
     - 0
     - +0.129
     - 138
     - 0
     - n/a
     - 6.943
   * - 29, spare cells and ECO stage
     - ``cde2b70``
     - both
     - GDS (flow only)
     - +0.056 partition, +0.123 top
     - 0
     - +0.091, +0.124
     - 105, 90
     - 0
     - n/a
     - 6.943
   * - 30, partition branches on one buffer
     - ``25d12bd``
     - partition
     - whole sign-off
     - +0.158
     - 0
     - +0.110
     - 105
     - 0 (0 at sign-off)
     - 525,434
     - 1.369
   * - 30
     - ``25d12bd``
     - top
     - whole sign-off
     - +0.022
     - 0
     - +0.124
     - 69
     - 0 (0 at sign-off)
     - 618,940
     - 6.943
   * - 31, top extracted as sign-off, ECO to 0.1 ns
     - ``78f2928``
     - both
     - ``make signoff`` in a clean clone
     - +0.158 partition, +0.111 top
     - 0
     - +0.110, +0.124
     - 105, 69
     - 0 (0 at sign-off)
     - 525,434, 619,920
     - 6.943
   * - 32, clock trees balanced in the ECO stage
     - ``ebe4f00``
     - both
     - ``make signoff`` in a clean clone
     - +0.174 partition, +0.142 top
     - 0
     - +0.047, +0.118
     - 105, 5
     - 0 (0 at sign-off)
     - 525,984, 625,839
     - 6.943
   * - 33, north strip from its cells, one utilization definition
     - ``82e401b``
     - both
     - ``make signoff`` in a clean clone
     - +0.174 partition, +0.138 top
     - 0
     - +0.047, +0.118
     - 105, 4
     - 0 (0 at sign-off)
     - 525,984, 622,811
     - 6.901
   * - 34, ECO 1 on the top of run 33
     - ``ce5617b``
     - top
     - ``make signoff`` in a clean clone
     - +0.137 top
     - 0
     - +0.118
     - n/a (incremental)
     - 0 (0 at sign-off)
     - 622,811
     - 6.901
   * - 35, ECO 2 on the top of run 34
     - ``58c5db0``
     - top
     - ``make signoff`` in a clean clone
     - +0.137 top
     - 0
     - +0.118
     - n/a (incremental)
     - 0 (0 at sign-off)
     - 622,811
     - 6.901
   * - 36, release 2.0, clock-gated RTL laid out anew
     - ``78780ec``
     - both
     - ``make signoff`` in a clean clone
     - +0.186 partition, +0.270 top
     - 0
     - +0.118 partition, +0.101 top
     - 102 partition (global route)
     - 0 (0 at sign-off)
     - 532,505 partition, 652,444 top
     - 6.915
   * - 37, top: hold repair under the margin alone, setup repair of failing paths alone
     - ``e68816f``
     - top
     - layout of the top, ``signoff run --only slack,electrical,clocks``
     - +0.169 top
     - 0
     - +0.090 top
     - n/a
     - 0
     - 623,000 top
     - 6.915
   * - 38, top: hold repair under the margin alone (run 37 without its setup measure)
     - ``e68816f`` with ``repair_failing_paths`` empty
     - top
     - layout of the top, ``signoff run --only slack,electrical,clocks``
     - +0.198 top
     - 0
     - +0.087 top
     - n/a
     - 0
     - 626,942 top
     - 6.915
   * - 39, release 2.1, the top with the area recovered
     - ``be5fa15``
     - both
     - ``make signoff`` in a clean clone
     - +0.186 partition, +0.169 top
     - 0
     - +0.118 partition, +0.090 top
     - 102 partition (global route)
     - 0 (0 at sign-off)
     - 532,505 partition, 625,714 top
     - 6.915
   * - 40, release 2.2 partition, first layout of the mended RTL
     - after ``d99b38f``, the unread count from the pointer difference
     - partition
     - global route (stopped: setup)
     - -2.555 (global route, repaired)
     - -17.59
     - +0.221
     - 154 partition (global route)
     - n/a
     - n/a
     - 1.369
   * - 41, release 2.2 partition with the count of spilled records
     - ``3bd05a2``
     - partition
     - GDS (``make flow``, partition stages)
     - +0.063 (flow, routed)
     - 0
     - +0.044 (flow, fast)
     - under 150
     - 0
     - 526,027 (62.99%)
     - 1.369
   * - 42, release 2.2, first clean-clone run
     - ``bd7f369``
     - both
     - ``make signoff`` in a clean clone, stopped after the partition's sign-off
     - +0.175 partition
     - 0
     - +0.078 partition
     - under 150 partition (global route)
     - 0 (0 at sign-off)
     - 529,364 partition
     - 6.915
   * - 43, release 2.2, second clean-clone run
     - ``1fd467a``
     - both
     - ``make signoff`` (29 passed) and ``make handoff`` (isolation read-back failed)
     - +0.175 partition, +0.139 top
     - 0
     - +0.078 partition, +0.067 top
     - under 150 partition (global route)
     - 0 (0 at sign-off)
     - 529,364 partition, 624,542 top
     - 6.915
   * - 44, release 2.2
     - ``19a9e81``
     - both
     - ``make signoff`` in a clean clone
     - +0.175 partition, +0.182 top
     - 0
     - +0.078 partition, +0.087 top
     - under 150 partition (global route)
     - 0 (0 at sign-off)
     - 529,364 partition, 625,906 top
     - 6.915
   * - 45, release 2.3 partition, densities 0.70, 0.68, 0.66, 0.64 and 0.67
     - ``88da43f`` with trial scripts
     - partition
     - global route (stopped) at four densities; GDS at 0.67
     - -0.155 at 0.67 (global route, repaired); +0.048 (ECO stage)
     - 0
     - +0.050 (ECO stage, fast)
     - 228, 253, 209, 83; 44 at 0.67
     - 0
     - n/a
     - 1.369
   * - 46, release 2.3 partition with no pause without room
     - ``0e114da`` with the arbiter's gate
     - partition
     - global route (stopped: overflow)
     - -0.273 (global route, repaired)
     - -2.94
     - +0.229
     - 254
     - n/a
     - n/a
     - 1.369
   * - 47, release 2.3, clamps at the partition pins
     - ``63c0c42``
     - both
     - sign-off of both levels on the ``make flow`` layouts
     - +0.185 partition, +0.195 top
     - 0
     - +0.076 partition, +0.108 top
     - under 150 partition (global route)
     - 0 (0 at sign-off)
     - 530,830 partition, 638,215 top (68.6%, over)
     - 6.915
   * - 48, release 2.3
     - ``6425637``
     - both
     - ``make signoff`` in a clean clone
     - +0.185 partition, +0.161 top
     - 0
     - +0.076 partition, +0.088 top
     - 44 partition (global route)
     - 0 (0 at sign-off)
     - 530,830 partition, 631,068 top
     - 6.915
   * - 49, release 2.4, the mended RTL
     - ``85a7529``
     - both
     - GDS of both levels (partition gate stopped it at -0.2; routed with the gate at -0.35)
     - -0.297 partition (global route, repaired); +0.037 partition, +0.056 top (ECO stage)
     - 0
     - +0.031 partition, +0.052 top (ECO stage, fast)
     - 138 partition
     - 0
     - 531,349 partition, 632,476 top (68.2%, over)
     - 6.915
   * - 50, release 2.4 top, clock tree cells named
     - ``96b7925``
     - top
     - GDS
     - +0.099 (ECO stage)
     - 0
     - +0.055 (ECO stage, fast)
     - n/a
     - 0
     - 627,224 top (67.7%)
     - 6.915
   * - 51, release 2.4 top, waiting flag only with room in the queue
     - ``96b7925`` with the accept queue's gate
     - top
     - GDS
     - +0.119 (ECO stage)
     - 0
     - +0.052 (ECO stage, fast)
     - n/a
     - 0
     - 631,014 top (68.1%, over)
     - 6.915
   * - 52, release run of the mended RTL
     - ``6c63795``
     - both
     - ``make signoff`` in a clean clone: SIGNOFF PASS at both levels; end line not recorded (machine replaced)
     - n/a
     - n/a
     - n/a
     - 138 partition (global route)
     - 0 (sign-off)
     - n/a
     - 6.915
   * - 53, rebuild, SRAM pairs abutted
     - ``944b1fa``
     - both
     - GDS; the kit's decks on a cut find NW.b and M2.b at the abutment
     - +0.037 partition, +0.099 top (ECO stage)
     - 0
     - +0.031 partition, +0.055 top (ECO stage, fast)
     - n/a
     - NW.b 4, M2.b 11 (one cut)
     - n/a
     - 6.915
   * - 54, SRAM pairs 2 um apart
     - ``b404eb5``
     - partition
     - GDS
     - -0.069 (ECO stage), +0.011 (sign-off)
     - -0.706 (ECO stage)
     - +0.046 (ECO stage, fast)
     - 12 (global route)
     - n/a
     - n/a
     - 6.915
   * - 55, channel-mouth buffer, top anew
     - ``3dbc953`` (figures at ``0506a83``)
     - both
     - GDS; sign-off in the working tree, SIGNOFF PASS at both levels
     - +0.010 partition, +0.150 top (sign-off)
     - 0
     - +0.088 partition, +0.083 top (sign-off)
     - 12 partition
     - 0 (sign-off; ``make drc-cuts`` clean)
     - 538,677 partition, 629,880 top
     - 6.915
   * - 56, reset chains cut short
     - ``6b62701`` (figures at ``967d25a``)
     - both
     - GDS; sign-off checks size, placement, routing, power, slack and electrical pass at both levels
     - +0.129 partition, +0.139 top (sign-off)
     - 0
     - +0.089 partition, +0.079 top (sign-off)
     - 12 partition
     - 0 (sign-off routing)
     - 538,552 partition, 625,621 top
     - 6.915
   * - 57, release 2.4
     - ``967d25a``
     - both
     - ``make signoff`` in a clean clone: SIGNOFF PASS at both levels, 34 passed, 2 failed (partition utilization)
     - +0.129 partition, +0.139 top (sign-off); flat +0.079
     - 0
     - +0.089 partition, +0.079 top (sign-off); flat +0.052
     - 12 partition (global route)
     - 0 (0 at sign-off)
     - 538,552 partition (64.7%, over), 625,621 top (67.2%)
     - 6.915
   * - 58, mended register file, top anew
     - ``19bd8bf``
     - both
     - GDS; sign-off in the working tree: top 29 passed, ``levels`` failed on the partition run's bench, edited during it
     - +0.129 partition, +0.137 top (sign-off); flat +0.063
     - 0
     - +0.089 partition, +0.088 top (sign-off); flat +0.056
     - 12 partition (global route)
     - 0 (sign-off)
     - 538,552 partition, 628,495 top (67.5%)
     - 6.915
   * - 59, top ECO setup margin 0.13 ns
     - ``2662814``
     - top
     - GDS; sign-off ``--only`` size, placement, slack, power, electrical, routing; area recovery tried twice, nothing resized
     - +0.163 (sign-off); flat +0.090
     - 0
     - +0.088 (sign-off); flat +0.056
     - n/a
     - 0 (sign-off routing)
     - 628,728 top
     - 6.915
   * - 60, release 2.5
     - ``cd16647``
     - both
     - ``make signoff`` in a clean clone: SIGNOFF PASS at both levels, 36 passed, 0 failed, 1 open (partition utilization)
     - +0.129 partition, +0.163 top (sign-off); flat +0.090
     - 0
     - +0.089 partition, +0.088 top (sign-off); flat +0.056
     - 12 partition (global route)
     - 0 (0 at sign-off)
     - 538,552 partition (64.7%, over), 628,728 top (67.5%)
     - 6.915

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
* ``partition_clock_tree.rst``: the partition's clock tree, the SRAM clock
  lead, the read flops at the SRAM pins and the repair at both corners
  (runs 6 to 8).
* ``partition_routing.rst``: the congestion in the SRAM channels, the routing
  layers, the extraction that matches sign-off and the routed results
  (runs 7 and 8).
* ``top_clock_tree.rst``: the top's clock trees, the macro clock pins, port
  buffers and corner wires (runs 9 to 13).
* ``top_route.rst``: the top's global route reserves, routing, fill, GDS and
  sign-off, the partitions clocked late and the inverters in the clock tree
  (runs 9 to 19).
* ``partition_signoff.rst``: the partition's whole sign-off runs on the
  routed layout of commit ``d2395ff``.
* ``top_signoff.rst``: the status address and accept changes, the clamps
  held through repair, and the whole sign-off runs of both levels (runs 20
  to 23).
* ``top_grid.rst``: the top's grid reworked after the IR misses of run 23,
  the solver's joins, the bridges and the north VSS paths (runs 24 to 28).
* ``clock_balance.rst``: the top's tree aimed at the partition registers'
  mean latency, the partition branches equalised and the allowance for
  routing (runs 23 to 30), and both trees balanced on the routed layouts in
  the ECO stage (run 32).
* ``utilization.rst``: the trials of smaller outlines (runs 23 to 32), the
  one definition of utilization and the top's north strip sized from its
  cells (run 33).
* ``spares_eco.rst``: the spare cells, the partition branches on one buffer
  and the ECO stage (runs 29 to 31).
* ``eco1.rst``: ECO 1, ``primitive_valid`` low while the lanes are
  clamped, by metal on the release 1.1 top: the spare cells used, the nets
  rerouted, the touched paths before and after, the masks and the sign-off
  lines, and its picture (run 34).
* ``eco2.rst``: ECO 2, ``primitive_valid`` low while a lane could lack a
  masked window's energy, by metal on the release 1.2 top, with the same
  contents and its picture (run 35).
* ``power.rst``: the power at the workload, release 1.3 by figure and unit,
  the measures with their estimates stated before the first trial, and
  release 2.0 by figure and unit with each measure's measured saving
  (run 36).
* ``revision20.rst``: the full-layer revision of release 2.0: the
  partition's trials at global routing, the clock edges in reset that the
  netlist simulation needed, and the top's useful skew (run 36).
* ``area.rst``: the routed cell area of both levels by class and stage of
  origin, for releases 1.3 and 2.0 and the trials of release 2.1, the
  measures with their estimates stated before the first trial and their
  measured savings, and what was not taken (runs 37 to 39).
* ``mends22.rst``: the six RTL faults of release 2.1 and the power
  intent's control, their mends and tests, the partition's trials with the
  unread count across the SRAM stack, the design review and the first
  release runs (runs 40 to 44).
* ``mends23.rst``: the records lost during window copies and the clamps
  behind repair buffers in release 2.2, their mends and tests, the
  partition's density trials, the top's useful-skew cap and the release
  run (runs 45 to 48).
* ``mends24.rst``: the accepts held behind copies paused for records and
  the copies without end at eight channels in release 2.3, their mends
  and tests, the partition's gate before detailed routing, the top's
  clock tree cells, the review's gate that was laid out and not taken, the
  SRAM pairs that abutted, their gap and the SRAM edge check, and the
  release runs (runs 49 to 57).
* ``mends25.rst``: the MASKED read answered from the save before in
  release 2.4, its mend and test, the top laid out anew, its ECO's setup
  margin and the area recovery that resized nothing, and the release run
  (runs 58 to 60).
* ``release.rst``: releases 1.0 (commit ``7872d55``), 1.1 (commit
  ``2b8145d``), 1.2 (commit ``ce5617b``), 1.3 (commit ``58c5db0``), 2.0
  (commit ``78780ec``) and 2.1 to 2.5: the
  clean-checkout
  ``make signoff`` and ``make handoff``, the release bars, the exit
  criteria and what is open.
