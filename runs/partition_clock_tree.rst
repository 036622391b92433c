Partition clock tree
====================

Runs 6 to 8 of the run table. The clock tree stage starts from the placed
partition and ends with setup and hold repaired at the slow and fast corners
on estimated wires. You can repeat it with ``make cts-partition``; the tree
report is in ``build/l0tp_partition/cts_tree.rpt``, the insertion delays in
``cts_clock.rpt`` and the paths in ``cts_timing.rpt``.

Tree
----

``clk`` enters at the middle of the north edge and reaches 3,704 flops, the
64 shape-table clock gates and the four clock pins of each SRAM. The tree
builder keeps every leaf at eight sinks or fewer, the kit's fanout limit, and
bounds the skew at 0.15 ns. Without that bound it spends skew on data paths:
the register arrivals then spread over 0.78 ns, which would move the reference
of every pin budget. Each shape-table gate drives ten flops, and the builder
gives each gated net a leaf buffer of its own.

The distance between tree buffers decides the depth of the tree, because the
builder chains buffers along every wire longer than the distance. At the
distances that serve the stock builder the tree grew far too deep:

=================  =======  =======  =========================
distance           levels   buffers  insertion delay (slow)
=================  =======  =======  =========================
none               9        672      1.35 to 1.44 ns
160 um             28       910      3.76 to 3.82 ns
450 um             11       711      1.29 to 1.39 ns
700 um             9        670      1.31 to 1.41 ns
=================  =======  =======  =========================

The stage uses 700 um, which splits the root's long wires without adding
levels. Every clock net keeps eight loads or fewer, which the limit report of
each stage confirms.

SRAM clocks
-----------

The SRAM read (5.3 ns clock to output at the slow corner) into the flop at
each data pin is the binding setup path, and the SRAM inputs need about
0.85 ns of hold. The stage moves the four clock pins of each SRAM (``A_CLK``,
``B_CLK`` and the two BIST clocks) to a buffer beside them and feeds that
buffer from a net higher in the tree. It tries each net above the SRAM's leaf
with room for one more load and three buffer sizes, and keeps the pair whose
arrival comes nearest the registers' mean less 0.5 ns. The BIST clocks move
too, because the macro takes its data out on the BIST clock while BIST runs.

=========================  ====================  ====================
SRAM                       lead at clock tree    lead after routing
                           (slow, estimated)     (slow, extracted)
=========================  ====================  ====================
``u_history`` bank 0       0.50 ns               0.57 ns
``u_history`` bank 1       0.43 ns               0.51 ns
``u_history`` bank 2       0.43 ns               0.51 ns
``u_derandomizer`` bank 0  0.46 ns               0.46 ns
``u_derandomizer`` bank 1  0.46 ns               0.46 ns
=========================  ====================  ====================

At the fast corner the lead is 0.20 to 0.26 ns, and hold repair covers the
rest of the SRAM inputs' hold.

SRAM read flops
---------------

The first tree showed setup failing from the derandomizer SRAMs into their
read flops by up to 0.30 ns at global route, and the global route overflowed
over the SRAMs. Placement had left 54 of the 160 read flops more than 20 um
from their pin edge, some beyond the next SRAM of the stack:

==========================  ===================  ========================
SRAM                        pin edge (y)         read flops placed at (y)
==========================  ===================  ========================
``u_history`` bank 0        672.84 um, south     650.16 to 960.12 um
``u_derandomizer`` bank 0   1,270.72 um, north   1,277.64 to 1,477.98 um
``u_derandomizer`` bank 1   1,320.72 um, south   1,307.88 to 1,470.42 um
==========================  ===================  ========================

Each wire from a data output then ran around or across the SRAM above it,
often through a chain of repair buffers. Before the tree is built, the stage
now places every read flop beside its output pin, connects it to the output
directly and removes the 92 buffers and inverters that stood between them.
The moved flops leave their place in the scan chains, which were stitched by
location, and each follows the nearest flop that feeds a scan input directly.
The chains then hold 926, 926, 932 and 920 flops, and the stage walks each
from ``scan_in`` to ``scan_out`` after every repair.

Ports and repair
----------------

Sign-off asks for a buffer between every switching port and the logic, so the
stage buffers all ports but ``clk`` and the two test inputs under case
analysis (179 input and 224 output buffers). Repair then runs on both
corners with a setup margin of 0.1 ns and a hold margin of 0.1 ns. The
functional constraints hold ``scan_enable`` low, so the stage reads the shift
constraints once more and repairs hold on the shift paths with a margin of
0.05 ns.

==============================  ============  ============
figure                          before        after
                                repair        repair
==============================  ============  ============
worst setup slack, slow         -0.785 ns     +0.285 ns
worst hold slack, fast          -0.025 ns     +0.100 ns
worst hold slack, shift, fast   n/a           +0.100 ns
cell area without SRAMs         n/a           518,922 um²
clock buffers                   858           858
==============================  ============  ============

All figures rest on estimated wires with the platform's resistance and
capacitance values. The stage takes about 20 s on six threads.
