Integration notes
=================

``l0tp`` is placed in the Level-0 ASIC as one hard block with its four
partitions merged in. It takes the samples of the flash-ADC deserializers,
sends veto primitives to the Level-0 trigger and takes its accepts, sends
window packets and hit records to the readout on a 64-bit AXI4-Stream, and
is configured over AXI4-Lite. The power controller of the chip switches
the supply of the partitions through a two-signal handshake. Ports and
registers are described in the interface description and the function in
the specification. Positions on this page are in um from the lower left
corner of the block, and every one of them is read from the routed layout.

The block at a glance
---------------------

==================  ==============================================================
item                value
==================  ==============================================================
outline             rectangle, 3,741.12 x 1,848.42 um, 6.915 mm²
partitions          ``u_partition0`` to ``u_partition3``, 910.08 x 1,504.44 um
                    each, in one row along the south edge from x = 20.16, y = 30.24,
                    at a pitch of 930.24
top's logic         strip along the north edge, with the two readout SRAMs against
                    the north edge east of the centre
SRAMs               22, five in each partition and two in the top
supplies            VDD_AON for the top, VDD_CH for the partitions (switched by the
                    chip), VSS for both, all at 1.2 V
routing layers      signals on Metal1 to TopMetal1 (Metal5 in the partitions),
                    TopMetal2 for power only
keep-out            250 x 250 um at the northwest corner, for the chip's ESD clamp
==================  ==============================================================

The block connects to the chip as follows:

==========================  =====================================================  ======
neighbour                   ports                                                  edge
==========================  =====================================================  ======
flash-ADC deserializers     ``adc_sample``                                         south
Level-0 trigger             ``primitive_*``, ``accept_*``                          north
readout                     ``readout_*``                                          north
core clock                  ``clk``                                                north
register clock              ``axil_clk``                                           west
register bus master         ``axil_*``                                             west
reset controller            ``rst_n``, ``axil_rst_n``                              west
power controller            ``power_off_request``, ``power_off_ack``               west
tester                      ``scan_*``                                             east
supply network              VDD_CH and VSS taps                                    south
supply network              VDD_AON and VSS taps                                   north
==========================  =====================================================  ======

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
(``HANDOFF_DIR``), from the final layouts in ``build/l0tp_partition`` and
``build/l0tp`` and their sign-off runs. It reads what ``make flow``,
``make signoff`` and ``make ir-rails`` left in ``build/`` and starts none
of them. It stops and
names the file when an input is missing, or when a layout file differs from
the one that its sign-off run judged. It takes about two minutes on four
threads.

===============================  ============================================================
file                             content
===============================  ============================================================
``l0tp.gds``                     layout with the four partitions merged in
``l0tp_partition.gds``           layout of the partition, the cell placed in ``l0tp.gds``
``l0tp.lef``                     abstract with pins, supply taps and obstructions up to
                                 TopMetal2, open over the keep-out below TopMetal2
``l0tp_partition.lef``           abstract of the partition
``<level>_<corner>.lib``         timing views at the ``slow``, ``typ`` and ``fast`` corners
``<level>.v``                    final netlists, the top with the partitions as instances
``<level>.pg.v``                 final netlists with supply connections
``<level>_<corner>.spef``        parasitics from the sign-off extraction
``<level>.<mode>.sdc``           constraints of each mode, ``functional``, ``channel_off`` and
                                 ``scan_shift`` at the top, ``functional`` and ``scan_shift``
                                 in the partition
``l0tp.upf``                     power intent
``ir_<rail>.rpt``                static IR drop of VDD_CH, VDD_AON and VSS at 1.25 times the
                                 workload power, each level and summed
``ir/``                          voltage maps of those solves, and the sign-off IR reports of
                                 each level at the workload power
``MANIFEST.txt``                 every file with its sha256 and sources, the commit, and each
                                 sign-off run folder with its verdict line (also as ``.json``)
``readback.log``                 what the read-back of each view found
===============================  ============================================================

