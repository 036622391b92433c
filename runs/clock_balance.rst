Clock balance between the levels
================================

The clock report of run 23 found partition 2's registers too early against
the top's:

.. code-block:: text

   l0tp slow u_partition2 registers after the top's   -0.354 ns (pin 0.574 + tree 1.574 - 2.502)   +0.00 within 0.30 ns   FAIL

Cause
-----

Three things added up. The top's tree aimed each partition pin at the
top's register mean less the latency in the partition's timing view, 1.627
ns, which is that of the partition's latest sink for an ideal edge, while
its registers average 1.574 ns. The four partition branches hung at
different distances from the root, 0.49 to 0.68 ns at the tree. And the
routed extraction added 0.13 ns to the latency of the top's registers that
the tree's placement estimate did not show, and nothing to the partition
pins, whose branches are single wires from the root; the small ``axil_clk``
tree gained 0.02 ns against the core tree's 0.14 ns in run 26 and came
0.142 ns early.

Fix
---

The partition's view stage now writes its registers' mean latency at each
corner, with the clock port driven as the partition's constraints drive it,
and the top's tree aims at that. The four partition branches hang on one
buffer on the root net, and each that arrives more than 0.04 ns before the
latest gets a buffer ahead of its own, sized to the arrival nearest the
latest. The partitions and the ``axil_clk`` tree are aimed 0.1 ns late at
the tree, for the latency that routing adds to the core tree alone. The
window of the clock report stays 0.3 ns around 0, the plan's balance of the
levels.

Run 29 showed why the branches need a buffer of their own: with the spare
flops the root net had room for three, the fourth joined a net below it,
and the delays put in after the root moved it with the registers (see the
record of the spare cells).

Results
-------

``make clock-report`` on the sign-off runs of ``make signoff`` (commit
``78f2928``, run 31):

=============================================  =========================  =========================
figure (slow corner)                           run 23                     run 31
=============================================  =========================  =========================
partitions' registers after the top's (ns)     -0.223 to -0.354           +0.155 to +0.185
``axil_clk`` mean less ``clk`` mean (ns)       -0.061                     +0.196
top ``clk`` skew (ns)                          0.347                      0.633
partition ``clk`` skew (ns)                    0.264                      0.381
SRAM leads, partition and top (ns)             0.45 to 0.56               0.48 to 0.64
=============================================  =========================  =========================

The partitions are now within the window, but late rather than early, and
the clock report fails three other figures:

.. code-block:: text

   l0tp_partition slow clk skew         0.381 ns, latest u_derandomizer.g_bank[1].u_sram.read_data[17]$_DFF_PN0_/CLK   at most 0.30 ns   FAIL
   l0tp slow clk skew                   0.633 ns, latest u_readout.u_merge.head_data[135]$_DFFE_PP0P_/CLK              at most 0.50 ns   FAIL
   l0tp slow axil_clk mean less clk mean  +0.196 ns (2.388 against 2.192 ns)                                           within 0.10 ns    FAIL

In run 31 the top's routed registers came 0.09 ns earlier than the tree's
estimate (2.279 ns), where run 26 had them 0.14 ns later, so the allowance
of 0.1 ns that aimed ``axil_clk`` and the partitions late overshot. The
difference is the top's extraction, which since run 31 follows sign-off's
(kit rules and via resistances) in the routing stage and the ECO, and whose
repairs changed the tree's loads. The top's skew comes from the routing
stage's useful skew, up to 0.3 ns past the mean, on registers of the readout
merge, and from registers of the register file and sector sums 0.3 ns before
it. The partition's spread grew from 0.19 ns at the tree to 0.38 ns once
routed, after the spare cells moved its placement.

These figures stand in ``signoff/pending`` under ``clock_report``. Setup and
hold are met at both levels and in flat timing. The next step is to set the
allowance from the routed extraction rather than a constant, which the ECO
stage can do by sizing the ``axil_clk`` and partition delay buffers on the
routed database, and to build the partition's tree with the wire estimate
that its routed extraction gives.

