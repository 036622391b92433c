Top-level clock tree
====================

Runs 9 to 13 of the run table took the placed top through ``make cts-top``.
The stage builds the ``clk`` and ``axil_clk`` trees, joins the macros' clock
pins to them at points of their own, repairs setup and hold at the slow and
fast corners and legalizes. Runs 9 and 10 read the partition's placement
views, runs 11 to 13 its routed views. The figures below are from
``build/l0tp/cts.log`` and ``cts_clocks.txt``, at the slow corner unless a
column says otherwise.

The stock tree
--------------

The first tree took the partitions and the readout SRAMs as plain sinks.
It came out 3.68 to 3.87 ns deep in 34 levels, with 194 ps of skew and a
slew of 3.8 ns at the partition pins. A placed partition has no tree of its own, so its view puts the whole clock
net on the pin (9.5 pF), and the builder stretched every branch to match the
edge there. With the macro pins taken off the net the same tree came out at
1.56 to 1.60 ns in 12 levels, with 39 ps of skew. The stage therefore
builds the tree on the registers alone and joins the macro pins afterwards.

Joining the macros
------------------

Each SRAM and each partition gets a buffer of its own beside its clock pin.
The stage connects that buffer to the tree net that brings the pin closest
to its target, trying the ten best candidates and timing each one. A net
far from the pin counts 0.01 ns against it for every 0.1 mm, so that a
branch does not load the upper tree.

=====================  ============================================  =================
pins                   target at the slow corner                     reached
=====================  ============================================  =================
SRAM ``A_CLK``,        register mean less 0.5 ns                     -0.55 to -0.39 ns
``A_BIST_CLK``
partition ``clk``      register mean less the view's tree latency    -0.14 to -0.04 ns
``axil_clk`` tree      ``clk`` register mean                         +0.02 to +0.06 ns
gated accept queue     ``clk`` register mean                         +0.04 to +0.11 ns
=====================  ============================================  =================

The routed partition's tree takes 1.32 ns (run 11) and 1.65 ns (run 13) at
its clock pin, while a pin joined straight to the root arrives at 0.5 to
0.7 ns. The stage then delays the top's own registers instead, with
``sg13g2_buf_16`` cells after the root buffer ahead of everything but the
partition branches: 3 cells in run 11 and 12 in run 13. The register tree is
1.09 ns deep by itself, and 2.38 ns with the 12 cells. The 5% derates on
that latency cost every port path about 0.24 ns.

The setting ``partition_clock_offset`` asks for the partitions' registers
that much after the top's. It is 0 by default, and the routing record shows
what 1.0 ns gives.

The accept queue's 226 registers sit behind the one ``sg13g2_slgcp_1``. The
builder placed the gate near the root, and the gated registers arrived 0.3
to 0.9 ns ahead of the others. The gate's clock input is moved to the tree
net that brings a register behind it to the mean, and the branch it leaves
is removed.

``axil_clk`` has 99 registers and a tree of 0.78 ns. Buffers at its port,
7 to 15 of them, bring its mean to that of ``clk``, because paths between
the two are timed as synchronous.

Ports and corner wires
----------------------

The first sign-off run (run 9) found three faults that the stage now
handles.

* ``139 ports meet logic with no buffer or pad between``. Placement's repair
  had removed 48 of the RTL's port buffers, and other ports never had one.
  Every port that meets logic gets a buffer (283 to 295 a run), and setup
  repair keeps its buffers (``-skip_buffer_removal``).
* ``u_scan_out_buffer.g_bit[7].u_buf/X 363 fF (at most 300)``, in
  ``scan_shift`` only, whose case analysis is the only one that leaves the
  scan nets switching. Slew and load repair runs under the shift mode too.
* ``-0.324 ns, u_registers.is_pipeline to u_registers.response_data[9]``,
  where the flow had seen +0.049 ns. An ``sg13g2_a22oi_1`` drove 118 fF at
  sign-off and 106 fF in the flow. Sign-off times the slow corner with the
  extraction's capacitance raised by 12% and the fast corner with it cut by
  12%. The stages now scale the platform's wire values and the extracted
  parasitics the same way, corner by corner.

Useful skew
-----------

The accept-timestamp compare, 18 gates behind a 3.2 ns input budget, missed
by 0.10 ns at the tree and by 0.19 ns at global route. A register that
misses the setup margin while its own paths have 0.5 ns to spare gets its
clock through one to five ``sg13g2_buf_2`` cells, up to 0.3 ns after the
mean, since the clock check allows 0.5 ns at a register on a port path.
That gained about 0.1 ns on ``window_status``. Further skew would be eaten
by the hold buffers it calls for.

Results
-------

=====================================  ========  ========  ===========  ========
figure                                 run 9     run 10    runs 11, 12  run 13
=====================================  ========  ========  ===========  ========
partition views                        placed    placed    routed       routed
partition tree at its pin              0         0         1.32 ns      1.65 ns
``clk`` mean latency                   1.62 ns   1.76 ns   2.07 ns      2.38 ns
``clk`` skew (useful skew included)    0.11 ns   0.31 ns   0.26 ns      0.45 ns
``axil_clk`` mean latency              1.64 ns   1.80 ns   2.13 ns      2.44 ns
``clk`` mean latency, fast corner      not kept  not kept  0.92 ns      1.03 ns
WNS after repair                       +0.059    +0.029    -0.052       -0.575
TNS after repair                       0         0         -0.05        -2.44
worst hold, fast corner                +0.096    +0.094    +0.098       +0.019
stage time                             22 s      35 s      39 s         46 s
=====================================  ========  ========  ===========  ========

Runs 11 and 12 share one clock tree and differ in routing only. In runs 9
and 10 the partition pins came 1.3 to 2.0 ns late, since no buffer drives
9.5 pF within the slew limit. Their figures at the partition boundary mean
nothing, and runs 11 to 13 replace them. In run 13 the worst hold at the
fast corner is left at +0.019 ns, and the routing stage brings it back to
the 0.1 ns margin.

Not checked
-----------

Skew is reported from the flow's own arrivals. Sign-off's figures are in
the routing record.
