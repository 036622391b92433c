Integration notes
=================

This page is for the chip integrator who places ``l0tp`` in the Level-0 ASIC.
Ports and registers are in the interface description, the function in the
specification.

Hand-off views
--------------

``make handoff`` collects the views of one sign-off run in
``build/handoff/``:

=====================  ==================================================
view                   content
=====================  ==================================================
``l0tp.gds``           layout with the four partitions merged in
``l0tp.lef``           abstract, pins and obstructions up to TopMetal2
``l0tp_<corner>.lib``  timing views for the slow, typical and fast corners
``l0tp.v``             final netlist (partitions as instances)
``l0tp.upf``           power intent: VDD_AON, VDD_CH, clamps
``l0tp.<mode>.sdc``    constraints for each mode
``l0tp.spef``          parasitics for each corner
``ir_<rail>.rpt``      static IR drop per rail at 1.25 times peak power
=====================  ==================================================

Until the design is signed off, the README says which of these exist and
from which run they come.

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
