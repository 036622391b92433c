Floorplan
=========

The top level ``l0tp`` is a row of four identical partitions along the south
edge, framed by a thin south strip and a north strip that holds the top's own
logic and its two readout SRAMs. The partitions run on VDD_CH and the rest on
VDD_AON. A 250 x 250 um keep-out at the northwest corner is reserved for the
chip's VDD_CH ESD clamp. This page gives the sizes and how they follow from
the partition and the top's netlist, the pin plan, the power grid and the
scan chains, and tells you how to build and check the floorplan.

Outline
-------

All sizes are in um, on the site grid (0.48) across and the row grid (3.78)
up. The floorplan script reads the partition's size from its abstract and
the top's cell area from its netlist, so the outline follows both.

=============  ===============================  ========================================
region         size                             contents
=============  ===============================  ========================================
south strip    full width, 30.24 tall           two rows of sample port buffers and
                                                spares, VDD_CH spine, taps
margins        20.16 wide, west and east        VDD_AON trunks
partitions     the abstract's size, from        ``u_partition0`` to ``u_partition3``,
               y = 30.24                        west to east
channels       20.16 wide                       VDD_AON trunks
north strip    full width, 83 rows (313.74)     the top's logic and readout SRAMs
keep-out       250 x 250 at the northwest       nothing below TopMetal2
=============  ===============================  ========================================

The die width is two margins, four partitions and three channels:
2 x 20.16 + 4 x 910.08 + 3 x 20.16 = 3,741.12. The height is the south
strip, the partition and the north strip. The partition's outline,
910.08 x 1,504.44, was derived from its netlist in the synthesis record and
is kept for releases 2.0 and 2.1 (Partition, below), and the north strip follows
from the top's cells as below. The die is
3,741.12 x 1,848.42, 6.915 mm2 at 2.02:1.

Utilization
~~~~~~~~~~~

Utilization is the area of the placed standard cells over the area of the
rows, for the level as a whole. The rows are the core less the macros, the
rows cut round them, the keep-out and every other place without rows, such
as the margins, the channels and the south strip below its two rows. The
cell area counts logic, clock tree, repair and hold buffers, tie cells and
the antenna diodes that routing adds. Diodes count because they are
connected cells that hold sites no other cell can use, and they are counted
the same way at both levels. Fill, decap, tap and end cells are left out,
since they only take the sites that remain, and so are the spare cells. The
targets are the specification's 62% in the partition and 66% in the top.
The floorplan check holds a placed level to at most 2 points over its
target, and the clock report holds the routed layout from the target to 2
points over it.

North strip
~~~~~~~~~~~

The north strip has two lower bounds, and the larger one is taken:

