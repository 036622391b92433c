Power at the workload
=====================

Release 1.3 draws 289.72 mW at the workload: 57.27 mW in each of the four
partitions and 60.63 mW in the top's own cells and SRAMs. Release 2.0 must
draw at least 15% less at each level, so at most 48.68 mW for the partition
and 246.26 mW for the top with its partitions, on the locked testbench's
workload at the sign-off period, typical corner and extraction. Both are
goals (``power_mw``) in ``signoff/l0tp_partition.toml`` and
``signoff/l0tp.toml``.

Release 1.3
-----------

The figures come from the sign-off power check of run 35 (``make signoff``
in a clean checkout of ``58c5db0``, levels ``l0tp_partition`` and
``l0tp_eco2``). The check annotates the final netlist with the switching
activity of the workload test, simulated on that netlist, and reads the
extracted parasitics. The top's figures hold its own cells; its macro power
holds the four partitions (229.09 mW) and the two readout SRAMs.

==========================  ==============  ==============
figure (mW)                 partition       top
==========================  ==============  ==============
total                       57.272          289.718
internal                    47.378          50.231
switching                   9.887           10.391
leakage                     0.007           0.008
clock                       8.457           13.496
sequential                  21.594          35.192
combinational               5.881           3.242
macro                       21.341          237.787
==========================  ==============  ==============

