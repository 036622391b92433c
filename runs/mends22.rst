Release 2.2: the mends of six RTL faults and the power intent
==============================================================

Simulation of the release 2.1 RTL (commit ``3876c62``) at six and eight
channels a partition showed six faults, each for an input that the
specification and the interface description allow, and the power intent
named an isolation control that the netlist does not have. Each fault is
mended at its cause in ``rtl/`` or ``constraints/l0tp.upf``, each has a test
in the bench that fails on release 2.1 (``make mends-bad``: 6 rejected), and
both levels were laid out anew.

Faults and mends
----------------

=====  ==========================================  ==========================================  ===========================
fault  cause in release 2.1                        mend                                        test (run)
=====  ==========================================  ==========================================  ===========================
1      The arbiter took no record during a         A waiting record takes the write port       ``accepts``: 19 of 146
       window copy's 25 write cycles, and a        and the copy pauses, 8 times a copy at      records lost with two
       channel holds one record, so its next       most. The derandomizer stores those         windows a channel on
       record dropped the waiting one.             records behind the window's 25 entries.     release 2.1, 0 now
2      The gain step read ``gain[4:0]`` and        The high half is held from the start        ``window_length``: energy
       ``gain[9:5]`` from the live copy in two     cycle.                                      51949, neither 1574 nor
       cycles.                                                                                 50375
3      The save replaced a BASELINE written in     A flag a channel keeps the save from        ``power_cycle``: 21 of 49
       the power-off with the live baseline,       replacing a value written from the start    writes read back wrong
       which the write had not reached yet.        of the drain.
4      Channels kept opening masked windows        The save writes a window stop when the      ``power_off``: MASKED
       after the save had read MASKED.             drain ends and reads MASKED last, 24        short in 12 of 12
                                                   cycles after the stop.
5      The merge kept taking words until the       The merge takes no word after the drain's   ``power_off``: LOST over
       clamps closed, after the save had added     last cycle.                                 by the words sent, 3 of 3
       the occupancy to LOST.
6      The readies followed the core reset at      Readies cleared by either reset at once;    ``resets``, and every run
       the next ``axil_clk`` edge; registers       request, response and running flags         at each core reset
       cleared by one reset were sampled by the    through two-flop synchronizers; payloads
       other domain without a synchronizer.        without reset.
7      ``-isolation_signal                         ``ISO_CH0`` to ``ISO_CH3``, each on         hand-off read-back
       u_sequencer/clamp_closed`` active high,     ``clamp_enable[p]``, active low, driven     (``handoff.py
       which no netlist has.                       by kept buffers.                            isolation``)
=====  ==========================================  ==========================================  ===========================

The pause and the spill changed the derandomizer, whose formal proof
followed (``flow/formal/README.rst``). The save takes 29 cycles instead of
16, and a quiet power-off 63 cycles from the synchronizer instead of 50.

Partition trials (runs 40 and 41)
---------------------------------

The first layout of the mended partition stopped at global routing
(run 40). Setup at the slow corner was -2.744 ns after global routing and
-2.555 ns after its repair, with 154 gcell edges over capacity. The worst
path ran from the derandomizer's ``write_last`` to its unread count:

.. code-block:: text

   2    0.35    5.21    3.81    6.43 ^ _47498_/Y (sg13g2_o21ai_1)
   ...
                                 -2.55   slack (VIOLATED)

The write pointers sit in the channel between the two derandomizer SRAMs,
beside the SRAMs' address pins, and the unread count with the read side in
the band above the stack. The first unread logic took the count of records
behind a window from the difference of the two write pointers, so a 4-bit
subtraction joined the two places, and its wires ran around the 703 um
SRAM (0.35 pF). Placement's estimate saw a short net. A repair of slew and
load before the timing repair at global routing made it worse (-6.18 ns,
267 edges), and was not kept. The fix is in the RTL: a 4-bit count of the
records stored behind the window, which only two control bits feed from
the channel. Run 41 then reached GDS: -0.496 ns at global routing, +0.136
ns after its repair, +0.063 ns routed, and 62.99% utilization (release
2.1: 63.37%).

=========================  ===============  ===============
figure                     run 40           run 41
=========================  ===============  ===============
setup after global route   -2.555 ns        +0.136 ns
gcell edges over capacity  154              under 150
stage reached              global route     GDS
=========================  ===============  ===============

Design review
-------------

A reviewer given the specification and the RTL changes found four faults
(``doc/design_review.rst``, Review of the release 2.2 mends). Q1 was
mended in the RTL (the merge took one more word in the save's first cycle,
which a window section then dropped uncounted, 8 of 11 trials). Q3 was
answered with the derivation, and Q2 and Q4 with text in the specification.

Release runs (runs 42 to 44)
----------------------------

The first clean-clone ``make signoff`` (run 42, ``bd7f369``) stopped
after the partition's sign-off, which failed one check:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 425 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: l0tp_merge.sv:432:
           Assertion failed in l0tp_tb.dut.u_readout.u_merge.no_word_after_drain

The partition's netlist runs keep the top as RTL and start its registers at
random. Before the reset took hold, the merge's stopped flag and readies
held any values, so the drain assertion that design review Q1 added to the
merge failed at the first edges of every run. The check now lives in a
module that ``make bench-limit`` and ``make drain-bad`` bind into the
merge, beside the derandomizer's writer limit. Synthesis ignores
assertions, so the netlists and layouts of run 43 (``1fd467a``) equal run
42's byte for byte. A trial run before it (``26bc880``) had shown the same
kind of failure from the bench's own check of the register readies, at
cycle 0 of the runs that start every register at 1; that check now starts
with the first core reset after time 0.

Run 43 signed off both levels (``signoff: 29 passed, 0 failed, 0 open``),
and its hand-off failed the new isolation read-back:

.. code-block:: text

   read-back isolation: FAIL, ISO_CH0: isolation signal clamp_enable[0] is no net of l0tp.v; ...

Placement's repair removes buffers, and it had removed the four kept
buffers that drive the clamp enables, and with them the nets that the
power intent names. The top's placement now holds them with the clamps
(commit ``af3617d``). The read-back of that layout then resolved every name
and showed the second finding of this release: 145 of the 896 partition
outputs reached their clamp through a buffer or an inverter pair that the
router's repair had put on the net, since the global placer puts the clamps
near their loads and not at the partition pins.

======================  ===========  ===========  ===========  ===========
outputs through a       partition 0  partition 1  partition 2  partition 3
buffer to their clamp
======================  ===========  ===========  ===========  ===========
layout of ``af3617d``   75           47           0            23
======================  ===========  ===========  ===========  ===========

Requirement 3 wants every partition output to pass its clamp before any
always-on cell, so this is a miss of the layout, and it is older than this
release: the routed netlist of release 2.1 (rebuilt from ``3876c62``) has
136 of the 896 outputs buffered in front of their clamps. Placing each
clamp at its partition pin and holding the net between them would mend
it, and needs another layout of the top, which this release did not take.
The read-back now follows an output through buffers to its clamps and
checks the names, the clamps and their senses, and ``make
isolation-paths`` fails on any buffer in front of a clamp. The miss is
listed under ``isolation_paths`` in ``signoff/pending``, and run 44
(``19a9e81``, the same layout) is the release run.