* Rows for the top's cells at 67%. The script takes the netlist's cell
  area, adds the scan flops' growth and multiplies by 1.213, the growth of
  the routed clock-gated top over its scan netlist (513,619 to
  623,000 um2, diodes included), with hold repair padding only the ends
  under its margin (runs, Release 2.1: the top's area by class). It
  divides by 0.67, takes off the rows of the south strip and adds the rows
  cut for the keep-out (67 rows 250.08 wide), the two SRAMs with their
  halos (33 rows 794.48 wide each) and the empty row on the partitions, and
  rounds to whole rows. The strip is sized for 67% and not 66%, the middle
  of the window that the clock report holds, because the tree and repair
  differ by up to 2.5% of the cell area between layouts of one netlist
  (runs, Utilization).
* The keep-out and a band for the 111 west pins. At two tracks (0.84) on
  each of Metal3 and Metal5, 56 places a layer take 47.04, and with 2 at
  each end the band is 51.04, so the bound is 301.04, or 80 rows.

With the netlist of release 2.0 the first bound gives 82.25 rows before
rounding, so 83 rows (313.74), one more than for release 1.3; 84 rows
would take a growth of 1.218 or more. Release 2.0 was sized with release
1.0's growth of 1.207, which gave the same 83 rows, but its routed cells
grew 1.265 times, since its hold repair padded ends that met the margin:
that would have needed 86 rows. The die-area goal leaves room for 84: at
85 rows the die would be 3,741.12 x 1,855.98, 6,943,525 um2, over the goal's
6,943,500.
Release 1.0 had 85 rows, set by the keep-out and a band of 70 for the
pins, and 60.8% by this definition.

Partition
~~~~~~~~~

The partition stacks its five SRAMs at the west edge, the three history
SRAMs below the two of the derandomizer, with a 50 um logic channel after
each pair of them. The two SRAMs of a pair face each other north edge to
north edge, 2.0 apart: the SRAM's wells come within 0.005 and its Metal2
within 0.03 of that edge, so abutted SRAMs break the kit's rules NW.b
(0.62 between wells of one net) and M2.b (0.21), and 2.0 keeps the wells
apart by the 1.8 of NW.b1 as well. The gaps hold no rows, pins or Metal1
routes (``make drc-cuts`` checks every SRAM edge with the kit's decks). The channel pipelines fill the band south of the stack
and the strip east of it. The band between the stack and the north edge is
60 um tall. It carries the north pins down to the logic east of the stack.
With the clock-gated netlist of release 2.0, global routing ran out of
vertical tracks in the 40 um band of earlier releases, and 148 to 505 gcell
edges stayed over capacity, most of them in that band. The 60 um band
leaves 58.

The outline is 910.08 x 1,504.44, 396 rows. The derivation at 62% gives
392 to 394 rows for the release 2.0 netlists (specification, RTL changes
and outline), but 394-row outlines failed at global routing, so the
396-row outline stays.

Rows
----

Rows fill the north strip and two rows of the south strip, below the empty
row on the partitions. The script removes them from the margins, the
channels and the keep-out, and leaves the row that touches a partition or
an SRAM empty. A partition's obstruction takes the rail on its edge, so a
cell in that row would lose one supply. The south strip's cells are the 288
sample port buffers, their hold and repair buffers and diodes, and four
spare clusters on the lower of the two rows, since the upper one lies within
5 of the partitions. Its five southern rows would stay empty and only lower
the level's utilization, which the north strip would then have to make up,
so they are removed. Up to release 1.3 the south strip kept three rows.

Macros
------

The partitions are found by their master, sorted by instance name and placed
west to east in orientation N. The two readout SRAMs are placed N, so their
pins face south, flush with the north edge, the last one at the east edge and
the other 100.32 to its west. The gap between them holds the readout pins.
Every macro is placed N, FN, S or FS, never turned.

Pins
----

===========================  =====  ===============  ==================================================
ports                        edge   layers           place
===========================  =====  ===============  ==================================================
``adc_sample``               south  Metal2           under the partition pin that the port feeds
``clk``                      north  Metal4           at the centre
``primitive_*``,             north  Metal2, Metal4   from x = 270 to 20 short of the first SRAM
``accept_*``
``readout_*``                north  Metal2, Metal4   between the two SRAMs
``axil_*``, ``power_*``,     west   Metal3, Metal5   between the partition row and the keep-out
``rst_n``
``scan_*``                   east   Metal3, Metal5   beside the north strip, below the east SRAM
VDD_CH, VSS, VDD_AON         south  TopMetal2        supply taps, see below
                             north
===========================  =====  ===============  ==================================================

Signal pins are 0.20 wide and 0.72 to 0.74 deep, which meets the least area
of Metal2, and keep at least two tracks apart. The west band is 55.96 long
inside its 2 um ends and takes 67 pins on each of its two layers, 134 in
all, against 111 ports. The 92.3 between the SRAMs hold 192 readout places on two layers,
against 67 ports. A sample port is placed where its buffer's output meets
the partition, found by following the netlist from the port, so each sample
wire runs straight up.

Power grid
----------

The partition brings its supply as upright TopMetal1 straps, its VDD_CH and
VSS pins, 6 wide at a 100 pitch with the two nets 50 apart. The top carries
both nets to them on TopMetal2 and feeds its own cells and SRAMs on VDD_AON
and VSS. TopMetal2 carries power only.

In the strips, Metal1 rails connect through via stacks to upright TopMetal1
straps, 6 wide. Their pitch is the partition pitch over twelve,
(910.08 + 20.16) / 12 = 77.52, with a VDD_AON strap at 10.08, the centre of
the west margin. Every twelfth VDD_AON strap therefore runs up the middle of
a margin or channel, from the south strip to the north strip. Each VSS strap
lies 25.84 east of a VDD_AON strap, a third of the pitch. Over each SRAM,
Metal5 straps 2 wide at a 10.08 pitch cross its upright Metal4 supply pins
and join the TopMetal1 straps.

No two nets cross on TopMetal2. Where one net must pass another's
TopMetal2, it does so on TopMetal1:

=====================  ========  =============================================================
shape                  net       place and size
=====================  ========  =============================================================
VDD_CH taps            VDD_CH    six, 40 wide, y = 0 to 8, at x = W (2i + 1) / 12
south spine            VDD_CH    one shape, full width, y = 8 to 24, joined to the taps
VDD_CH bridges         VDD_CH    TopMetal1, 10 wide, from the spine to the south end of each
                                 VDD_CH pin
south VSS taps         VSS       three, 40 wide, y = 0 to 6, below the VSS pin nearest
                                 x = W (2i + 1) / 6
south VSS plates       VSS       TopMetal1 under each south VSS tap and the spine, 40 wide and
                                 29.4 tall, and 10 wide from there to the VSS pin
trunks                 VDD_CH,   over each partition pin, 30 wide and centred on it, from
                       VSS       y = 26 (2 above the spine), joined to the pin by TopVia2 along
                                 its whole length
VSS spine              VSS       full width, two bands 29 wide and 5 apart from 2 above the
                                 partition row, joined to the VSS trunks
VDD_AON trunks         VDD_AON   6 wide, over the TopMetal1 strap in each margin and channel,
                                 from y = 26, broken where the VSS spine passes and bridged by
                                 the strap
north VSS taps         VSS       three pads 184 wide and 10 deep, centred on the VSS strap
                                 nearest x = W (2i + 1) / 6
north VSS fingers      VSS       three below each pad, 29 wide, over the VSS strap at the pad's
                                 centre and the VSS straps one pitch either side, from 2 above
                                 the VSS spine to 2 below the VDD_AON spine, each with a
                                 TopMetal1 bridge under the VDD_AON spine to the pad and a
                                 TopMetal1 plate under its joint with the VSS spine
VDD_AON spine          VDD_AON   full width, 12 wide, 5 below the north pads
VDD_AON taps           VDD_AON   four, 40 wide, at x = W (2i + 1) / 8, from the spine to the
                                 edge
fingers                VDD_AON,  over each other TopMetal1 strap of the north strip, VDD_AON
                       VSS       from its spine, VSS from 2 above its spine, to 2 short of the
                                 other spine
=====================  ========  =============================================================

W is the die width. TopVia2 arrays fill every place where TopMetal2 lies on
TopMetal1 of its own net. Their cuts share one lattice of 1.96 over the die,
so arrays that overlap put their cuts on the same spots. The partition's
abstract leaves a band of 2 along its south edge free of the TopMetal1
obstruction, where the bridges and plates meet the pins.

The kit's TM2.bR keeps TopMetal2 lines that are both wider than 5 and run
side by side for more than 50 at least 5 apart, and others 2. Its slit rule
(Slt.c) asks for slits in any TopMetal1 or TopMetal2 shape that holds a
30 x 30 square, so every wide shape here is at most 29.4 in one direction.
The script narrows a trunk where a neighbour comes too close, checks every
pair of TopMetal2 shapes at the end, and stops on the first fault.

Why the shapes are separate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR solver cuts the merged shapes of a layer into rectangles across the
layer's direction and joins two neighbouring rectangles at one point, the
middle of their common edge. Inside a rectangle it joins each node to the
nearest one not yet visited, in the order of x. A trunk drawn into the spine
became one tall rectangle, whose west side met the spine at the bottom and
whose east side only through a link from the trunk's top. The spine was
therefore broken at every trunk, and in run 23 the current of a partition
crowded into one or two trunks. The spine, the trunks, the north fingers and
the VSS spine are now separate shapes of one direction each, joined through
TopMetal1, so that the solver's network is the drawn one. A VSS trunk ends
in the VSS spine from below, where this order does no harm.

Sizing the grid
~~~~~~~~~~~~~~~

The top's share of the IR drop is 0.8% of 1.2 V at the workload power,
9.6 mV, or 12 mV at 1.25 times the power. The estimate below is at 1.25
times, with sign-off's sheet resistances (TopMetal2 0.0145 ohm, TopMetal1
0.021 ohm, 2.2 ohm a TopVia2 cut) and the powers of run 23: 56.7 mW for each
partition and 60.2 mW for the top's own cells. A partition then draws
I = 59.1 mA, and VSS carries 4 I plus the top's 62.7 mA, 299 mA in all. The
grid is sized for about half the share, because the estimate spreads each
partition's current evenly over its pins.

* Spine. The south strip is 30.24 tall, since the die may not grow. It
  holds the taps, 8 tall, the spine, 16 tall, 2 of space and the feet of
  the trunks. At 16 wide the spine has 0.91 mohm/um. Each tap feeds
  4 I / 6 = 39.4 mA over 311.8 on either side, so the drop midway between
  two taps is 19.7 mA x 0.283 ohm / 2 = 2.8 mV.
* Bridges. A bridge has 28 cuts under the spine and 4 at the trunk's foot,
  with the pin under the trunk in parallel, about 0.2 ohm with its
  TopMetal1. It carries I / 9 = 6.6 mA, 1.3 mV.
* Trunks. A trunk with the pin under it is 0.727 ohm parallel to 5.26 ohm,
  0.64 ohm over 1,504. With its current drawn evenly along it the drop at
  the far end is 6.6 mA x 0.64 ohm / 2 = 2.1 mV.

VDD_CH thus drops about 6.2 mV, 0.52% at 1.25 times or 0.41% at the
workload. For VSS the north path was the weak one: one 29 wide finger of
290 is 0.145 ohm, which 66 mA a tap (two thirds of VSS through the north)
turns into 9.6 mV. Three fingers a tap and their bridges come to about
0.08 ohm, 5.3 mV, and the VSS spine at 29 wide, 0.50 mohm/um, adds about
5 mV between the taps, 1,247 apart. The south plates take the rest of the
current. VDD_AON draws little and is unchanged.

The IR check at sign-off judges the grid with the real power and the real
feed points, each partition's current at its pins, and ``make ir-rails``
with each partition's current spread over the trunks' vias as the
partition's own solution draws it (see the verification plan, Checks of the
layouts).