For the chip layout you place ``l0tp.lef`` and stream in ``l0tp.gds``. The
abstract obstructs every layer up to TopMetal1 except over the keep-out,
where the chip's clamp goes, and obstructs TopMetal2 with the grid's own
shapes only.

For timing you can read ``l0tp_<corner>.lib`` as one cell, or link
``l0tp.v`` to ``l0tp_partition_<corner>.lib`` with ``l0tp_<corner>.spef``.
The top's timing views are written from the routed top with its parasitics
and the partition's view of the same corner, and without the port driving
cells, as the partition's are. The SDC files are written by OpenSTA after
the project's constraints were read on the final netlist with its parasitics
at all three corners. Clocks are propagated, and each port budget refers to
the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), so a file needs its level's final netlist and nothing
else.

``l0tp.pg.v`` and ``l0tp.upf`` serve power-aware checks. The partitions
connect to VDD_CH and every other cell to VDD_AON, and every supply net of
the netlist is a supply net of the UPF.

Each view is read back in a fresh session before the manifest is written:

* the GDS files in KLayout, with their top cells, the four copies of the
  partition equal to ``l0tp_partition.gds``, and the boundary equal to the
  sign-off DEF's die,
* the abstracts in OpenROAD, with the netlists linked to them and the
  functional constraints read on top,
* the timing views as cells in OpenSTA, and each netlist timed with its
  parasitics and written constraints in every mode at every corner,
* the supply netlists against the UPF, and the SDC files for commands that
  need files of this project,
* every name that the UPF gives against ``l0tp.v`` and ``l0tp.pg.v``, and
  every partition output through its clamp, with the clamp's enable traced
  through buffers to the named isolation control.

A read-back that fails fails the target, and no manifest is written. The
manifest gives the verdict of each sign-off run, so a hand-off from a run
that is not ``SIGNOFF PASS`` says so. ``HANDOFF_REQUIRE_PASS=1`` refuses such
a run. To check a copy of the folder, run
``python3 scripts/handoff.py verify --dir DIR --manifest DIR/MANIFEST.json``.
``make handoff-bad`` cuts the top's GDS of the last hand-off to half its
length, leaves out the partition's abstract, and succeeds only when the
read-back rejects the copy for exactly those two views. It also reads back a
UPF that names release 2.1's isolation control and one with partition 2's
sense inverted, and both must be rejected.

Pins
----

Every signal pin lies on the block's edge, where the data flow puts it
(Floorplan, section Pins). The routed layout has 656 signal pins, grouped
below by edge and layer. A position is the centre of a pin along its edge.
Pins are 0.20 um wide and reach 0.72 um into the block, 0.74 um for
``adc_sample`` and ``clk``. Pins on two layers often share a position,
for example a Metal2 and a Metal4 pin on the north edge. They belong to
different ports, and you must connect each one on its own layer.

=====  ======  =============================================  ====  ========================
edge   layer   ports                                          pins  position (um)
=====  ======  =============================================  ====  ========================
south  Metal2  ``adc_sample``                                 288   x = 26.40 to 3,714.72
north  Metal4  ``clk``                                        1     x = 1,870.56
north  Metal2  ``primitive_*``, ``accept_*``                  93    x = 1,758.72 to 2,050.56
north  Metal4  ``primitive_*``, ``accept_*``                  54    x = 1,771.20 to 2,050.56
north  Metal2  ``readout_*``                                  44    x = 2,891.52 to 2,952.00
north  Metal4  ``readout_*``                                  23    x = 2,891.52 to 2,952.00
west   Metal3  ``axil_*``, ``power_off_ack``                  64    y = 1,537.20 to 1,596.00
west   Metal5  ``axil_*``, ``rst_n``, ``power_off_request``   47    y = 1,537.20 to 1,596.00
east   Metal3  ``scan_*``                                     28    y = 1,537.20 to 1,727.04
east   Metal5  ``scan_*``                                     14    y = 1,537.20 to 1,727.04
=====  ======  =============================================  ====  ========================

