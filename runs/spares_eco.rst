Spare cells and the ECO stage
=============================

Runs 29 and 30 are the first with spare cells (floorplan description, Spare
cells) and with the ECO stage between routing and fill at both levels.

Spare cells
-----------

Each level has twelve clusters of nine gates and a flop, spread over its
standard-cell area and fixed before the first global placement; the top has
four more clusters without a flop in the south strip. The partition holds
168 spare and tie cells (2,068 um2), the top 216 (2,518 um2), about 0.4% of
each level's cell area, all of them left out of the utilization. Every one
is in the final netlists and the GDS, the equivalence of the routed
netlists to the RTL passes with them (they only load their tie nets), and
the netlist simulations pass. A trial with a flop in each south cluster
drew the top's clock tree 1.5 mm south of every register; its skew rose
from 0.05 to 0.52 ns and the routed top missed setup by 0.19 ns, so the
south clusters have none.

The spares moved the partition's placement enough to change its clock
tree: the spread of register latency at the slow corner rose from 0.268 ns
(run 23) to 0.379 ns in the routed partition, against the clock report's
0.3 ns. They also filled the top's clock root net, which broke the hook-up
of the partition clocks in run 29:

.. code-block:: text

   clock: u_partition3_clock_buffer/A joins clknet_2_3_0_clk, arrival 1.005 ns at u_partition3/clk ...
   clock: 20 buffers after the root, partitions 0.987 ns from their target

The fourth partition found the root net full and joined a net below it, so
the delays put in after the root moved it together with the registers. The
four partition branches now hang on one buffer on the root net, and run 30
brought them within 0.03 ns of each other at the tree.

ECO stage
---------

The stage reads the routed database, extracts it at both corners, times
every mode and, where an endpoint is below 0 ns, repairs it on the routed
layout: new and resized cells are placed with the others locked, the wires
of changed nets are destroyed and routed again incrementally, and the
layout is extracted and timed again, for up to three rounds. Without a
violation it passes the routed database on unchanged.

In run 30 the partition's stage found six reset recovery paths from
``rst_n`` that the routing stage's own report leaves out, and repaired
them in one round; the top's stage found nothing:

.. code-block:: text

   eco_before timing, slow: worst setup slack -0.045 ns, total -0.09 ns, worst hold slack 0.318 ns
   eco_before functional: 6 setup and 0 hold endpoints below 0 ns
   eco: round 1, 18 cells added or resized and placed, the others locked
   eco: round 1, 0 router violations, 0 antenna violations
   eco_after timing, slow: worst setup slack 0.049 ns, total 0.00 ns, worst hold slack 0.318 ns

In run 29 the top's stage repaired two hold misses of the shift mode at the
fast corner (-0.068 ns) with 52 cells in one round. A trial on the routed
partition with 0.15 ns of extra hold uncertainty, outside the project's
build, took six shift and one functional hold misses and six setup misses
to +0.065 and +0.015 ns in two rounds with 0 router violations, at the cost
of 921 hold buffers in the first round. With 0.30 ns of extra setup
uncertainty it took 48 setup misses at -0.151 ns to one at -0.061 ns in
three rounds and could not mend the last.

=================================  ==================  ==================
figure                             partition           top
=================================  ==================  ==================
slow setup before the ECO (ns)     -0.045              +0.103
slow setup after the ECO (ns)      +0.049              +0.103
fast hold after the ECO (ns)       +0.097              +0.107
cells added or resized             18                  0
router violations after the ECO    0                   0
=================================  ==================  ==================

The route check reads the ECO's log as well as the router's report, and
fails on markers left after the ECO's last round.

Run 31 extracts the top in the routing stage and the ECO as sign-off does,
and the top's ECO repairs setup up to 0.1 ns, for the 0.05 ns by which
flat timing reads the top's paths worse than the top alone. It repaired five
endpoints with 12 cells in a trial with the old extraction and a margin of
0.15 ns, and two with three cells in run 31, where the flow, sign-off and
flat timing then agreed within 0.02 ns (+0.116, +0.111 and +0.097 ns at the
slow corner).