Scan
----

Every flop is swapped for its scan twin with reset (``sg13g2_sdfrbp_1`` for
``sg13g2_dfrbp_1``, and likewise for the other three) right after the
floorplan and before the grid, because the swap fails once the grid is
built. The scan enable pin of each flop joins ``scan_enable`` at once, and
the scan data pin stays open until the chains are stitched.

After a first placement the flops are sorted by the clock that reaches their
clock pin through buffers and clock gates. The ``clk`` flops are split by
height into three bands of equal count. Each chain leaves the east edge
along the lower half of its band and comes back along the upper half, so
both ends lie near the scan pins. The ``axil_clk`` flops form one chain the
same way. A flop whose data comes from a port, a tie cell or a flop on
another clock may go metastable, so it never ends a chain. Each chain end
drives its ``scan_out`` port through an ``sg13g2_and2_2`` with ``scan_mode``
in place of the tie cell that holds the port low in the netlist, so the port
stays 0 outside scan mode as the netlist has it. The clamps and the scan
gates are held (dont_touch) from placement on, since timing repair once
rebuilt a clamp into the logic behind it. Before global placement each
clamp is put on the free sites nearest its partition pin in the three rows
above the partitions, with two free sites after it for the wires of the
partition inputs and the antenna diodes, and the net from the pin to the
clamp is held as well. Left to the placer, the clamps went beside their
loads and repair buffered the long wire in front of them, an always-on cell
ahead of the clamp that requirement 3 forbids. Placement repair then builds the
buffer tree of ``scan_enable`` within the cells' fan-out limit of 8.

