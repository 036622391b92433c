Release 2.5 mends (runs 58 to 60)
=================================

MASKED read answered from the save before
-----------------------------------------

A partition status read (BASELINE, DROPPED, MASKED) that arrives while the
sequencer saves the partitions' status at power-off must wait for the save.
The register file held it only while ``save_valid`` was 1, the cycles in
which the sequencer issues the save's status addresses. MASKED is the last
address of the save, and its word reaches ``masked_saved`` four cycles
after its address, in the cycle in which the clamps close. A MASKED read
held to the end of the save was then answered from ``masked_saved`` in
that cycle, before the load, with the count saved at the power-off before.

The wait now also covers the four stages that carry the save's addresses
to the saved registers, so a held read is answered only after every saved
word that it can select has loaded. It costs a held read at most three
cycles at each power-off.

The bench's new ``save_reads`` run makes five power-offs with pulses from
each request on, sparse and dense in turn, and reads MASKED of each
partition back to back from 3 cycles after the request until a whole pass
has been answered after ``power_off_ack`` rose. A read answered after the
acknowledge must return the count saved at that power-off, one answered
before it the live count. On release 2.4's RTL it fails at six and eight
channels a partition, 4 mismatches each (``make saves-bad``, run 60); the
second at six channels (the first answers with 0, the reset value):

.. code-block:: text

   MISMATCH cycle 3369: save reads: power-off 2: MASKED 3 taken 18 cycles before
   power_off_ack rose and answered 7 after it with 15, the count saved at the
   power-off before, not 41

The sign-off bench takes twelve runs at most, and ``save_reads`` as a
thirteenth failed its design check in the first top run of run 58. It now
ends the ``power_cycle`` run, which passes on ``rtl/`` (44,397 cycles), and
keeps its own name for ``make saves-bad`` and ``make bench-eight``. Release
2.1's RTL also fails the save reads, so ``make mends-bad`` allows their
messages in that run. On release 2.4's RTL only MASKED showed the fault:
the baselines, DROPPED and the occupancy that LOST adds had loaded before
the old wait ended, so the run's DROPPED and BASELINE reads pass on both.
DROPPED is 0 at every power-off of the run, since every window is masked.

The top laid out anew (run 58)
------------------------------

The partition is unchanged, and its layout and sign-off figures equal
release 2.4's. The top was laid out anew from synthesis. The whole
sign-off run of the top passed every check but ``levels``, which read the
partition's run: that run's mutant and netlist-bench checks had met the
bench while it was being edited (a syntax error at the time), and passed
in the release run.

Against release 2.4, the new top met setup by less, and flat timing by far
less, on the same path from ``clamp_open[0]`` through the clamps to the
readout merge:

.. code-block:: text

   setup/functional/slow_1p08V_125C 0.13694 ns, u_sequencer.clamp_open[0]$_DFFE_PP0P_/Q
     to u_readout.u_merge.head_data[26]$_DFFE_PP0P_/D
   flat timing functional-slow: setup worst 0.063 ns, from u_sequencer.clamp_open[0]$_DFFE_PP0P_/Q
     to u_readout.u_merge.head_data[26]$_DFFE_PP0P_/D

The top's ECO repaired setup only to 0.1 ns in the flow's own timing, which
reads this path about 0.035 ns worse than sign-off, so the path was left
as it was. Flat timing reads it 0.074 ns worse than the top alone (0.05
ns in run 30). The ECO's setup margin is now 0.13 ns, with a fourth round
(run 59):
it resizes 26, 20 and 2 cells in three rounds, and the fourth changes none.

The cell area came out 0.5% larger than release 2.4's. The top's placement
is new, and the clock tree stage's setup repair, which found the path from
``partitions_empty[0]`` to the merge's ``stream_ready`` at -2.14 ns (-1.54
ns in release 2.4), put in 5,039 um² of buffers where release 2.4 put in
none. A step that gives setup slack beyond the margin back as smaller
cells (``repair_timing -recover_power``) was tried after the first repair
round and after the last, with a margin 0.01 ns under the repair's. It
resized no cell in either place, and was not kept.

==========================================  ================  ================  ================
top, sign-off                               release 2.4       run 58            run 59
==========================================  ================  ================  ================
setup, slow (ns)                            +0.139            +0.137            +0.163
hold, fast (ns)                             +0.079            +0.088            +0.088
power with the partitions (mW)              207.29            206.74            206.75
routed cells (um²)                          625,621           628,495           628,728
flat timing, setup (ns)                     +0.079            +0.063            +0.090
==========================================  ================  ================  ================

Release run (run 60)
--------------------

``make signoff`` in a clean clone of ``cd16647`` gave SIGNOFF PASS at both
levels and ended ``signoff: 36 passed, 0 failed, 1 open`` in 126 minutes.
The one open item is the partition's utilization, listed since release
2.4. The top's layout equals run 59's (the same ``final.def``), and so do
its figures. ``make handoff`` built 39 views and read back 28 of 28
(``runs/release.rst``, Release 2.5).

The run's ``make netsim-bad`` reported 6 of 6 bad netlists rejected, but
it counted any failing sub-run as a rejection, and two had stopped before
their verdict, as in release 2.4's run 57: the probes of the bad scan
netlist refused its forked chain, and a comma split the grep pattern of
the ``primitive_valid`` bad input. Both are mended after the release
commit, and the target now needs each run's verdict line. On run 58's
netlists it then rejected all six, the bad scan netlist for chains 2, 6,
10 and 14 one flop short (939 of 940). The scripts' other bad inputs now
need their rejection line too.

==========================================  ================  ================
figure                                      release 2.4       release 2.5
==========================================  ================  ================
top setup, slow (ns)                        +0.139            +0.163
top hold, fast (ns)                         +0.079            +0.088
flat timing, setup and hold (ns)            +0.079, +0.052    +0.090, +0.056
power, top with partitions (mW)             207.29            206.75
top routed cells (um²)                      625,621           628,728
top utilization (``make clock-report``)     67.2%             67.5%
top slow clk skew (ns)                      0.374             0.327
summed IR at 1.25 times, VDD_CH (%)         0.651             0.651
summed IR at 1.25 times, VSS (%)            1.026             1.028
summed IR at 1.25 times, VDD_AON (%)        0.290             0.287
==========================================  ================  ================

Every figure is met or bettered but two: the top's cell area (0.5% more)
and the summed IR drop on VSS (0.002 points more, 0.02 mV), both from the
new placement of the top. The partition's figures are release 2.4's.
