Top-level routing, fill and sign-off
====================================

Runs 9 to 15 and 17 to 19 of the run table took the top from its clock
tree to a filled layout and GDS with ``make gds-top``, and each was judged
with::

    signoff run signoff/l0tp.toml --only slack,electrical,routing,antenna,placement,macros,grid,clocks \
        --out build/so-top-<n>

Runs 9 and 10 read the partition's placement views, runs 11 and 12 its first
routed views and runs 13 to 15 the routed views written after the
partition's second clock tree. Runs 16 and 17 read the next views, and run
16 stopped at global route. Runs 18 and 19 read the views of the routed
partition built from commit ``86ed8e5``. The clock tree is described in the
clock tree record.

Before the router
-----------------

The routing stage first mends three things that it finds in the placed
database. Each step does nothing once the earlier stage stops causing it.

* The floorplan places the sample pins and ``clk`` with their centres on the
  die edge, so half of each pin (289 of them) lies outside the die, where
  the global router warns of them and sign-off's routing check counts them.
  They are moved inside.
* Rows run up to the sides of the readout SRAMs. The first detailed route
  left 66 markers, 64 of them ``Short`` between a Metal1 rail and an SRAM's
  Metal1 obstruction at x = 2071.20. The rails are cut back by one site, and
  a blockage one site wide keeps cells off it, since two cells there left
  ``Metal Spacing`` markers in run 10.
* An ``sg13g2_antennanp`` goes beside each partition input and beside each
  top gate that a partition output drives, 1,684 in all, because the
  partition's abstract carries no antenna areas.

Global route
------------

The first global route used the reserves that served a flat IHP block
(0.65 on Metal2, 0.5 on Metal3 and 0.15 above). It ended 2,756 tracks over
the reserved capacity, 1,843 of them on Metal3 and 577 on Metal5, under the
readout SRAMs (x = 2,000 to 3,000 um) where the readout merge and buffer
are packed, with the tightest gcell at 124%. Every gcell edge still had
free tracks. Metal2 was 44% used and Metal4 30%. The horizontal layers
needed room, so their reserves were lowered step by step against the map.

=======  =======  =======  =======  =========  ====================  =========
Metal2   Metal3   Metal4   Metal5   TopMetal1  tracks over reserve   tightest
=======  =======  =======  =======  =========  ====================  =========
0.65     0.5      0.15     0.15     0.15       2,756                 124%
0.65     0.35     0.15     0.1      0.15       250                   108%
0.5      0.3      0.15     0.1      0.1        151                   112%
0.45     0.25     0.1      0.05     0.1        32                    114%
0.4      0.2      0.1      0.05     0.05       16                    118%
0.3      0.2      0.05     0.05     0.05       22                    115%
=======  =======  =======  =======  =========  ====================  =========

The flow keeps 0.4, 0.2, 0.1, 0.05 and 0.05. What remains over the reserve
lies in single gcells where the partitions' north pins meet the row above
them and under the TopMetal1 straps' via stacks, and no gcell edge is short
of tracks in any run. More congestion rounds (``-congestion_iterations
100``) changed nothing. The layers are then 25% (Metal2), 43%, 25%, 40%
and 5% (TopMetal1) used.

Timing at global route and after
--------------------------------

The stage repairs slew and load in the functional and shift modes, cutting
wires over 0.6 mm and keeping slews under 0.5 ns, then setup with 0.1 ns in
hand and hold with 0.1 ns. The detailed router starts only when at most 10
endpoints miss setup, by at most 0.4 ns. After it, the stage extracts the
wires, repairs what they still miss and routes the changes again.

Three findings shaped this:

* Weak drivers on the buses that cross the die lost about 0.3 ns between
  the global and the extracted wires. In a trial on views written from the
  partition's clock tree database, ``config_word_address[1]/Q`` drove
  0.29 pF with a 0.92 ns slew into ``u_partition3``, and the repair after
  extraction took that trial from -0.748 ns to -0.045 ns. The slew bound of
  run 13 keeps such nets from arising.