=====  ===========  ===========  =====================
chain  clock        flops        ports
=====  ===========  ===========  =====================
16     clk          1,807        scan_in[16], scan_out[16]
17     clk          1,807        scan_in[17], scan_out[17]
18     clk          1,808        scan_in[18], scan_out[18]
19     axil_clk     99           scan_in[19], scan_out[19]
=====  ===========  ===========  =====================

The ``clk`` chains include the twelve spare flops of the north strip, which
are scan flops like the others (Spare cells).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fault found after
release can be mended by a metal-only ECO. A cluster is one row of abutted
cells, 49.92 um wide, in which each gate input is tied to a tie-low cell of
its own cluster:

======  ===================  ============================================
kind    cell                 inputs
======  ===================  ============================================
inv     ``sg13g2_inv_2``     tie-low
buf     ``sg13g2_buf_2``     tie-low
nand2   ``sg13g2_nand2_1``   tie-low
nor2    ``sg13g2_nor2_1``    tie-low
and2    ``sg13g2_and2_1``    tie-low
or2     ``sg13g2_or2_1``     tie-low
xor2    ``sg13g2_xor2_1``    tie-low
mux2    ``sg13g2_mux2_1``    tie-low
a21oi   ``sg13g2_a21oi_1``   tie-low
sdfrbp  ``sg13g2_sdfrbp_1``  D tie-low, RESET_B tie-high, CLK on ``clk``,
                             SCE on ``scan_enable``, SCD from its chain