The clock, reset, handshake and test control pins are placed here:

=======================  =====  ======  ===============
port                     edge   layer   position (um)
=======================  =====  ======  ===============
``axil_clk``             west   Metal3  y = 1,576.68
``rst_n``                west   Metal5  y = 1,544.76
``axil_rst_n``           west   Metal3  y = 1,545.60
``power_off_request``    west   Metal5  y = 1,596.00
``power_off_ack``        west   Metal3  y = 1,596.00
``scan_mode``            east   Metal3  y = 1,556.52
``scan_enable``          east   Metal3  y = 1,665.72
=======================  =====  ======  ===============

``clk`` enters at the centre of the north edge. The west pins lie between
the partition row and the keep-out, and the east pins below the east
readout SRAM.

Supply taps
-----------

The supplies enter on TopMetal2 through 16 taps, which are the pins of
VDD_CH, VDD_AON and VSS in the routed layout. VDD_CH enters on the south
edge only, next to the partitions that it feeds, and VDD_AON on the north
edge, over the top's own logic. VSS has taps on both edges. The VDD_CH and
VDD_AON taps and the south VSS taps are 40 um wide, and each north VSS tap
is a pad of 184.04 um across three VSS fingers of the grid.

=======  =====  ========================  ========================  =========
net      edge   x (um)                    y (um)                    layer
=======  =====  ========================  ========================  =========
VDD_CH   south  291.76 to 331.76          0 to 8.00                 TopMetal2
VDD_CH   south  915.28 to 955.28          0 to 8.00                 TopMetal2
VDD_CH   south  1,538.80 to 1,578.80      0 to 8.00                 TopMetal2
VDD_CH   south  2,162.32 to 2,202.32      0 to 8.00                 TopMetal2
VDD_CH   south  2,785.84 to 2,825.84      0 to 8.00                 TopMetal2
VDD_CH   south  3,409.36 to 3,449.36      0 to 8.00                 TopMetal2
VSS      south  584.96 to 624.96          0 to 6.00                 TopMetal2
VSS      south  1,815.20 to 1,855.20      0 to 6.00                 TopMetal2
VSS      south  3,075.68 to 3,115.68      0 to 6.00                 TopMetal2
VDD_AON  north  447.64 to 487.64          1,833.42 to 1,848.42      TopMetal2
VDD_AON  north  1,382.92 to 1,422.92      1,833.42 to 1,848.42      TopMetal2
VDD_AON  north  2,318.20 to 2,358.20      1,833.42 to 1,848.42      TopMetal2
VDD_AON  north  3,253.48 to 3,293.48      1,833.42 to 1,848.42      TopMetal2
VSS      north  499.46 to 683.50          1,838.42 to 1,848.42      TopMetal2
VSS      north  1,817.30 to 2,001.34      1,838.42 to 1,848.42      TopMetal2
VSS      north  3,057.62 to 3,241.66      1,838.42 to 1,848.42      TopMetal2
=======  =====  ========================  ========================  =========

Place a bump or pad connection over every tap and leave none of them
unconnected. The static IR drop of the block is solved with an ideal source
inside each tap, at 1.25 times the workload power and with the drops of
the partition and the top added, against 2% of the supply per rail. That
result holds only while each tap is fed as directly as that source. The
drop of the chip's own network up to the taps is not part of it, and the
per-rail reports of the hand-off (``ir_<rail>.rpt``) give the block's
share. If the chip routes TopMetal2 through the gaps of the grid, keep
the kit's TM2.bR spacing to the wide lines of the block.

Keep-out
--------

The keep-out at the northwest corner (x = 0 to 250, y = 1,598.42 to
1,848.42) holds no cells and no metal below TopMetal2. It is reserved for
the VDD_CH ESD clamp of the chip. The block offers no VDD_CH tap near it,
and the clamp must be connected to VDD_CH by the chip's own network.

