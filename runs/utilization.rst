Utilization
===========

The specification asks for 62% in the partitions and 66% in the top, and
the clock report holds the final layouts within 2 points of each. Run 23
routed at 60.0% in the partition and 63.4% in the top's north strip. The
outline came from the netlists with 15% allowed for the tree and repair,
and they came to 11.5% in the partition and 16.9% at the top (clock report
of run 23, growth over the scan netlist).

Three trials
------------

Each trial changed only the partition's outline in
``flow/partition/floorplan.tcl`` and ran its placement, tree and routing
from the netlist of commit ``86cff22``, in a worktree outside the project's
build folder. The routing stage stops before detailed routing when more
than 150 gcell edges stay over capacity after global routing and repair.

=============================  ==================  =============  =====================  ==========================
trial                          partition (um)      utilization    edges over capacity    result
=============================  ==================  =============  =====================  ==========================
run 23 (as built)              910.08 x 1,504.44   60.0%          64                     routed, 0 markers
62% in the partition           910.08 x 1,474.20   62.0%          300                    stopped at global route
66% in the top                 880.80 x 1,523.34   62.0%          242                    stopped at global route
two rows less                  910.08 x 1,496.88   60.3%          147                    routed, 0 markers, setup
                                                                                         +0.054 ns (run 23:
                                                                                         +0.224 ns at this stage)
=============================  ==================  =============  =====================  ==========================

The overflow of the 62% trial lies in the upright direction at the mouths
of the two 50 um logic channels between the SRAMs (y = 900 and 1,400) and
along the stack's west side, where the SRAMs leave no upright tracks below
Metal5:

.. code-block:: text

   ('Vertical', 500, 900) 29
   ('Vertical', 0, 700) 28
   ('Vertical', 0, 800) 26
   ('Vertical', 300, 900) 25

The top's north strip cannot be made shorter, since its height is set by
the keep-out and the 70 um band of west pins below it (review row R10), not
by its cells. It reaches 66% only on a narrower die, that is with narrower
partitions, and the 880.80 wide partition of the second trial, which would
give the top 66.0%, overflowed as the first. The trial with two rows less
routed, but gained 0.3 points for 0.17 ns of the partition's setup margin.

Both outlines therefore stay as they are. The partition is within the
2 points of its target, and the top's utilization stands in
``signoff/pending`` under ``clock_report`` with its figure from the final
run. Spare cells, added after these trials (floorplan description, Spare
cells), are left out of every figure.

Run 32 balanced the clock trees in the ECO stage and added 58 clock
buffers and 39 useful-skew buffers. The clock report of ``make signoff`` on
commit ``ebe4f00`` gives the partition 60.3% and the top's north strip
63.9% of the floorplan's free area (64.2% without the halos, within the
window), 0.1 point under the window's lower edge. No cell was added to
reach it.

Run 33: one definition, north strip from its cells
---------------------------------------------------

Up to run 32 the clock report gave two figures for each level, over the
floorplan's free area with and without the halos, and the top's figure
covered only its north strip. Both levels are now measured one way
(floorplan description, Utilization): the placed standard cells, antenna
diodes included, over the area of the level's rows. On the layouts of
release 1.0 that gives 62.6% in the partition and 60.8% in the top. The
top's figure is lower than before because its south strip held seven rows
of 99,000 um2 with 5,200 um2 of cells in them, and they now count. The
diodes (9,177 um2 at the top) count too. The north strip's own rows were
66.6% full.

The north strip of 85 rows was set by the keep-out and a 70 um band for the
west pins. The band needs 51.04 um for 111 pins at two tracks on two
layers, so that bound fell to 80 rows, and the cells became the larger
bound. The floorplan script now takes the scan netlist's area times 1.207,
the growth of the routed top of release 1.0 with its diodes, and sizes the
rows for 67%. Three outlines were placed and routed from the netlist of the
frozen RTL:

=============================  ============  ============  ==============  =========================
trial                          north strip   south strip   utilization     result
=============================  ============  ============  ==============  =========================
two south rows                 83 rows       2 rows        n/a             stopped at placement
one south row                  84 rows       1 row         68.6%           routed, over the window
three south rows (run 33)      82 rows       3 rows        66.9%           routed, kept
=============================  ============  ============  ==============  =========================

The spare clusters of the south strip keep 5 um from the partitions on
every second row, so with two rows they found no site. With one row their
clearance was cut to that row's gap. That outline kept the north strip's
own rows at about 67%, but its routed cells came to 636,158 um2, 2.6% more
than the 82-row layout's 620,292 um2 from the same netlist: the repair
after global routing sized up 2,161 cells and added 376 buffers, and the
repair after detailed routing added 391 buffers to bring its last endpoint,
a clock gate's enable, to the 0.1 ns margin.
That is more than the window's 2 points, so the row count cannot centre
every layout in it. The 82-row outline keeps the spares as they were and
gives 66.9%. Its north strip's own rows are 69.4% full and the three south
rows 14%.

The 82-row trial was judged at global routing before the layout went on,
and its routed figures compare with run 32 as follows:

==========================================  ==================  ==================
figure                                      run 32 (85 rows)    run 33 (82 rows)
==========================================  ==================  ==================
gcell edges over capacity, global route     33                  105
setup slack after global route, no repair   -0.404 ns           -0.251 ns
setup slack after global route and repair   +0.204 ns           +0.120 ns
hold slack after global route, fast         +0.101 ns           +0.100 ns
setup and hold after the ECO stage          +0.058, +0.107 ns   +0.106, +0.109 ns
router violations, antennas                 0, 0                0, 0
top setup and hold at sign-off              +0.142, +0.118 ns   +0.138, +0.118 ns
utilization, routed (this definition)       60.8%               66.9%
die                                         6,943,352 um2       6,901,020 um2
==========================================  ==================  ==================

The sign-off rows come from ``make signoff`` in clean clones of commits
``7872d55`` (run 32) and ``82e401b`` (run 33).

The tightest gcells lie at the foot of the north strip over the middle of
the partition row (x = 1,800, y = 1,512 to 1,541, 119% of what detailed
routing can fill), where the energy lanes leave the partitions. The
keep-out now starts at y = 1,594.64, so the top 5.04 um of the VSS spine's
northern band, on TopMetal2, lie inside it, which the specification
allows. No cell and no metal below TopMetal2 is inside.