* The port budgets count from a register near the mean clock arrival,
  picked when the constraints are read. Read before the wires were
  extracted, that register gave scan input paths 0.8 ns more room in the
  routing session than in a fresh one on the same database. The constraints
  are now read again after each extraction and on the global routes.
* Sign-off timed the long scan and configuration wires up to 0.2 ns worse
  than the flow's own extraction. Setup repair at global route and after
  extraction keeps 0.1 ns in hand (run 12).

========================================  =========  =========  =========  =========  =========
figure                                    run 9      run 10     run 11     run 12     run 13
========================================  =========  =========  =========  =========  =========
WNS / TNS at global route, slow (ns)      +0.072 /   -0.048 /   -0.364 /   -0.199 /   -0.309 /
                                          0          -0.06      -0.62      -0.37      -1.21
worst hold at global route, fast (ns)     +0.100     +0.101     +0.100     +0.100     +0.102
tracks over the reserve                   17         40         32         31         37
router violations                         0          2          0          0          0
antenna violations                        0          0          0          0          0
WNS / TNS final, slow (ns)                +0.041 /   -0.005 /   -0.273 /   -0.046 /   -0.509 /
                                          0          0.00       -0.54      -0.27      -2.26
worst hold final, fast (ns)               +0.074     +0.109     +0.112     +0.109     +0.121
routing stage time                        11 s       24 s       25 s       23 s       37 s
========================================  =========  =========  =========  =========  =========

Run 9 timed the extracted wires without the corners' capacitance spread.
The fill stage adds 43,689 to 44,157 fill cells in 2 to 4 s and the GDS
merge takes about 10 s. From run 11 on the GDS holds the partition's own
layout.

Sign-off
--------

========================  =============  =============  =============  =============  =============
figure                    so-top-1       so-top-2       so-top-3       so-top-4       so-top-5
                          (run 9)        (run 10)       (run 11)       (run 12)       (run 13)
========================  =============  =============  =============  =============  =============
setup, slow (ns)          -0.741         -0.443         -0.162         -0.091         -0.552
failing endpoints         39             61             4              16             9
hold, worst corner (ns)   -0.518         -0.416         +0.142         +0.138         +0.129
electrical                open           open           pass           pass           pass
routing, antenna          pass           pass           pass           pass           pass
placement, macros, grid   pass           pass           pass           pass           pass
clocks                    pass           pass           pass           pass           pass
clock skew (ns)           0.146          0.359          0.284          0.283          0.479
port skew (ns)            0.081          0.301          0.236          0.238          0.257
cell area (um²)           585,625        604,623        576,321        563,310        597,700
run time                  3 min 19 s     3 min 8 s      2 min 34 s     3 min 9 s      2 min 46 s
========================  =============  =============  =============  =============  =============

The passing groups still end ``FAIL``, because their rows in
``signoff/pending`` now have nothing under them. In runs 9 and 10 every
electrical and most timing faults came from the placed partition's 9.5 pF
clock pin. The last run ends with these lines:

.. code-block:: text

   OPEN  slack        67 of 69 items passed, 60 s
         fail setup/functional/slow_1p08V_125C: -0.55198 ns (at least 0), scan_in[2] to u_partition0/scan_in[2]; 9 of 11258 endpoints miss, by 2.402 ns in all
         fail setup/channel_off/slow_1p08V_125C: -0.55198 ns (at least 0), scan_in[2] to u_partition0/scan_in[2]; 9 of 10597 endpoints miss, by 2.402 ns in all
   figures: die_area_um2=6.9434e+06 core_area_um2=6.9434e+06 cell_area_um2=5.977e+05 wire_length_um=2.7573e+06 period_ns=6.4516 setup_slack_ns=-0.55198 hold_slack_ns=0.12921

Partitions clocked late
-----------------------