Only the grid of the block crosses the keep-out, on TopMetal2: the VDD_AON
spine along the north edge, the VDD_AON finger at x = 10.08 and the top of
the northern VSS spine band. In ``l0tp.lef`` these shapes are the only
obstruction over the keep-out, and every layer up to TopMetal1 is open
there. You can place the clamp and wire it on Metal1 to TopMetal1 in that
area.

Power domains and clamps
------------------------

The power intent is ``l0tp.upf``. Load it in the scope of the block's
instance and connect its supply ports VDD_AON, VDD_CH and VSS to the
chip's nets.

===========  ======================================  ============  ===================
domain       contents                                supplies      states
===========  ======================================  ============  ===================
``PD_AON``   the top's own logic, the clamps and     VDD_AON, VSS  on
             the readout SRAMs
``PD_CH``    ``u_partition0`` to ``u_partition3``    VDD_CH, VSS   on or off
===========  ======================================  ============  ===================

The UPF declares no switch, because VDD_CH is switched by the chip. Every
partition output passes an AND clamp (``sg13g2_and2_1``) on VDD_AON, placed
in the top beside the partition pin, which holds it at 0 while the
partition's enable is 0. The enable of partition *p* is the net
``clamp_enable[p]`` of the flat netlist, driven by a kept buffer and fanned
out to the clamps through buffers only. It is 1 while the clamps are open
or ``scan_mode`` is 1. Each partition has its own isolation strategy,
``ISO_CH0`` to ``ISO_CH3``, with ``-isolation_signal {clamp_enable[p]}`` and
``-isolation_sense low``. The clamps are instantiated in the RTL and the
strategies only name them, which means that no tool inserts isolation
cells. Each clamp sits in the three rows above the partitions, on the free
sites nearest its partition pin, and the net from the pin to the clamp is
held from placement on, so every partition output drives its clamp's input
directly with no always-on cell between (``make isolation-paths``). The net
carries one antenna diode, which routing adds at the partition boundary.
Both supplies run at the same voltage,
and the design has no level shifters. No state is retained inside a
partition. The power sequencer saves the baselines and counters into
always-on registers before power-off and writes them back with the
configuration after power-up. The timestamp,
registers, sequencer, accept queue, sector sums, readout merge and buffers
all stay on VDD_AON.

Power sequence
--------------

The power controller switches VDD_CH through ``power_off_request`` and
``power_off_ack``. The request may change at any time, because it
passes a two-flop synchronizer, which adds 2 to 3 ``clk`` cycles to the
counts below. The counts run from the synchronizer's output. The
acknowledge is driven from a ``clk`` register, and the controller must
synchronize it to its own clock. A low request tells the block that
VDD_CH is on and stable.

Power-off:

====  ================================  ============================================  ===================
step  power controller                  block                                         ``clk`` cycles
====  ================================  ============================================  ===================
1     raises ``power_off_request`` and  sets ``hit_mask`` in every partition and
      holds it                          sends later accepts to no partition
2                                       drains the derandomizers into its readout     32 to 1,024
                                        buffers as hit packets
3                                       saves baselines and counters in always-on     16
                                        registers
4                                       closes the clamps, asserts the partition      at most 1,100 after
                                        resets and raises ``power_off_ack``           the request, 80
                                                                                      with nothing
                                                                                      pending
5     switches VDD_CH off, never
      before ``power_off_ack`` is high
====  ================================  ============================================  ===================

Power-up:

====  ================================  ============================================  ===================
step  power controller                  block                                         ``clk`` cycles
====  ================================  ============================================  ===================
1     switches VDD_CH on and waits      keeps ``power_off_ack`` high
      until it is stable
2     lowers ``power_off_request``      holds the partition resets                    16
3                                       releases the resets and writes the settings,  96
                                        saved baselines and shapes into every
                                        partition
4                                       runs the channel pipelines with the           64
                                        restored baselines
5                                       opens the clamps and lowers                   about 180 after the
                                        ``power_off_ack``                             request falls, at
                                                                                      most 2,000