The per-instance table of the same check, summed by unit (clock buffers and
clock gates together as the clock tree; synthesis flattens the logic, so
gates and buffers that carry no register's name form one line):

=============================================  ========  ========
partition unit                                 mW        share
=============================================  ========  ========
history SRAMs (3)                              15.80     27.6%
clock tree                                     8.14      14.2%
unnamed logic and buffers                      6.19      10.8%
derandomizer SRAMs (2)                         5.54      9.7%
channel lane and record registers              4.33      7.6%
channel CFD                                    2.98      5.2%
derandomizer registers                         2.60      4.5%
channel baseline                               2.31      4.0%
channel energy window                          1.85      3.2%
channel tail                                   1.74      3.0%
channel CFD fine divider                       1.42      2.5%
configuration                                  1.19      2.1%
channel gain                                   0.71      1.2%
status                                         0.67      1.2%
window engine and record arbiter               0.66      1.1%
history registers                              0.64      1.1%
timestamp copy, memory BIST, spare cells       0.50      0.9%
=============================================  ========  ========

=============================================  ========  ========
top unit                                       mW        share
=============================================  ========  ========
registers (configuration copies, counters)     14.06     23.2%
clock tree                                     12.76     21.0%
sector sums                                    9.60      15.8%
readout SRAMs (2)                              8.70      14.3%
readout (merge, accept queue, buffer, BIST)    6.37      10.5%
unnamed logic and buffers                      3.49      5.8%
saved baselines                                3.03      5.0%
configuration and status buses                 1.16      1.9%
register interface, timestamp, sequencer       0.87      1.4%
clamps, port buffers, spare cells              0.59      1.0%
=============================================  ========  ========

Where it goes
~~~~~~~~~~~~~

A flip-flop draws 6 to 7 uW at 155 MHz whether its data changes or not,
since most of its power is in its clock pin. The partition's 3,716 flops
draw 21.6 mW and the top's 5,508 draw 35.2 mW, and the clock tree that
drives them another 8.1 and 12.8 mW. Of these flops, 1,758 in the partition
(11.1 mW) and 2,912 in the top (18.7 mW) have a load enable that synthesis
kept as a multiplexer, and most of them hold their value in nearly every
cycle of the workload: the bits of the channels' records, lanes, energy
windows, gain results and divider change in under 5% of the cycles, and the
top's copies of the configuration, the saved baselines and the counters'
snapshots change only on a register write, a save or a restore. The
datapath registers without an enable (samples, CFD delays, residuals, sector
sums) change in 10 to 20% of the cycles per bit and stay as they are.

The SRAMs are the other large share. Each history bank is written in every
cycle (33.4 pJ a write), as the function needs. The derandomizer's two
banks read whenever unread entries exist: their read enable is 1 in 79% of
the workload's cycles, but a word is fetched in only 18%, since the top
takes a partition's stream in about one cycle in five.

Measures and estimates
~~~~~~~~~~~~~~~~~~~~~~

Stated before the first trial, from the figures above:

=====  ===========================================================  ===========  ==========
#      measure                                                      level        estimate
=====  ===========================================================  ===========  ==========
M1     clock gates on the partition's register groups that share    partition    7.0 mW
       a load enable (channel records, lanes, windows, gain,
       divider, tail, baseline; derandomizer output entries;
       configuration; window engine), about 1,500 flops whose
       enables are high in under a tenth of the cycles, at 85%
       of their flop power, less about 100 gates
M2     the partition's clock tree behind those gates idles          partition    1.5 mW
M3     the derandomizer banks read only in the cycles that fetch    partition    2.8 mW
       a word (read share of 3.7 mW, 79% to 18% of the cycles)
M4     clock gates on the top's register copies, saved baselines    top          13.5 mW
       and counter snapshots (about 2,200 flops, 15 mW)
M5     clock gates on the readout merge's head entries, the         top          2.5 mW
       buffer's data registers and the configuration and status
       bus copies
M6     the top's clock tree behind those gates idles                top          3.0 mW
=====  ===========================================================  ===========  ==========

The partition's estimate is 11.3 mW (19.7%, to 45.97 mW), the top's own is
19.0 mW (31%), and the top with four such partitions comes to about 225.5 mW
(22%). The estimates sum to more than the 15% asked. Held in reserve: gating
the sector sums while no lane is valid (the top's lanes are zero in 96% of
the cycles), gating each channel's CFD while its window is closed, and cell
sizing on paths with slack.

Release 2.0
-----------

The figures come from the sign-off power check of run 36 on release 2.0's
layouts (``make signoff`` in a clean clone of ``78780ec``, the sign-off
runs ``l0tp_partition`` and ``l0tp``).

==========================  ==============  ==============  ==============  ==============
figure (mW)                 partition 1.3   partition 2.0   top 1.3         top 2.0
==========================  ==============  ==============  ==============  ==============
total                       57.272          44.352          289.718         212.913
internal                    47.378          35.501          50.231          27.839
switching                   9.887           8.843           10.391          7.657
leakage                     0.007           0.008           0.008           0.009
clock                       8.457           7.728           13.496          9.288
sequential                  21.594          14.254          35.192          13.959
combinational               5.881           5.851           3.242           3.544
macro                       21.341          16.519          237.787         186.122
==========================  ==============  ==============  ==============  ==============

The per-instance tables of the same runs, summed by unit as above:

===================================  ========  ========  ========
partition unit                       1.3 (mW)  2.0 (mW)  change
===================================  ========  ========  ========
history SRAMs                           15.80     15.80     +0.00
clock tree and gates                     8.14      6.32     -1.82
unnamed logic and buffers                6.19      7.26     +1.07
derandomizer SRAMs                       5.54      0.72     -4.82
channel lane and record registers        4.33      2.61     -1.72
channel CFD                              2.98      2.98     +0.00
derandomizer registers                   2.60      1.45     -1.15
channel baseline                         2.31      2.29     -0.02
channel energy window                    1.85      1.20     -0.65
channel tail                             1.74      1.38     -0.36
channel CFD fine divider                 1.42      0.49     -0.93
configuration                            1.19      0.10     -1.09
channel gain                             0.71      0.25     -0.46
status                                   0.67      0.29     -0.38
window engine and record arbiter         0.66      0.13     -0.53
history registers                        0.64      0.58     -0.06
timestamp copy                           0.21      0.22     +0.01
memory BIST                              0.19      0.20     +0.01
spare cells                              0.10      0.08     -0.02
total                                   57.27     44.35    -12.92
===================================  ========  ========  ========

=======================================================  ========  ========  ========
top unit                                                 1.3 (mW)  2.0 (mW)  change
=======================================================  ========  ========  ========
registers (configuration copies, counters, interface)       14.06      1.94    -12.12
clock tree and gates                                        12.76      8.00     -4.76
sector sums                                                  9.60      3.45     -6.15
readout SRAMs                                                8.70      8.71     +0.01
readout registers (merge, accept queue, buffer, BIST)        6.37      6.39     +0.02
unnamed logic and buffers                                    3.49      4.43     +0.94
saved baselines                                              3.03      0.00     -3.03
configuration and status buses                               1.16      1.16     +0.00
timestamp                                                    0.33      0.32     -0.01
register interface                                           0.33      0.33     +0.00
clamps and port buffers                                      0.25      0.26     +0.01
partitions (four)                                            0.23      0.22     -0.01
sequencer and resets                                         0.21      0.21     +0.00
spare cells                                                  0.11      0.08     -0.03
total                                                       60.63     35.51    -25.12
=======================================================  ========  ========  ========

Each measure against its estimate:

=====  =============================================  ===========  ==========
#      measure                                        estimate     measured
=====  =============================================  ===========  ==========
M1     partition register groups on clock gates       7.0 mW       7.4 mW
M2     partition clock tree behind the gates          1.5 mW       1.8 mW
M3     derandomizer reads only to fetch               2.8 mW       4.8 mW
M4     top register copies on clock gates             13.5 mW      15.2 mW
M5     top readout, bus copies, sector pipeline       2.5 mW       6.1 mW
M6     top clock tree behind the gates                3.0 mW       4.8 mW
=====  =============================================  ===========  ==========

The unnamed logic and buffers of the partition changed by +1.07 mW: the load-enable multiplexers went, and the tree stage's 0.3 ns setup margin added repair buffers. M3's estimate split each bank's power between writes and reads by the Liberty energies of a write; the measured saving is larger.

Attempts that did not hold: the copies of the configuration bus and status
address beside the partitions ran on one gate each in the first top, so a
gated net spanned the die and the partitions' pins differed from release
1.3 in unused cycles; they are back on the free clock (about 1.1 mW given
up). The register interface's four gates on ``axil_clk`` were taken out,
since the checker could not relate them and the read data drives a port
(about 0.1 mW). The readout buffer's word and write data registers were
tried by the register file's author and dropped at a measured enable duty
of 0.72. Of the reserve measures, the sector pipeline's gates were taken
into M5 (each stage enabled while its input or its value is non-zero); the
CFD while the window is closed and cell sizing were not needed.
