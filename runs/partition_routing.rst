Partition routing
=================

Runs 7 and 8 of the run table. The partition is routed on Metal1 to Metal5,
filled with plain fill cells and streamed to GDS with the kit's cell and SRAM
layouts. You can repeat it with ``make route-partition gds-partition
views-partition``. The congestion report of the last global route is
``build/l0tp_partition/congestion.rpt``, and each step leaves its paths in
``<step>_timing.rpt`` beside it.

Congestion
----------

A first global route on Metal2 to Metal5, with the platform's adjustment of
0.05 on every layer, left 1,009 tracks of overflow, while no layer was used by
more than 34%. The congestion map put all of it in three places:

* the two 50 um channels between facing SRAMs, at their east mouths, where
  the data, address and BIST pins of two SRAMs meet the east strip;
* the 43 um band above the stack, which carries the 250 north pins west of
  the strip;
* gcells over the SRAMs, where the global router found wires that crossed a
  SRAM on Metal4 or ran on Metal5 over its edge and left it there.

The SRAMs block Metal1 to Metal3 and half of Metal4, and Metal5 runs across
them, so signals between the channels mostly go round the stack through the
east strip. Each fix below was judged at global route, with the same seed and
netlist, before any detailed route:

==================================================  ========  ===============
global route                                        overflow  setup, slow
==================================================  ========  ===============
Metal2 to Metal5, adjustment 0.05                   1,009     -0.30 ns
Metal2 to Metal5, adjustment 0                      495       -0.32 ns
Metal2 to Metal5, adjustment 0.2                    4,413     -0.40 ns
read flops at their SRAM pins, adjustment 0         635       -0.22 ns
and the scan chains stitched around them            545       -0.08 ns
and Metal1 open in the two channels                 183       -0.18 ns
and Metal1 open in the band above the stack         92        -0.14 ns
Metal1 open everywhere                              92        -0.26 ns
channel mouths kept free of cells (two sizes)       245, 197  -0.16, -0.12 ns
==================================================  ========  ===============

Any capacity held back raised the overflow in the channels, so every layer
keeps its full capacity. Metal1 is opened only in the channels and the band,
because on longer wires its resistance costs timing. Keeping cells out of the
channel mouths pushed them deeper into the channels and moved the overflow
with them. An incremental placement driven by routability made it worse (787
against 648 on the placed netlist).

What stays over capacity (64 gcell edges in the final run) lies on edges
that the global router counts as having no upright room along the SRAM pin
edges and the top of the stack, and at the two channel mouths. A detailed
route of the Metal2 to Metal5 result ran for 220 s and stopped at 1,134
violations, 71 of them in one spot at the mouth of the history channel
("more nets than tracks"). With Metal1 open it finished clean in 197 s, and
the stage therefore goes on to detailed routing with up to 150 such edges.

Extraction
----------

The first routed run (run 7) read +0.072 ns of setup slack at the slow corner
on the platform's extraction rules. Sign-off read -0.355 ns:

.. code-block:: text

   fail setup/functional/slow_1p08V_125C: -0.3546 ns (at least 0),
     u_bist.expected$_DFFE_PN0P_/Q to u_bist.other_fail[3]$_DFFE_PN0P_/D;
     2 of 7967 endpoints miss, by 0.4379 ns in all

Sign-off extracts with the kit's own rules, takes the via resistances of the
kit's technology LEF (20 ohm a cut on Via1 to Via4, against 2 ohm in the
platform's values) and scales the capacitance by 1.12 at the slow corner and
0.88 at the fast one. Its slow corner carried 9% more capacitance than the
flow's extraction, and the failing path ran through weak gates on long wires.
The route stage now extracts the same way after detailed routing and repairs
on those parasitics, routing the changed nets again, for up to three rounds.
On the run 7 layout this read -0.426 ns, 70 ps more pessimistic than
sign-off.

Sign-off also asked for a buffer at 134 ports. Once they had one, it found
one SRAM BIST data pin with a slew of 0.90 ns against its limit of 0.60 ns,
which the flow's report had not shown (it now reports limits corner by
corner). Its driver sat in
the band above the top SRAM while the pin faces the channel below it, so
each repair buffered the wire on the wrong side. The ports now get buffers at
the clock tree stage, and any SRAM input whose driver lies beyond the SRAM
gets a buffer beside its pin before each placement legalization.

Results
-------

All figures are at the slow corner for setup and the fast corner for hold,
and after routing on the extraction that sign-off uses.

=================================  ==============  ==============
figure                             run 7           run 8
=================================  ==============  ==============
global route overflow              78 edges        64 edges
setup slack at global route        +0.193 ns       +0.224 ns
setup slack, flow                  +0.072 ns       +0.050 ns
setup slack, sign-off              -0.355 ns       +0.207 ns
hold slack, sign-off (fast)        +0.075 ns       +0.113 ns
router violations                  0               0
antenna violations                 0               0
ports without a buffer, sign-off   134             0
pins over a limit, sign-off        0               0
cell area without SRAMs            519,790 um²     521,186 um²
utilization (cells and SRAMs)      74.3%           74.4%
wire length                        2.07 m          2.06 m
=================================  ==============  ==============

The detailed router cured 59 antenna violations by itself, and the global
route's own repair found none. A diode (``sg13g2_antennanp``) sits beside
each of the 197 input pins, because the top's antenna check sees the
partition only through its abstract.

On six threads, from the placed database:

======================================  ========
stage                                   time
======================================  ========
clock tree and repair                   18 s
global route, repair, detailed route    100 s
fill, final database and extraction     4 s
GDS merge                               5 s
abstract and three timing views         4 s
======================================  ========

Sign-off
--------

``signoff run signoff/l0tp_partition.toml --only slack,electrical,routing,
antenna,placement,macros,grid,clocks`` on run 8 took 129 s. Every item of the
eight checks passed, apart from the rows in ``signoff/pending`` that no
longer hold:

.. code-block:: text

   FAIL  placement    3 of 4 items passed
   FAIL  grid         7 of 8 items passed
   FAIL  macros       7 of 8 items passed
   FAIL  antenna      1 of 2 items passed
   FAIL  slack        42 of 43 items passed
   FAIL  electrical   19 of 20 items passed
   FAIL  clocks       10 of 11 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row l0tp*:routing
   figures: setup_slack_ns=0.20705 hold_slack_ns=0.11303 clock_latency_ns=1.574
            clock_skew_ns=0.265 port_skew_ns=0.199 clock_slew_ps=80.8
            router_violations=0

A whole run on the same layout took 877 s and at most 4.1 GB. DRC (the kit's
main and extra rules), LVS, equivalence, crossings, corners, parasitics and
the constraint checks passed in the same way, with the SRAM a black box in
DRC and LVS and density not checked. What failed lies outside the layout:

.. code-block:: text

   ERROR bench        the bench does not build: %Error-MODMISSING:
                      rtl/common/l0tp_sram_1p.sv:26:3: Cannot find file containing
                      module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'
   OPEN  structure    10 unread inputs not listed under [[allow]]
                      what = "unread_input": config_data[23], config_data[24] ...
   OPEN  rtl          sync/rst_n: the design's JSON says "sync": true, but rst_n
                      resets registers only asynchronously
   OPEN  record       runs/signoff.csv has no row for l0tp_partition

The bench error also stops coverage, mutants, the gate-level simulation,
power and IR drop, which were therefore not judged.
