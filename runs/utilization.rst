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
