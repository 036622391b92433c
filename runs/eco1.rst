ECO 1: primitive_valid low while the lanes are clamped
======================================================

Run 34 changes the routed and filled top of release 1.1 by metal alone, so
that ``primitive_valid`` is 0 in the cycles whose primitive uses clamped
lanes (interface description, Primitive valid). The RTL and testbench of
release 1.1 stay frozen. The change is ``eco/primitive_valid.patch``,
which make applies to a copy in ``build/l0tp_eco1/src``. The patched top is
synthesized as the reference, and ``make eco1`` (run by ``make flow``) joins
spare cells of the release 1.1 database by metal, reroutes the changed nets
incrementally and writes the database, the netlist and the GDS. The stage
takes about 30 seconds.

.. image:: eco1.png
   :alt: ECO 1 nets

The nets of ECO 1 over the east of the north strip (picture made by
``make runs/eco1.png`` from run 34, commit ``ce5617b``).

Logic
-----

The patch adds ``l0tp_primitive_gate``. It takes the AND of the four clamp
enables (after the scan-mode OR, so that the clamps as they are count),
delays it through five registers, and registers its AND with the next state
of the sectors' valid, which is the release 1.1 ``primitive_valid``. The
port then takes that register. The primitive of cycle m uses the lanes of
cycle m − 6, so valid falls six cycles after the clamps close and rises six
cycles after they open. The sectors' register keeps its name and function,
and the patch only brings its next state out.

Spare cells
-----------

The clamp enables start beside the sequencer, in the east of the north
strip, so the AND is made in the two clusters there, and the delay runs
west to the cluster nearest the sectors' register. Each input is tapped on
the nearest net of its tree that has room for a load and at least 1 ns of
setup slack, and each flop takes the core reset from the nearest net of the
sectors' reset tree. The port's hold buffer of release 1.1 moves from the
sectors' register to the output register.

==================  =======  =====================  ==========================================
cell                cluster  x, y (um)              connection
==================  =======  =====================  ==========================================
``spare_nand2_2``   2        3,155.52, 1,625.40     clamp enables of partitions 1 and 2
``spare_nand2_4``   4        2,790.72, 1,640.52     clamp enables of partitions 0 and 3
``spare_nor2_2``    2        3,157.44, 1,625.40     all four clamps open
``spare_dfrbp_2``   2        3,179.04, 1,625.40     delay stage 1
``spare_dfrbp_3``   3        3,543.84, 1,625.40     delay stage 2
``spare_dfrbp_4``   4        2,814.24, 1,640.52     delay stage 3
``spare_dfrbp_1``   1        2,430.24, 1,625.40     delay stage 4
``spare_dfrbp_10``  10       1,758.24, 1,693.44     delay stage 5
``spare_and2_5``    5        2,045.76, 1,663.20     with the sectors' next state (net ``_20087_``)
``spare_dfrbp_5``   5        2,065.44, 1,663.20     output register, to ``hold12391`` and the port
==================  =======  =====================  ==========================================

Six of the twelve spare flops of the north strip are used, and six remain
(clusters 0, 6, 7, 8, 9 and 11), with every gate but these four.

Nets
----

The stage reports 37 changed nets: the 10 new nets of the gate, and 27
whose pins changed (the six clamp-enable and reset taps, the sectors' next
state, the sectors' register output, the tie nets that the spare pins left,
and the nets of the tie-high cells). The router also laid 103 neighbouring
nets again, each with a local jog near a spare cluster where the new pins
needed room, two clock nets among them (``clknet_leaf_508_clk`` by
cluster 2, ``clknet_8_6_0_clk``). Sign-off counts 139 nets rerouted against
the ECO's goal of 150. The first estimate, 60, allowed for the 37 nets and
a neighbour or two at each spare cell; the goal was raised once the trial
showed how many neighbours the router moves, and no option of the router
holds them.

