Integration notes
=================

This page is for the chip integrator who places ``l0tp`` in the Level-0 ASIC.
Ports and registers are in the interface description, the function in the
specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
(``HANDOFF_DIR``). It reads what ``make flow``, ``make signoff`` and
``make ir-rails`` left in ``build/`` and starts none of them. It stops and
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
  need files of this project.

A read-back that fails fails the target, and no manifest is written. The
manifest gives the verdict of each sign-off run, so a hand-off from a run
that is not ``SIGNOFF PASS`` says so. ``HANDOFF_REQUIRE_PASS=1`` refuses such
a run. To check a copy of the folder, run
``python3 scripts/handoff.py verify --dir DIR --manifest DIR/MANIFEST.json``.
``make handoff-bad`` cuts the top's GDS of the last hand-off to half its
length, leaves out the partition's abstract, and succeeds only when the
read-back rejects the copy for exactly those two views.

Clocks
------

Drive ``clk`` at 155 MHz and ``axil_clk`` from it divided by two, with rising
edges aligned. The block times paths between them as synchronous, so the
divider must keep the two edges within the skew that the block's constraints
assume. Both clocks enter at the north edge centre and the west edge. Scan
shift runs both at 20 MHz.

Resets and power
----------------

``rst_n`` and ``axil_rst_n`` may be asserted asynchronously and must be held
for four cycles of their own clock. After ``rst_n`` rises the block brings its
partitions up by itself: ``power_off_ack`` stays high until the clamps open,
about 180 cycles later.

To switch VDD_CH off, raise ``power_off_request`` and wait for
``power_off_ack``. It rises within 1,100 ``clk`` cycles. Only then switch
VDD_CH off. To switch it back on, bring VDD_CH up, wait until it is stable,
then lower ``power_off_request``. ``power_off_ack`` falls within 2,000
cycles, when the partitions are restored and their outputs are let through.
Both handshake signals may be driven from any clock domain.

Supplies enter on TopMetal2: VDD_CH through six taps on the south edge,
VDD_AON through four on the north edge, and VSS through three on each of
those edges. TopMetal2 carries power only.

Keep-out
--------

The 250 x 250 um area at the northwest corner is free of cells and of metal
below TopMetal2, for the chip's VDD_CH ESD clamp.

Test
----

Hold ``scan_mode`` at 1 for the whole scan test and VDD_CH on. The block has
20 chains: four in each partition (``scan_in[4p+3:4p]``) and four of its own
(16 to 18 on ``clk``, 19 on ``axil_clk``). Memory BIST is started and read
through BIST_CONTROL and BIST_STATUS.