tielo   ``sg13g2_tielo``     three a cluster, each driving at most 8 pins
tiehi   ``sg13g2_tiehi``     one a cluster, for the flop's reset
======  ===================  ============================================

==================  =================================  =========  =========
level               clusters                           cells      area
==================  =================================  =========  =========
``l0tp_partition``  12 in the core                     168        2,264 um2
``l0tp``            12 in the north strip, 4 without   216        2,714 um2
                    flop in the south strip
==================  =================================  =========  =========

The spares come to about 0.5% of each level's cell area. The count is set by
reach rather than by area: at twelve clusters, half of the cells of the
placed partition lie within 140 um of a cluster and 95% within 260 um
(Manhattan), and the top is much the same, so a patch adds only short
wires. The south strip holds only the sample port buffers, so its clusters
leave the flop out. With a flop there, the clock tree reached 1.5 mm south
of every register, its skew rose from 0.05 to 0.52 ns, and the routed top
missed setup by 0.19 ns.

``flow/spares.tcl`` places the clusters at the start of placement, before
the first global placement, so the placer works round them. It lays a
lattice of sites where a whole cluster fits in one row, 5 um clear of
macros and blockages and outside the channels between facing SRAMs, and
spreads the clusters evenly over it. The cells are FIRM, so that no later
legalization moves them. The gates and tie cells are dont_touch, so that
repair neither removes nor resizes them. The flop is left free, because the
tree builder does not take a held sink, and its clock pin is on ``clk``, so
the tree reaches it. With its data low and its reset held off, it loads 0
at the first edge and stays quiet. It is a scan flop with its scan enable
on ``scan_enable``, so the chains take it like any other flop, and logic
that a later ECO builds from it stays on scan. The partition's twelve spare
flops lie on its four chains and the top's twelve on its ``clk`` chains.
Up to release 1.3 the spare flop was a plain ``sg13g2_dfrbp_1`` on no
chain.

An ECO script finds the spares by name. Each is called
``spare_<kind>_<n>`` (``spare_nand2_3``, ``spare_sdfrbp_0``), its tie cells
``spare_tielo_<n>`` and ``spare_tiehi_<n>``, and their nets
``spare_tielo_<n>_net`` and ``spare_tiehi_<n>_net``, so
``[get_cells spare_nor2_*]`` gives every spare NOR gate. The placement
stage writes ``build/<level>/spares.txt`` with each cell's name, master,
region, cluster, lower-left corner in um and orientation. Before you
rewire a gate, clear its dont_touch, since a held cell cannot be
reconnected. The floorplan check and the clock report leave the spares and
their tie cells out of the utilization and print their count and area.

The ECO stage (``make eco-partition``, ``make eco-top``) runs between
routing and fill. It extracts the routed layout as sign-off does and first
balances the clock trees on it, in up to two rounds. The tree builder
balances with the placement's wire estimate, and once routed the branches
drift apart: clock wires detour round the SRAMs, and the slow corner's
wire resistance adds most where the wires are longest. The stage times
every register's clock at the slow corner, cuts the tree into branches of
at most 200 registers in the partition and 400 in the top, and puts
``sg13g2_buf_2`` buffers (about 0.09 ns each) ahead of each branch whose
earliest register stands more than the skew budget less a margin before
the latest register, never so many that the branch's latest register
passes it. Delay only goes in. The SRAMs' own clock buffers then get
buffers ahead of them until their lead over the new register mean is
within 0.08 ns of the planned 0.5 ns. At the top, gated branches follow the
new mean, and the ``axil_clk`` chain at its port loses or gains buffers of
about 0.1 ns until its registers are within 0.06 ns of the ``clk`` mean.
The budgets are the clock report's: 0.30 ns in the partition with a margin
of 0.1 ns, and 0.50 ns in the top with a margin of 0.05 ns, since each
branch that goes later raises the mean and with it the port budgets. The
new buffers are named ``clock_balance*``.