Runs 14 and 15 took run 13's partition views, but left the partitions'
registers behind the top's instead of balancing them. In run 14 the stage
added no buffers after the root, and the partitions' registers came 0.96 to
1.14 ns after the top's register mean. Run 15 set
``partition_clock_offset`` to 1.0 in the clock tree stage, which asks for
the same with one buffer after the root (0.85 to 0.92 ns late). Both were
built in a scratch copy of the flow.

=====================================  ==========  ==========  ==========
figure                                 run 13      run 14      run 15
=====================================  ==========  ==========  ==========
partitions after the register mean     -0.07 ns    +1.14 ns    +0.92 ns
``clk`` mean latency, slow             2.38 ns     1.28 ns     1.37 ns
WNS / TNS at global route (ns)         -0.309 /    -0.066 /    -0.102 /
                                       -1.21       -0.11       -0.20
WNS / TNS final, flow (ns)             -0.509 /    +0.090 /    -0.001 /
                                       -2.26       0           0.00
sign-off setup, slow (ns)              -0.552      +0.070      +0.103
sign-off hold, worst corner (ns)       +0.129      +0.128      +0.128
sign-off clock skew, port skew (ns)    0.479,      0.530,      0.430,
                                       0.257       0.309       0.254
cell area (um²)                        597,700     591,346     589,689
=====================================  ==========  ==========  ==========

With the partitions an edge's worth of tree behind, the top's own tree stays
at 1.3 to 1.4 ns, the derates take 0.1 ns less from the port paths, and the
paths into the partitions gain what those out of them lose. The partition
outputs enter capture registers right behind the clamps and have the room.
All eight groups pass in run 15, apart from the stale rows in
``signoff/pending``. Balancing stays the default, as the plan asks, and the
offset is one setting of the clock tree stage.

Run 16 took the next partition views, whose tree takes 1.63 ns, with the
default balance. The top's own tree came out at 1.99 ns, two buffers after
the root brought it to 2.39 ns, and the global route ended with 10 endpoints
at up to -0.609 ns, so the detailed router was not started. Run 17 took
the same views with the offset at 1.0, again in the scratch copy. The
partitions came 0.87 to 1.06 ns after the top's registers, no buffer went
after the root, and the flow ended at +0.038 ns with 39 tracks over the
reserve and no router violation. Sign-off read +0.054 ns of setup and
+0.133 ns of hold, and a port skew of 0.413 ns against the limit of 0.5 ns.

Inverters in the clock tree
---------------------------

Commit ``86ed8e5`` gates the partitions' scan inputs with ``scan_mode``, adds
a register to each partition's configuration bus and precomputes the accept
age bounds. With it and the partition's routed views (a tree of 1.57 to
1.63 ns at the slow corner), the clock tree stage stopped at the first
partition it joined:

.. code-block:: text

   clock: mean register arrival of clk 1.706 ns, partition tree 1.627 ns, at the slow corner
   Error: cts.tcl, 287 can't use non-numeric string as operand of "+"

The partition pins were not at fault. Connected to ``clknet_0_clk`` they
report a rising arrival of 0.46 to 0.66 ns. The tree builder now puts
inverters into the ``clk`` tree (60 of its 854 cells in run 19, where the
earlier trees held buffers only), and a net behind an odd number of them
carries only the falling edge. The arrival report writes the missing edge
as dashes, here at the first inverter under the root:

.. code-block:: text

   clkbuf_1_0_0_clk/Y
   (clk ^) r ---:--- f 0.173726:0.201865
   (clk v) r 3.401803:3.428847 f ---:---

The procedure that reads the rising arrival took ``---`` for a number, so it
failed while the join listed its candidate nets, before any partition pin
was timed. It now accepts digits only and returns nothing for such a net,
as it was meant to. The join then passes those nets over, which also keeps
every macro clock pin on the rising edge.

Run 18 kept the partitions balanced with the top's registers. They came
-0.02 to +0.07 ns from the register mean, with four buffers after the
root, and setup at global route was close enough for the router to start.
Sign-off still failed setup on the bus from the register file in
the west into partition 3 and on ``accept_timestamp[0]`` to
``window_status[0..1]``, both across the die:

.. code-block:: text

   OPEN  slack        67 of 69 items passed, 69 s
         fail setup/functional/slow_1p08V_125C: -0.18601 ns (at least 0), u_registers.status_address[2]$_DFFE_PP0P_/Q to u_partition3/status_address[2]; 9 of 11726 endpoints miss, by 1.036 ns in all

The flow's repair had stopped at -0.387 ns on the same paths, so the
balanced top does not close by layout. Run 19 set
``partition_clock_offset`` to 1.0, which the clock tree stage now keeps.
The partitions came 0.86 to 0.92 ns after the register mean, no buffer went
after the root, and every timing check passed:

.. code-block:: text

   FAIL  slack        69 of 70 items passed, 56 s
         fail pending/*: nothing fails under the pending row l0tp:slack: remove the row
   figures: ... setup_slack_ns=0.029994 hold_slack_ns=0.12972

=====================================  ==========  ==========  ==========  ==========
figure                                 run 16      run 17      run 18      run 19
=====================================  ==========  ==========  ==========  ==========
partition clock offset                 0           1.0         0           1.0
partitions after the register mean     n/a         +0.87 to    -0.02 to    +0.86 to
                                                   +1.06 ns    +0.07 ns    +0.92 ns
``clk`` mean latency, slow             2.39 ns     n/a         2.27 ns     1.80 ns
WNS / TNS at global route (ns)         -0.609 /    n/a         -0.291 /    -0.193 /
                                       -2.85                   -0.41       -0.30
tracks over the reserve                32          39          101         77
WNS / TNS final, flow (ns)             not         +0.038 /    -0.387 /    -0.181 /
                                       routed      0           -1.69       -0.35
sign-off setup, slow (ns)              n/a         +0.054      -0.186      +0.030
sign-off hold, worst corner (ns)       n/a         +0.133      +0.132      +0.130
sign-off clock skew, port skew (ns)    n/a         n/a,        0.373,      0.494,
                                                   0.413       0.306       0.267
cell area (um²)                        n/a         594,368     606,880     614,793
=====================================  ==========  ==========  ==========  ==========

Runs 18 and 19 took 1 min 42 s and 1 min 7 s from the clock tree to the GDS,
and sign-off about 3 min each (``build/so-top-6`` and ``build/so-top-7``).
Their tracks over the reserve are counted after the global route's repair,
which added 100 and 134 clock buffers for useful skew. The only failure
left in run 19 is the stale row under ``signoff/pending``, which must be
removed. Sign-off's ``drc`` and ``lvs`` and the stricter antenna deck have
not been run on either GDS.

What is left
------------

Every path that still misses setup starts or ends at a port or a partition
pin across the die, and none of them can be closed by layout alone:

================================================  ==========  ================================================
path                                              slack       cause
================================================  ==========  ================================================
``scan_in[1..2]``, ``scan_in[5..6]`` to           -0.55 to    scan pins on the east edge, partitions 0 and 1
``u_partition0/1/scan_in``                        -0.23       in the west, 0.77 ns of partition setup behind
                                                              a 2.58 ns input budget in the functional modes
``u_registers.status_address[1]``,                -0.36       register file in the west, partition 3 in the
``u_sequencer.hit_mask`` to ``u_partition3``                  east
``accept_timestamp`` to ``window_status[0..1]``   -0.14       18 gates behind a 3.2 ns input budget
================================================  ==========  ================================================

The partition's tree of 1.65 ns (run 13, against 1.32 ns in run 11) makes
the top's tree 2.38 ns deep, and the derates on it take about 0.24 ns from
every port path. Clocking the partitions about 1 ns late closes all of it
(run 15). Otherwise a shorter partition tree, scan pins nearer the
partitions they feed, or functional-mode budgets for the scan inputs would
each close most of what is left. Signoff's ``drc`` and ``lvs`` have not been run on
this GDS, nor has the stricter antenna deck on the partition pins.