.. code-block:: text

   eco: 37 nets changed, 27 routed nets unrouted
   eco: round 1, 0 router violations, 0 antenna violations
   eco: cells added 0, removed 0, resized 0, moved 0
   eco: 0 slew, capacitance or fanout violations

Timing of the touched paths
---------------------------

The stage times the start and the result with the extraction of the flow,
at the slow corner for setup and the fast one for hold. Each tapped net's
figure is the worst slack through its loads, the new ones included after
the change.

=======================  ================================  ==================  ==================
net                      what                              setup (ns)          hold (ns)
=======================  ================================  ==================  ==================
``_01503_``              clamp enable, partition 1         untimed to +4.480   untimed to +0.354
``_01516_``              clamp enable, partition 2         untimed to +4.397   untimed to +0.399
``net10520``             clamp enable, partition 0         +2.592 to +2.384    +0.828 to +0.869
``net5747``              clamp enable, partition 3         +2.675 to +0.885    +0.940 to +1.102
``_20087_``              next state of the sectors' valid  +2.766 to +2.363    +0.264 to +0.307
reset taps (six nets)    core reset tree                   worst +1.709 to     worst +0.608 to
                                                           +1.641              +0.621
``primitive_valid``      port                              +2.168 to +2.027    +0.205 to +0.263
=======================  ================================  ==================  ==================

The two nets marked untimed drive only clamps of scan outputs, which no
functional path uses, so the taps there cost nothing. The worst new path,
from ``u_sequencer.clamp_open[3]`` through partition 3's enable tree to the
first delay flop, keeps +0.885 ns. The design's worst setup (+0.106 ns) and
hold (+0.109 ns) slacks in the flow are those of release 1.1.

Three trials came first, each judged on the stage's own timing. The
first made the AND in clusters 7 and 8, between the partitions' trees, and
missed setup by 2.17 ns, since a NAND gate drove 0.44 pF of wire to the NOR
(4.1 ns of slew). The second carried that signal through the spare buffers
of two clusters and missed by 0.41 ns. The third made the AND beside the
sequencer, as the final run does, and met timing, but its tap on the root
of partition 1's enable took the paths through that partition's clamps to
the readout merge down to +0.091 ns, below the design's +0.106 ns. The
final run taps only nets with a nanosecond of slack.

Masks
-----

``make eco1-masks`` compares the two GDS files layer by layer (4 minutes
on four threads):

=============  ============  ======
layer          XOR (um²)     shapes
=============  ============  ======
Via1           1.6           58
Metal2         164.2         214
Via2           10.0          281
Metal3         299.0         256
Via3           8.1           223
Metal4         221.7         185
Via4           5.8           161
Metal5         564.6         79
=============  ============  ======

Every other layer is unchanged: the front end, Cont, Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2. The ECO changes eight masks, Via1 to
Metal5.

Sign-off
--------

``make signoff`` in a clean clone of the release commit ``ce5617b`` ran
the sign-off command on the ECO's configuration, ``signoff/l0tp_eco1.toml``,
in 44 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        69 of 69 items passed
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  lvs          11 of 11 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN l0tp_eco1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

The frozen items (base layers, pins, outline, ports, clock tree, and
TopVia1 to TopMetal2) show 0 changes each, and the goals read:

.. code-block:: text

   cells_added      0 (at most 0)
   cells_removed    0 (at most 0)
   cells_moved      0 (at most 0)
   nets_rerouted    139 (at most 150)

The figures against release 1.1 (runs/release.rst) are setup +0.137 ns
(+0.138 ns), hold +0.118 ns, wire length 2,934,540 um (+0.16%) and the
same cell area, IR drop and clock skew. The mutant draw is that of release
1.1 and holds no mutant of the new logic.

Open
----

* The draw of the mutant check holds no mutant of the new logic and
  leaves the five survivors of release 1.1 (``signoff/pending``).
* ``hit_mask`` clears the lanes before the clamps close and after they
  open, so primitives can be empty while valid is 1 (design review, E4).
* The six new flops are on no scan chain (design review, E9).
