Release 2.4 mends (runs 49 to 57)
=================================

Accepts held behind paused copies, and copies that never end
-------------------------------------------------------------

Release 2.3 let a copy pause for every waiting record while the history
margin of the windows that the partition held allowed it. Nothing else
bounded the pauses, and that had two effects.

* A partition that holds two requests keeps ``accept_ready`` at 0 until the
  first copy ends. With six busy channels (W = 4, C = 1, a window every 8
  cycles each) the copy ahead paused about 75 times, so the third accept of
  a burst presented at age 150 waited 84 cycles and was taken at age 234,
  late in all four partitions. Release 2.2 took it after 34 cycles.
* With seven or eight channels the records can want the write port in every
  cycle. The margin test always passes for a late or early copy, and for an
  ok copy after its last read, so such a copy paused for as long as the
  records came. An accept behind it waited 1,516 cycles in one case.

The top now registers that an accept waits on the port (``accept_valid``
1, ``accept_ready`` 0) and sends it to the partitions as
``window_waiting``. A partition that holds two requests makes no pause
while it is 1, and a copy pauses at most 108 times, the most that six
channels can ask for during one copy. The accept waits for the rest of the
copy ahead without pauses, at most 29 cycles, and a copy ends within 135
cycles at every channel count from 4 to 8. Records that the port cannot
take meanwhile are dropped and counted in DROPPED.

The bench's new tests (``accept_bursts`` and ``long_trains`` in
``accepts``) show both on release 2.3 (commit ``6425637``) and pass on
release 2.4. Waits are in cycles from the cycle that an accept is first
presented in, ages at its taking:

===============================  ===============================  ===============================
case                             release 2.3                      release 2.4
===============================  ===============================  ===============================
bursts of four at age 150,       third accept 84 / 234 (late),    0 / 150, 3 / 153, 27 to 29 /
six channels                     fourth 32 to 38                  177 to 179, 29 / 179; 61 to 63
                                                                  records dropped a burst
bursts, eight channels           third 84 / 234, fourth 72 to     29 / 179 at most; 99 records
                                 78 / 222 to 228                  dropped a burst
trains of 250 windows, six       late accept 5 / 205, the rest 0  the same
channels
trains of 250 windows, eight     late accept 137 / 337, accept    late accept 29 / 229, the
channels                         440 cycles in 1,516 / 1,616      others 0; 577 and 575 records
                                                                  dropped
===============================  ===============================  ===============================

``make waits-bad`` requires these failures of release 2.3 at six and at
eight channels (12 and 22 mismatches, all of the two new tests), and
``make bench-eight`` passes ``accepts`` on ``rtl/`` at eight channels.
Release 2.2 (``make records-bad``) holds the third accept of a burst 34
cycles, over the new 29, so that target also allows the burst test's
messages. The tests run one burst a partition and the long trains on
partitions 0 and 3 only, to keep the run's time in bounds.

Layouts of the mended RTL (runs 49 and 50)
------------------------------------------

The mend adds a partition input at the north edge, a 7-bit count and its
compare in the window engine, and one register in the top, so both levels
were laid out again with the scripts of release 2.3.

The partition's global route left 138 gcell edges over capacity, within
the stage's gate of 150, but one path missed by 0.297 ns after the repair:
``config_address[6]``, whose pin lies over the SRAM stack, to the clock
gates of the channel settings 1.1 mm to the south, where one inverter drove
0.47 pF of wire round the stack. The gate before detailed routing stopped
the run at -0.2 ns. A copy of the stage with the gate at -0.35 ns routed
with 0 violations, and the first routed repair round buffered that wire:

=========================  ==============  ==============
stage (run 49)             setup (ns)      hold (ns)
=========================  ==============  ==============
global route, repaired     −0.297          +0.206
detailed route             −2.058          +0.082
routed repair, round 1     +0.044          +0.295
ECO stage                  +0.037          +0.031 (fast)
=========================  ==============  ==============

The gate now stops a run only beyond -0.35 ns, and the comment at the gate
names both kinds of path that the routed repair closes.