It then times setup and hold at the slow and fast corners in the
functional and shift modes, and repairs any endpoint below 0 ns on the
routed database in up to three rounds. At the top it repairs setup below
0.13 ns, in up to four rounds, because flat timing reads the path from
``clamp_open[0]`` through the clamps to the readout merge about 0.07 ns
worse than the top alone, and the flow's own timing reads it about 0.035
ns worse than sign-off. At
the top each round first gives useful skew, as the routing stage does, to
registers that still miss the setup margin while the paths that they start
have room. Each round legalizes only the new and resized cells, routes
only the changed nets again and extracts anew. With nothing to balance or
repair it passes ``route.odb`` on unchanged. The ``eco_before`` and ``eco_after`` timing
lines in ``eco.log`` give the worst slacks. To see a repair on a layout
that meets timing, you can set ``FLOW_ECO_HOLD_UNCERTAINTY`` or
``FLOW_ECO_SETUP_UNCERTAINTY`` to a clock uncertainty in ns for every
clock, in a copy of the build folder.

Building the floorplan
----------------------

The flow runs from the project's root. You need the top's netlist
(``build/l0tp/synth.v``), the partition's abstract and slow timing view
(``build/l0tp_partition/abstract.lef``, ``l0tp_partition_slow.lib``) and
the functional SDC.

==========================  =================================================================
command                     result in ``build/l0tp/``
==========================  =================================================================
``make floorplan-top``      ``floorplan.odb`` and ``.def``: outline, macros, pins, scan flops,
                            grid
``make place-top``          ``place.odb`` and ``.def``: placed and legal, chains stitched,
                            ``place_timing.rpt``
``make pictures-top``       ``<stage>.overview.png``, ``.grid.png`` and ``.corner.png``
``make check-floorplan``    the check of both placed levels
==========================  =================================================================

Placement places the cells once with free pins, puts the pins beside their
cells, places again against the timing, stitches the chains, settles the new
wiring, repairs wide and slow nets and legalizes. The final layouts of run 33
(commit ``82e401b``, release 1.1) give:

==========================================  ==============================
figure                                      value
==========================================  ==============================
die                                         3,741.12 x 1,848.42 um
partition                                   910.08 x 1,504.44 um
partition utilization, placed and routed    60.4%, 62.6%
top utilization, placed and routed          58.7%, 66.9%
spare cells, partition and top              168 and 216 cells, not counted
worst setup slack at placement, top         +0.302 ns
==========================================  ==============================

The partition keeps its 396-row outline, since it is
within its window. A partition 8 rows shorter, at the old definition's 62%,
left more than 150 gcell edges over capacity at global routing (runs,
Utilization).

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads a placed DEF with the kit's LEF views
and, at the top, the partition's abstract, and prints one line for each
check:

========================  =========  ========================================================
check                     level      passes when
========================  =========  ========================================================
every instance placed     both       no component is unplaced
macro orientation         both       every block is N, FN, S or FS
flow's top signal layer   both       the flow routes up to the limit's layer (Metal5,
                                     TopMetal1)
signal layers             both       no signal pin or wire lies above that layer
supply layers             both       no supply wire lies above the limit's supply layer
utilization               both       at most 2 points over the target, as defined in Outline;
                                     the clock report holds the routed layout from the target
                                     to 2 points over it
die area, aspect          top        at most 7 mm2, 1.8:1 to 2.2:1
partition row, channels   top        four partitions in one row along the south, channels
                                     of at most 30
keep-out cells, metal     top        nothing placed and no metal below TopMetal2 in the
                                     250 x 250 at the northwest corner
pin sides                 both       as in the pin table; at the partition, samples south
                                     and every other pin north, east of x = 250
supply taps               top        six VDD_CH south, three VSS on each of south and north,
                                     four VDD_AON north, all on TopMetal2
========================  =========  ========================================================

It exits with 1 when a check fails. ``make check-floorplan-bad`` runs it on
``tests/cases/bad_floorplan.def``, the planned outline with a buffer inside
the keep-out and the east SRAM turned, which ``make_bad_floorplan.py`` beside
it writes. That target fails when, and only when, the check rejects the
layout for exactly those two faults.