Balance on the routed layout (run 32)
-------------------------------------

The figures that run 31 left open came from how the trees drift once
routed. The branches of the partition's tree, read on the routed layout of
run 31 with the flow's extraction, showed where:

============================================  =================  =================
partition branch (slow corner, registers)     at the tree        routed
============================================  =================  =================
south, ``clkbuf_3_0_0_clk`` (583)             1.244 to 1.294 ns  1.402 to 1.461 ns
south, ``clkbuf_3_1_0_clk`` (594)             1.286 to 1.359 ns  1.455 to 1.524 ns
north, ``clkbuf_3_2_0_clk`` (1,093)           1.355 to 1.415 ns  1.611 to 1.767 ns
north, ``clkbuf_3_3_0_clk`` (794)             1.310 to 1.361 ns  1.617 to 1.798 ns
============================================  =================  =================

(these arrivals are the late ones of an own session, about 0.1 ns above the
clock report's midpoints). The northern branches gained 0.28 to 0.32 ns in
routing and the southern ones 0.16 ns. Their nets cross the derandomizer
and history SRAMs, whose strips block Metal1 to Metal4: ``clknet_5_15_0_clk``
runs 879 um for a bounding box of 274 um, and ``clknet_6_87__f_clk`` 837 um
for 284 um. The latest registers, the derandomizer's read flops, hang there.
At the top, the tree stage already left 0.55 ns between the western
branches (``clkbuf_2_0_0_clk`` and ``clkbuf_2_1_0_clk``, 2,100 registers)
and the eastern ones, and routing kept it.

The tree builder cannot see the detours or the slow corner's wire
resistance, so the ECO stage now balances the trees on the extracted
layout (doc/floorplan.rst, Spare cells): it raises the
earliest branches with buffers until the spread fits the budget less a
margin, brings the SRAM clocks back to their planned lead, moves gated
branches with the mean at the top, and sets the ``axil_clk`` chain to the
``clk`` mean. The fixed allowance of 0.1 ns that the top's tree stage takes
stays; the ECO stage measures what it left.

The first trial raised the top's branches to a margin of 0.12 ns below the
budget. That lifted the mean by 0.09 ns, and with it the port budgets,
which cost the paths from ``accept_timestamp`` to the window status as
much: the ECO stage ended at +0.005 ns against its setup margin of 0.1 ns.
The top's margin is therefore 0.05 ns, so that only the earliest branches
rise, and the ECO's repair rounds give useful skew again where a register
still misses the margin.

``make signoff`` in a clean clone of commit ``ebe4f00`` (run 32), on the
sign-off runs of both levels:

=============================================  =================  =================
figure (slow corner)                           run 31             run 32
=============================================  =================  =================
partition ``clk`` skew (ns, at most 0.30)      0.381              0.251
top ``clk`` skew (ns, at most 0.50)            0.633              0.443
``axil_clk`` mean less ``clk`` mean (ns)       +0.196             -0.033
partitions' registers after the top's (ns)     +0.155 to +0.185   -0.071 to -0.016
SRAM leads, partition and top (ns)             0.48 to 0.64       0.44 to 0.55
partition setup, hold at sign-off (ns)         +0.158, +0.110     +0.174, +0.047
top setup, hold at sign-off (ns)               +0.111, +0.124     +0.142, +0.118
flat timing setup, hold (ns)                   +0.097, +0.094     +0.080, +0.030
=============================================  =================  =================

Every clock figure of the clock report now passes (50 of 52 figures; the
two left are the top's utilization). The partition's hold at the fast
corner fell to +0.047 ns, since raised branches capture later from the
branches that stayed. The partition gained 49 buffers ahead of 31 tree
cells (28 branches and 3 SRAM clocks) and the top 9 ahead of 9 branches in
two rounds, and the top's first repair round added 39 useful-skew buffers.