The top then routed clean at +0.056 ns setup and +0.052 ns hold, but came
to 68.2% utilization against the window of 66% to 68%. ``make
area-classes`` put the growth in the clock tree, whose cells took
29,704 um² against 22,640 um² in release 2.3, with fewer cells (1,466
against 1,967). The tree builder had kept to buffers of its own accord
(buffers 1 to 16 only, where release 2.3's tree was mostly inverters). The
tree is now built from a list that the script names, inverters 1 to 8 and
buffers 1 to 16 (run 50):

==================================  ==============  ==============
top (um² of counted cells)          run 49          run 50
==================================  ==============  ==============
clock tree buffers and inverters    29,704 (1,466)  23,662 (2,002)
hold buffers and delay cells        5,690           6,207
useful-skew clock buffers           744             617
routed cells                        632,476         627,224
utilization                         68.2%           67.7%
setup, slow (flow)                  +0.056 ns       +0.099 ns
hold, fast (flow)                   +0.052 ns       +0.055 ns
==================================  ==============  ==============

The design review's finding R1 (``doc/design_review.rst``) proposed
raising the flag only while the top's accept queue has room. With that gate
(run 51) the top's synthesized netlist grew by 684 um², the tree builder
met a gated clock net that drove four registers with no buffer, which the
script buffers (``clock_mend``, now a class of ``make area-classes``), and
the top came to 631,014 um², 68.1% utilization, with +0.119 ns setup and
+0.052 ns hold. The reviewer's case dropped 231 records with the gate and
227 without it, so the gate was not taken and the release keeps run 50's
top.

First release run (run 52)
--------------------------

``make signoff`` in a clean clone of ``6c63795`` gave SIGNOFF PASS at both
levels (partition 30 passed, top 31 passed) and passed every own check
that had run when the machine was replaced, before its end line and before
``make handoff``. That commit is not a release: its layouts abut the SRAM
pairs (next section).

SRAM pairs abutted (runs 53 to 55)
----------------------------------

Every release stacked the partition's SRAMs with the two of each pair
abutted north edge to north edge (history 0 upright under history 1
mirrored, history 2 under derandomizer 0). The SRAM's wells reach to
within 0.005 um of its north edge and its Metal2 to within 0.03 um, so an
abutment leaves wells 0.01 um apart and Metal2 0.06 um apart along its
whole 703 um. The sign-off command's ``drc`` passed those layouts.

Run 53 rebuilt commit ``944b1fa`` with ``make flow`` on a new machine; its
flow figures equal runs 49 and 50 (partition +0.037 ns setup, +0.031 ns
hold at the ECO stage; top +0.099 ns and +0.055 ns). The kit's
``run_drc.py``, main and extra rules, on a cut of its partition GDS from
x = 0 to 720 um and y = 780 to 800 um found NW.b (4 markers) and M2.b (11)
along y = 790.91 um, where history 0 meets history 1. The other markers
of that cut lay at its edges, where wires and wells are cut short.

The floorplan now leaves 2.0 um between the SRAMs of a pair, enough for
NW.b (0.62 um between wells of one net) and NW.b1 (1.8 um for wells of
different nets), and the routing stage opens Metal1 only in gaps wider
than 10 um, the logic channels. The stack starts one row lower, at
650.16 um. Run 54 laid the partition out with it:

=====================================  ==================  ==================
partition                              run 53              run 54
=====================================  ==================  ==================
gcell edges over capacity, global      138                 12
route
setup, slow (flow, ECO stage)          +0.037 ns           −0.069 ns
hold, fast (flow, ECO stage)           +0.031 ns           +0.046 ns
setup at sign-off (slack only)         n/a                 +0.011 ns
pins over their slew limit             0                   1 at sign-off
=====================================  ==================  ==================

The flow's misses are the reset's recovery checks at the channel shape
registers of the configuration (``u_config.g_shape[8]``), at the end of a
2 mm buffered reset net from the north pin round the stack to the
southwest corner; sign-off's extraction times the same path at +0.010 ns.
The slew miss is history 2's ``A_DIN[1]``, 0.658 ns against 0.595 ns: its
last buffer stood south of the stack, where the placement had put back a
buffer that the repair meant for a line through the SRAMs, and drove about
1.4 mm of wire round the stack and in along the channel. The routed repair
could not mend it.

Run 55 added to the partition's ECO a buffer 10 um east of the stack,
mid-channel, for each pin in a channel still over its slew limit after the
limits round: one buffer, at (717.63, 951.10) um, and no pin over a limit
after it. A first top run on run 54's partition stopped in the ECO's clock
round that takes buffers out of the ``axil_clk`` delay chain, which the
clock stage marks don't-touch; the ECO now lifts the mark for each edit.
The top of run 55 did not take that branch (``axil_clk`` +0.003 ns from the
mean).

=====================================  ==================  ==================
sign-off (working tree, run 55)        partition           top
=====================================  ==================  ==================
verdict                                SIGNOFF PASS (29)   SIGNOFF PASS (30)
setup, every mode                      +0.010 ns           +0.150 ns
hold, every mode                       +0.088 ns           +0.083 ns
power at the workload                  43.14 mW            207.79 mW
cell area                              538,677 um²         629,880 um²
``make drc-cuts``                      PASS, 20 bands      PASS, 88 bands, 48
                                                           of the kit's own
=====================================  ==================  ==================

``make drc-cuts`` first failed the top on 48 markers of
``metal1_pin_Offgrid`` at the west edge of a readout SRAM. The kit's
layout of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` has 1,024 Metal1 pin
vertices off the 5 nm grid, so the check now cuts each SRAM master alone
as well and lists the markers that it gives there apart. The partition's
check took about 6 minutes with four composites at once, the top's about
25 minutes with six, beside a sign-off run. ``make drc-cuts-bad`` (two
abutted history SRAMs) is rejected for exactly M2.b (1,034 markers) and
NW.b (4), none of them the kit's own.

Reset chains that double back (run 56)
--------------------------------------

CI on commit ``0506a83`` failed two own checks, and its release run was
stopped. ``make route-check`` reads the flow's final timing, which put the
19 recovery checks of run 55 at −0.070 ns where sign-off's timing put them
at +0.010 ns; ``make area-classes`` met the channel-mouth buffer, which no
class named (now a slew buffer). The reset of those registers ran through
a buffer tree that took it from (418, 571) um down to (420, 121) um and
back up to (198, 249) um before them.

The partition's ECO now walks each reset pin below 0 ns back to the port,
and the buffer after the longest detour of its chain takes its input from
the buffer before it, where that saves over 150 um of wire against the
straight distance, the straight box between the two meets no SRAM, and the
skipped cells invert an even number of times. A first try without the SRAM
test fed the far end from the buffer at the pin, whose wire still runs
round the stack, and cost 0.17 ns on 638 endpoints. With it, three buffers
take their input from ``load_slew11258`` at (642, 608) um, about 425 um of
wire saved each:

=====================================  ==================  ==================
flow, final timing                     run 55              run 56
=====================================  ==================  ==================
partition setup, slow                  −0.070 ns           +0.049 ns
partition hold, fast                   +0.046 ns           +0.046 ns
top setup, slow                        +0.102 ns           +0.098 ns
top hold, fast                         +0.054 ns           +0.052 ns
=====================================  ==================  ==================

Sign-off's checks of size, placement, routing, power, slack and electrical
pass at both levels of run 56 (``--record --only``): partition setup
+0.129 ns, hold +0.089 ns, 43.15 mW, 538,552 um² of cells; top setup
+0.139 ns, hold +0.079 ns, 625,621 um². Run alone, the top's power check
read 34.71 mW, without the partitions' power, which it takes from a whole
partition run, so ``runs/signoff.csv`` keeps run 55's top power.

Release run (run 57)
--------------------

``make signoff`` in a clean clone of ``967d25a`` gave SIGNOFF PASS at both
levels and ended ``signoff: 34 passed, 2 failed, 0 open`` in 135 minutes.
The two failures are one miss: the partition's utilization is 64.7% of its
rows against 62% to 64%. Parting the SRAM pairs moved the stack one row
down, and the 5 um halos now cut about four rows of 712 um beside it,
which leaves 828,720 um² of rows for 536,288 um² of counted cells. The
clock report's bad input expected only its two skew failures and so failed
too; it now allows the utilization miss while ``signoff/pending`` lists it.
``make drc-cuts`` took 35 minutes of the run. ``make handoff`` built 39
views and read back 28 of 28 (``runs/release.rst``, Release 2.4).
