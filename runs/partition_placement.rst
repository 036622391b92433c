Partition placement
===================

The six-channel partition was placed in the outline derived in the synthesis
record (910.08 x 1,564.92 um) and timed at the slow corner with ideal clocks,
5% derates early and late, and the functional constraints (0.194 ns setup
and 0.05 ns hold uncertainty). You can repeat it with ``make
place-partition``; the paths are in ``build/l0tp_partition/place_timing.rpt``.

Layout
------

The five SRAMs are found by their master and stacked at the west edge from
y = 733.32 um: history 0 facing south onto the channel band, history 1 back
to back with it, a 50 um channel, history 2, derandomizer 0 back to back, a
50 um channel and derandomizer 1, whose top is 43 um under the core's north
edge. Rows keep 5 um from every SRAM.

The 72 sample pins are on Metal4 along the south edge, twelve under each
channel's sixth of the width. ``clk`` is on Metal4 at the middle of the north
edge, and the other 348 signal pins alternate between Metal3 and Metal5 along
the north edge from x = 250 um, 1.83 um apart. The grid has Metal1 rails,
upright TopMetal1 straps 6 um wide every 50 um (VDD_CH and VSS in turn, which
are the block's supply pins), and Metal5 straps 2 um wide every 10 um over
each SRAM, joined to its Metal4 supply pins. Both nets pass the grid check.

All 3,960 flops were swapped for their scan twins and stitched by location
into four chains of 990 flops on ``clk``, which the flow traces from
``scan_in`` to ``scan_out`` after repair. ``scan_enable`` reaches every flop
through a buffer tree, which only the 50 ns shift period times.

Results
-------

==================================  ====================  ====================
figure                              after repair_design   after setup repair
==================================  ====================  ====================
worst setup slack                   -1.223 ns             +0.045 ns
total negative slack                -292.19 ns            0
cell area (without SRAMs)           535,941 um²           533,604 um²
utilization                         58.2%                 57.9%
==================================  ====================  ====================

Setup repair at placement buffers the long wires of the first placement, so
the slack after it is the one to judge. It meets the aim of -0.32 ns with
room. The worst paths are the SRAM reads into the flops at the macro pins:

=====================================================================  ========
endpoint                                                               slack
=====================================================================  ========
``u_derandomizer.g_bank[1].u_sram.read_data[15]``                      +0.05 ns
``u_derandomizer.g_bank[1].u_sram.read_data[14]``                      +0.08 ns
``u_history.g_bank[2].u_sram.read_data[1]``                            +0.10 ns
``u_derandomizer.g_bank[1].u_sram.read_data[17]``                      +0.11 ns
``g_channel[3].u_channel.u_tail.tail[11]`` (tail product)              +0.14 ns
=====================================================================  ========

The SRAM reads depend on the early SRAM clocks that the clock tree is to give
them. The reset's recovery paths meet by 0.14 ns.

In the eight-channel run before it (910.08 x 1,829.52 um) the worst slack
after repair was -0.044 ns, on paths from the ``timestamp`` port through the
subtractions ``age = timestamp - request_timestamp`` in
``l0tp_window_engine`` and ``hit_time = timestamp - hit_age`` in
``l0tp_channel``. Those paths no longer show in the six-channel RTL.

Open items
----------

Hold is not repaired at placement. With ideal clocks 173 endpoints, all of
them SRAM data, address and BIST pins, miss hold by up to 0.58 ns (41 ns in
total), which the clock tree step must repair with margin. Routing
congestion, antennas and IR drop are unchecked until the partition is
routed.

Run times
---------

On 8 threads, from a clean build folder:

=================================  ========
stage                              time
=================================  ========
synthesis                          6.6 s
floorplan, grid and scan swap      0.4 s
placement and stitching            10.3 s
abstract                           0.1 s
timing views, each corner          1.8 s
=================================  ========