====  ================================  ============================================  ===================

From the request until the clamps open, a window that a channel opens (on
the samples of cycles p + 1 to j − 3, p the request's first cycle and j the
first with ``power_off_ack`` at 0 again) gives no energy and no record and
is counted in MASKED. The primitives then carry no hits, and
``primitive_valid`` is 0 in every cycle whose primitive could lack a lane's
energy (interface description, Primitive valid). Accepts are taken while
the accept queue has room; those taken while ``hit_mask`` is set, from
cycle p + 3 to cycle j − 1, go to no partition, and their packets carry all
four windows absent; one taken in cycle j is copied (interface description,
When requests meet). Keep ``readout_tready`` high during the drain, because
back-pressure stretches it. Words still in a partition at the drain limit
are dropped and counted in LOST, and outstanding accepts then complete with
the missing windows absent. While VDD_CH is off the top keeps its
timestamp, answers register accesses (DROPPED, MASKED and BASELINE return
the values saved at power-off), sends what its buffers hold and takes
accepts. A register write during the restore reaches the partitions by the
time the clamps open.

A request that rises during a power-up, while ``power_off_ack`` is still
high, sends the block straight back to off without a drain or a save. The
values saved before are kept, and VDD_CH may be switched off at once.

A core reset runs the power-up sequence with the default values of the
registers, and ``power_off_ack`` is high from ``rst_n`` until the clamps
first open. At a cold start, release ``rst_n`` only when VDD_AON and
VDD_CH are both stable and ``power_off_request`` is low. To start with VDD_CH off,
hold ``power_off_request`` high through the end of the reset. The power-up
then goes back to off, and you lower the request once VDD_CH is on and
stable.

A core reset while VDD_CH is off clears the saved baselines and counters
along with every other register, and keeps ``power_off_ack`` high. With
the request still high when the reset ends, the block stays off as above,
and the next power-up restores the default values.

Clocks and resets
-----------------

==============  =========  ==================================================
clock           frequency  relation
==============  =========  ==================================================
``clk``         155 MHz    core clock, 6.4516 ns
``axil_clk``    77.5 MHz   ``clk`` divided by two outside the block, rising
                           edges aligned with those of ``clk``
both, in scan   20 MHz     shift clock, edges aligned
==============  =========  ==================================================

Paths between the two clocks are timed as synchronous paths on the
nearest pair of edges, without a synchronizer. The constraints leave no
margin for an offset between the two edges at the pins beyond the clock
uncertainty (Timing constraints, section Clocks). Balance the output of
the divider to ``clk`` at the pins of the block. Inside the block, the
``axil_clk`` tree is balanced to the ``clk`` registers.

==============  ============  ==================================================  ==================
reset           clock         clears                                              minimum length
==============  ============  ==================================================  ==================
``rst_n``       ``clk``       timestamp, registers, sequencer, accept queue,      4 ``clk`` cycles
                              merge and buffers, and every partition through
                              the sequencer
``axil_rst_n``  ``axil_clk``  the AXI4-Lite slave only, the registers keep        4 ``axil_clk``
                              their values                                        cycles
==============  ============  ==================================================  ==================

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain, and the minimum length counts cycles of
a running clock. The timestamp starts 2 to 3 cycles after ``rst_n`` rises,
and ``primitive_valid`` stays 0 until 28 cycles after the clamps first open
(specification, Energy bus and latency). While a domain is in reset,
none of its ports accepts a transfer, and an AXI4-Lite access whose
address was taken before a core reset answers SLVERR.

Scan
----

Hold ``scan_mode`` at 1 for the whole scan test and keep VDD_CH on.
``scan_mode`` holds the clamps open and the partition resets released
through always-on gates, and keeps the synchronized outside resets
released. Shifting therefore never cuts or clears a chain.
``scan_enable`` selects shift. Every flop is on a chain, the spare flops
included. Every chain runs on one clock and stays in one power domain.
Outside scan mode every ``scan_out`` is 0, because each chain ends in an
AND with ``scan_mode``.

