Outline and top-level paths
===========================

Runs 2, 4 and 5 of the run table, made with ``make flow``.

Die over 7 mm²
--------------

At six channels (run 3) the partition's cells needed 910.08 x 1,564.92 um at
62% utilization, and the die came to 3,741.12 x 1,916.46 um, 7.17 mm². The
top's north strip is held at 321.30 um by the keep-out and the west pins,
not by its cells, so the partition had to shrink by about 4% of its cell area.

The plan's rule is to remove flops that serve no function first. The
partition lost the status counters that the top never reads, the record's
32-bit hit time (now a 7-bit age, with the time formed when the record is
taken), four of its five March controllers, which ran in lockstep on SRAMs of
one size, and a few duplicate registers: 3,960 flops became 3,704. A deeper
cut, the derandomizer's three-word output buffer, was tried and taken back:
without it a partition sends one word every second cycle, and because the
merge builds each packet from one partition, the readout carried 0.39 words a
cycle in the ``workload`` run instead of about 0.75.

============================  ==================  ==================
figure                        run 3               run 5
============================  ==================  ==================
partition flops               3,960               3,704
partition cell area, synth    437,414 um²         412,389 um²
partition outline             910.08 x 1,564.92   910.08 x 1,504.44
die                           7.170 mm²           6.943 mm², 2.02:1
============================  ==================  ==================

Top-level paths
---------------

The first top placement (run 2) missed by 2.94 ns before setup repair. Its
worst paths ran from the sequencer's clamp register through the clamps into
the readout merge and on to the buffer's write data, and from the register
address through the read multiplexer of the master copy:

.. code-block:: text

   Startpoint: u_sequencer.clamp_open[0]
   Endpoint: u_readout.u_buffer.write_data_q[13]
     0.52  u_sequencer.clamp_open[0]/Q
     2.82  g_clamp[0].u_clamp.g_bit[11].u_and/X
     9.08  u_readout.u_buffer.write_data_q[13]/D
    -3.25  slack (VIOLATED)

The clamp enable fans out to about 900 clamps across the die, so every
clamped output that fed logic paid for the whole enable tree. The partition
streams, window ready, empty flag, status bus and BIST results now enter
capture flops right behind the clamps, as the energy lanes already did, and
the register read path was split into two registered steps. The worst slack
before repair went from -2.97 to -1.16 ns and after repair from +0.070 to
+0.206 ns (run 5). The cost was about 570 flops in the top and one more
``axil_clk`` cycle on reads of the master copy.

Not checked yet
---------------

Clock trees, hold repair, routing congestion and IR drop come with the next
stages. Hold at the SRAM inputs misses by up to 0.62 ns with ideal clocks,
which the early SRAM clocks and hold repair must absorb.
