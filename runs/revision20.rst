Release 2.0: the full-layer revision
====================================

Run 36 builds both levels anew from the clock-gated RTL (commits
``7e97704`` and ``7d314fe``), with the spare flops on the scan chains and the
top's south strip cut to two rows. The runs below each decided one setting
of the flow; all used 8 threads, and each repeats exactly at that count.

Partition at global routing
---------------------------

The first layouts of the clock-gated partition stopped before detailed
routing, on the route stage's own gate (at most 150 gcell edges over
capacity and no setup miss beyond -0.05 ns at the slow corner):

==================================================  ===========  ==============================
trial                                               overflow     setup after the repair (ns)
==================================================  ===========  ==============================
394 rows, as derived from the new netlist           505          +0.071
394 rows, sum gate on ``window_first`` as well      76           -0.898
396 rows (release 1.3's outline)                    238          -0.402
394 rows, placement density 0.65                    148          -0.658
396 rows, the old derandomizer read enable          659          -0.577
396 rows, 60 um band above the SRAM stack           65           -1.906
396 rows, repair of failing paths only              195          -0.228
396 rows, 60 um band and repair of failing paths    58           +0.097
==================================================  ===========  ==============================

The overflow sat in the 40 um band above the SRAM stack, which carries the
north pins down to the logic east of the stack: up to 42 edges of one
100 um square there, nearly all vertical. Release 1.3's layout had 105
edges in all at this point. The band was widened to 60 um, at the cost of
20 um of the channel pipelines' band south of the stack.

The setup misses came from the repair after global routing, not from the
placement: before it the worst slack was -0.15 ns, as in release 1.3
(-0.14 ns). The repair sized all cells together, and on the clock-gated
netlist it resized 1,712 cells, 779 of them down on paths that met. Once
their nets were routed again, weak drivers were left on long nets (an
``sg13g2_inv_1`` driving 0.34 pF with a 2.1 ns slew, for example), and
paths missed by up to 1.9 ns. The repair now changes only the cells of
failing paths. The two changes together routed with +0.061 ns after the
routed repair, and the 396-row outline stays: the 394 rows that the
netlist's area gives at 62% failed at global routing in each trial.

Clock edges in reset
--------------------

Sign-off's netlist simulation of that first top failed every test from
cycle 230 (seeds 1 and 3): two partitions dropped every record with a
DROPPED count of 2,011,420,040, and register 0x048 read 0x77e3cc86. The
simulation starts each flop at a random value, and the testbench holds the
resets from time zero, so a flop sees its reset only through a clock edge
while the reset is held or a falling reset edge; a register behind a
closed gate saw neither and kept its start value. The gates of both levels
now pass the clock while their block's reset is asserted (test enable
scan_enable or not reset), which silicon does not need and which changes
nothing once the reset is released. The netlist simulation then passed 24
of 24. The register interface's four gates were taken out instead: its read
data drives a port from reset, and the proof could not relate the others.

That netlist change put the partition back on the edge at global routing
(-0.67 ns, channel 0's gain result placed in the SRAM channel, 350 um from
its energy sum across the stack). Three trials followed:

==================================================  ===========  ==============================
trial                                               overflow     setup after the repair (ns)
==================================================  ===========  ==============================
as before                                           105          -0.673
the gain result back on the free clock              231          -0.695
placement density 0.65                              227          -0.199
tree stage repairing setup to 0.3 ns, not 0.1 ns    102          +0.075
==================================================  ===========  ==============================

Global routing reads setup up to 0.6 ns worse than the tree's estimate on
paths round the SRAM stack, so the tree stage now repairs with 0.3 ns in
hand. That layout routed and is the release's.


Top after routing
-----------------

The top's routed repair added useful-skew buffers ahead of registers whose
paths were within the 0.1 ns margin. Delaying two readout SRAM read
registers moved the register that the port budgets count from, and took
the accept gate's enable from the ``accept_valid`` port from +0.06 to
-0.01 ns. Useful skew now goes only to paths that fail, and the top ends
the flow at +0.010 ns.

The enable of the accept gate (release 1.0's) is the tightest path of the
top. The gated branches deepened both clock trees: the partition's
registers arrive 0.35 ns later than in release 1.3, and the top's mean
register arrival rose from 2.22 to 2.65 ns, while the accept gate's clock
input stays about 1.4 ns ahead of its 226 registers.

Load limits after routing
-------------------------

The first clean-checkout sign-off of the partition failed its electrical
check on one pin: the output of an SRAM read register of the
derandomizer (``u_derandomizer.g_bank[0].u_sram.read_data[3]``) drove
302 fF against its 300 fF limit at the slow corner, in both modes. The ECO
stage repaired timing only. It now repairs slew and load first, with 5% in
hand, so that its timing rounds take back what the buffers cost, and at the
end gives every register still over its load limit on the routed wires
its stronger twin (``sg13g2_sdfrbpq_2``, 600 fF). The read registers stand
at the SRAM pins, where the load repair did not split the net. The stage
then left no pin over its limit, at +0.039 ns of setup and +0.101 ns of
hold in the flow's own timing.