=============  =============  ============  ======================
chains         level          clock         flops
=============  =============  ============  ======================
4p to 4p + 3   partition *p*  ``clk``       929 each
16 to 18       top            ``clk``       1,807, 1,807 and 1,808
19             top            ``axil_clk``  99
=============  =============  ============  ======================

The flop counts are those of the final netlists.

The block is timed in three modes. Their constraints are in the hand-off
files named in the table, and the port budgets of each mode are in Timing
constraints, section Port budgets at the top.

===============  ==============  ================  =============================  ===========================
mode             ``scan_mode``   ``scan_enable``   other                          constraints
===============  ==============  ================  =============================  ===========================
functional       0               0                                                ``l0tp.functional.sdc``
channel_off      0               0                 clamps closed, VDD_CH off      ``l0tp.channel_off.sdc``
scan_shift       1               1                 shift clocks                   ``l0tp.scan_shift.sdc``
===============  ==============  ================  =============================  ===========================

No mode times a capture cycle with ``scan_mode`` at 1 and ``scan_enable``
at 0.

Memory BIST
-----------

Memory BIST runs a March test on every SRAM through its BIST port. Write 1
to bit 0 of BIST_CONTROL (0x020) to start it on all of them at once, then
read BIST_STATUS (0x024) until its done bit is set. It ends within 6,000
``clk`` cycles. BIST_STATUS also shows the running bit and one failure bit
for each SRAM, laid out as the interface description gives (section
Registers). BIST takes the SRAMs from their function. Start it only with
``readout_tready`` held low, no accepts and VDD_CH on, and reset the core
with ``rst_n`` after it.

Spare cells
-----------

Spare cells are placed in both levels, the partition and the top, for
metal-only ECOs. Their instance names begin with ``spare_``, and the
query ``get_cells spare_*`` finds them in either level. Each spare flop
is a scan flop on a chain, so logic that an ECO builds from it stays on
scan. Their kinds and counts are given in Floorplan, section Spare cells.

Changes in release 2.4
----------------------

Release 2.4 is a new layout of both levels on release 2.3's die, outline,
supply taps, keep-out and pin bands. The top's ports do not change. At the
accept port, an accept held while a partition holds two requests is taken
within 29 cycles of the cycle it is first presented in, where release 2.3
could hold it for up to 136 cycles and past the late limit. Records that
cannot be written meanwhile are dropped and counted in DROPPED
(specification, History, accepts and windows). Inside the top each
partition gains the input ``window_waiting``.

At the workload the top with its partitions draws 207.30 mW, 43.07 mW in
each partition. At the slow corner the sign-off setup slack is +0.100 ns at
the top and +0.190 ns in the partition, and the fast-corner hold slack
+0.086 ns and +0.066 ns.

Changes since release 2.1
-------------------------

Release 2.2 is a new layout of both levels, built from RTL that mends six
faults of release 2.1 (specification, History, accepts and windows, Power
sequence and Resets). The die, the partition's outline and pins, the
supply taps and the keep-out are those of release 2.1. The top's signal
pins keep their edges, layers and bands, and layout placed them anew
within the bands (Pins gives every group). The partition pins are
unchanged, and the configuration bus gains address 0x09, the window stop,
which only the power sequencer writes. The power intent now has one
isolation strategy a partition, each on the net ``clamp_enable[p]``, active
low (Power domains and clamps). At the top's ports the register interface
changes at a core reset: the readies fall at its assertion, and an access
presented during the reset waits and is answered after it.

At the workload the four partitions draw 172.55 mW from VDD_CH (43.14 mW
each) and the top's own cells and SRAMs 34.21 mW from VDD_AON, 206.76 mW in
all. At 1.25 times the workload power the rails carry 215.69 mW on VDD_CH
and 42.76 mW on VDD_AON. At the slow corner the top's setup slack is
+0.182 ns, and at the fast corner its hold slack is +0.087 ns (sign-off,
run 44).

