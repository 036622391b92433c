Release 2.3 mends (runs 45 to 48)
=================================

Records lost during window copies
---------------------------------

Release 2.2 let a copy pause for a waiting record 8 times at most. Three
channels of one partition with a window every 8 cycles (W = 4, C = 1) put
10 to 12 records into a copy, so after the eighth pause a record waited
for the rest of the copy, its channel's next record came ready and one of
the two was dropped. The bench's new test (``copies_under_load`` in
``accepts``) shows it on release 2.2 (commit ``19a9e81``):

=========================================  ===================  ==============
trains of 24 windows, accepts of age 50     release 2.2          release 2.3
=========================================  ===================  ==============
three channels in step, one accept          68 of 72 (DROPPED    72 of 72
                                            +4) on partitions
                                            0 to 2
three channels in step, eight accepts       57 of 72 (+15)       72 of 72
three channels in step, two accepts 4       66 of 72 (+6)        72 of 72
cycles apart
six channels a cycle apart, one accept      132 of 144 (+12)     144 of 144
six channels a cycle apart, two accepts     114 of 144 (+30)     144 of 144
=========================================  ===================  ==============

The copy now pauses whenever a record is expected, as long as the pause
leaves the last read of the window being copied, and of an ok request
waiting behind it, at d = 244 or less. That is the bound that the
assertion ``row_in_history`` has checked since release 2.2, so the margin
of 11 rows stays as it was. A probe bound into the window engine for one
bench build (not kept) gave these figures:

======================  ============  ==============  =========================
run                     largest d     most pauses in  pauses refused at the
                                      one copy        margin
======================  ============  ==============  =========================
``accepts``             244           20              about 330 a partition
``late_accepts``        244           20              about 200 a partition
``full_rate``           229 to 243    62 to 66        0
``workload``            217 to 221    13 to 14        0
======================  ============  ==============  =========================

The bound is reached exactly at the late limit and never passed. The
derandomizer's count of records stored behind a window grew from 4 to 8
bits, and the proof and the writer check take 231 records as the bound
(``flow/formal/README.rst``). The derandomizer proof passed by k-induction
at depth 4 in 276 s, and both of its bad inputs were refuted. ``make
bench-limit`` passed all 15 runs with the window engine's and the
derandomizer's assertions.

Partition layout of the mended RTL (run 45)
-------------------------------------------

The mended netlist has 47 fewer cells than release 2.2's, but at the flow's
placement density of 0.70 global routing left 228 gcell edges over capacity,
most in the logic channel between the second and third history SRAMs
(y = 900 to 1,000 um), against 76 for release 2.2. The run stopped before
detailed routing. Trials of the density, each from the same floorplan:

========  ====================  ==========  =============================================
density   overflow (edges)      WNS (ns)    worst path after the repair of global routing
========  ====================  ==========  =============================================
0.70      228                   +0.084      stopped for the overflow
0.68      253                   −0.038      stopped for the overflow
0.67      45                    −0.631      a 1x AOI gate in the derandomizer's marker
                                            logic driving 0.28 pF (3.6 ns slew)
0.66      209                   −0.786      (with slew and load repair)
0.64      83                    −0.639      ``rst_n`` recovery across the spread cells
========  ====================  ==========  =============================================

At 0.67 the routes fit, and the one slow path was a load that no repair
after global routing looked at, since that repair changed failing paths
only. With slew and load repaired first, 44 edges were left and the worst
path was a recovery path of the reset tree at −0.155 ns, which the gate
before detailed routing (then −0.05 ns) stopped. The routed repair rounds
and the ECO stage fix such paths, so the gate was set to −0.2 ns and the run
went on:

=========================  ==============  ==============
stage                      setup (ns)      hold (ns)
=========================  ==============  ==============
global route, repaired     −0.155          +0.265
detailed route             −0.233          +0.128
routed repair, round 3     +0.052          +0.293
ECO stage                  +0.048          +0.050 (fast)
=========================  ==============  ==============

The detailed router and each repair round ended with 0 violations.

The design review's finding R3 (``doc/design_review.rst``) asked for no
pause while the room kept for two windows is reached. With that one gate in
the arbiter (run 46, density 0.67, the same scripts), global routing left
254 gcell edges over capacity and −0.273 ns after its repair, so the gate
was not taken and the release keeps the netlist of run 45.

Clamps at the partition pins (runs 47 and 48)
---------------------------------------------

Release 2.2's placer put each clamp near its loads, and repair then
buffered the long net from the partition pin to the clamp, so 145 of the
896 partition outputs passed an always-on buffer before their clamp. ``make
isolation-paths`` on run 44's layout:

.. code-block:: text

   read-back isolation paths: FAIL, 145 of 896 partition outputs pass an always-on buffer before their clamp
   read-back isolation paths: first u_partition0/bist_done, u_partition0/bist_fail[0], u_partition0/bist_fail[1], u_partition0/bist_fail[2], u_partition0/bist_fail[3]

Placement now puts each clamp on the free sites nearest its pin in the
three rows above the partitions (512 in the first row, 384 in the second,
each within 3.60 um of its pin to the side), holds it, and marks the net
from the pin as do-not-touch. Every later stage checks that each output
still drives its clamp alone and that both are held (``cts clamps: 896
partition outputs, 0 faults, each clamp within 10.11 um of its pin``, and
the same at global route, route, ECO and fill).

The first layout with the clamps at the pins (run 47, commit ``63c0c42``)
passed the sign-off command at the top but for the partition's report, and
``make isolation-paths`` passed, but the clock report missed two figures:

==========================  ===================  ==========================
figure                      run 47 (+0.3 ns)     trial at +0.25 ns
==========================  ===================  ==========================
clock buffers for useful    230                  212
skew at global route
top slow clk skew           0.516 ns (sign-off)  0.412 ns (flow extraction)
hold buffers (um2)          13,394               7,591
top utilization             68.6%                67.8%
setup, hold after the ECO   met                  +0.101 ns, +0.053 ns
==========================  ===================  ==========================

The clamps take their rows above the partitions, and the logic that sat
there moved north. Global routing then left more registers under the
setup margin, and useful skew delayed their clocks up to 0.3 ns past the
mean. The skew passed its budget of 0.50 ns, and the hold repair behind the
late clocks added 8,290 um2 against release 2.2. Capping the delay at
0.25 ns kept both within their limits; a trial that only lowered the
setup margin of useful skew to 0.05 ns still gave 0.507 ns skew and 68.3%.

Release run (run 48)
--------------------

``make signoff`` in a clean clone of ``6425637`` gave SIGNOFF PASS at both
levels and ``signoff: 32 passed, 0 failed, 0 open`` in 101 minutes, and
``make handoff`` read all 28 views back (``runs/release.rst``). The top
gave 67.8% utilization and 0.402 ns slow clk skew in the clock report, and
``make isolation-paths`` passed with all 896 outputs straight to their
clamps.