Changes from release 2.0 to release 2.1
---------------------------------------

Release 2.1 has release 2.0's RTL, partition layout, die, signal pins,
supply taps and keep-out, so the tables on this page hold for both. Only the
top's own cells were placed and routed again, with about 3,000 fewer
buffers (runs, Release 2.1: the top's area by class). Its timing views
change with them: at the slow corner the top's setup slack is +0.169 ns, and
at the fast corner its hold slack is +0.090 ns (sign-off, run 39).

At the workload the four partitions draw 177.41 mW from VDD_CH, as in
release 2.0, and the top's own cells and SRAMs 35.22 mW from VDD_AON
(35.51 mW in release 2.0), 212.63 mW in all. At 1.25 times the workload
power the rails carry 221.76 mW on VDD_CH and 44.02 mW on VDD_AON.

Changes from release 1.3 to release 2.0
---------------------------------------

Release 2.0 is a new layout of both levels, built from RTL that runs its
register groups on clock gates and reads the derandomizer's SRAMs only to
fetch a word (specification, Clock gates and Power). Every port behaves as
in release 1.3, cycle for cycle. The partition's outline and pins are unchanged. The top is one row taller
(3,741.12 x 1,848.42 um, an 83-row north strip), so its north taps and the
keep-out are 3.78 um higher than in release 1.3, and layout placed its
signal pins anew beside their cells: the north ``primitive_*`` and
``accept_*`` pins now lie at x = 1,731.84 to 2,050.56 and the west and east
bands at y = 1,537.20 to 1,727.04 (Pins gives every group).
Both dies, every signal pin, the supply taps and the keep-out are where
release 1.3 has them, so the pin and tap tables on this page hold for both
releases.

The spare flops of both levels are now scan flops on the chains, twelve in
each partition and twelve in the top's north strip. Each partition chain
grows to 929 flops, and the top's chains hold 1,807, 1,807 and 1,808 flops on
``clk`` and 99 on ``axil_clk`` (Scan).

The logic of ECO 1 and ECO 2, which holds ``primitive_valid`` at 0 while
lanes are clamped or windows masked, is now part of the RTL and on scan.
Release 1.3's twelve ECO flops outside scan test are gone, and so are its
used-up spare cells. Every spare cluster of both levels is whole again.

At the workload the four partitions draw 177.41 mW from VDD_CH and the
top's own cells and SRAMs 35.51 mW from VDD_AON, 212.91 mW in all
against 289.72 mW in release 1.3 (sign-off power check of run 36). At 1.25
times the workload power, where the static IR drop is solved, the rails
carry 221.76 mW on VDD_CH and 44.38 mW on VDD_AON.

Earlier releases
----------------

Release 1.3 (commit ``58c5db0``) is signed off. It is the layout of
release 1.1 with ECO 1 and ECO 2, two changes of the top by metal alone
that set ``primitive_valid`` to 0 behind closed clamps and masked windows,
built from twelve spare flops outside the scan chains.

Release 1.2 (commit ``ce5617b``) has the layout of release 1.3 without
ECO 2. Its ``primitive_valid`` is 1 while ``hit_mask`` clears the lanes,
from cycle p + 25 until six cycles after the clamps close, and up to 23
cycles after the clamps open.

Release 1.1 (commit ``2b8145d``) has the same layout but the ECOs, and holds
``primitive_valid`` at 1 whatever the clamps.

Release 1.0 (commit ``7872d55``) had a die of 3,741.12 x 1,855.98 um. In
release 1.1 the die is 11.34 um lower. The north edge with its
taps, the keep-out and the VDD_AON spine lie 11.34 um further south, and
the pins of the north, west and east edges were placed anew (Pins). The
partitions, the sample pins and the south taps stay where they were.

The hand-off manifest records the verdict of each sign-off run, which
shows whether a set of views comes from a passing run.
