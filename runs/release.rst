Release 2.5
===========

Release 2.5 is commit ``cd16647``: release 2.4 with the register file's
wait on the save mended (a partition status read held by the save is
answered only after the last saved word has loaded) and the top laid out
anew, its ECO repairing setup to 0.13 ns (``runs/mends25.rst``). The
partition is release 2.4's. It is not signed off: both levels give
SIGNOFF PASS in a clean checkout, and every project check passes but the
partition's utilization (64.7% of its rows against 62% to 64%), which
stays listed in ``signoff/pending``.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``cd16647`` (run 60), on this machine (126 minutes and 2.3 minutes). The
sign-off command's ``lock`` is not applicable in a clone outside the
project's folder; CI's ``signoff lock`` step passes in the project's own
checkout. The run's ``netsim-bad`` line rests on four real rejections:
two of its six runs stopped before their verdict, which the target then
took for a rejection (``runs/mends25.rst``, Release run). The target
mended after the release commit rejects all six.

.. code-block:: text

   === layout of both levels: pass (356 s)
   SIGNOFF PASS l0tp_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 30 passed; not applicable: lock, frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   flat timing: 9 passed, 0 failed
   drc cuts l0tp_partition: PASS, no marker on the 20 SRAM edge bands but the kit's own
   drc cuts l0tp: PASS, no marker on the 88 SRAM edge bands but the kit's own
   ir rails: PASS
   clock report: FAIL, 1 of 48 figures: l0tp_partition utilization
   read-back isolation paths: PASS, all 896 partition outputs reach their clamps directly
   saves-bad: save_reads at 6 channels rejected for MASKED answered from the save before, 4 mismatches
   saves-bad: save_reads at 8 channels rejected for MASKED answered from the save before, 4 mismatches
   signoff: 36 passed, 0 failed, 1 open
   read-back: 28 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit cd166472553ddac038a7a3f22a796f0d75f9c0ac
   handoff-bad: isolation read-back rejected the missing control and the inverted sense

Against release 2.4
-------------------

=====================================  ===================  ===================
figure                                 release 2.4          release 2.5
=====================================  ===================  ===================
partition routed cells (um2)           538,552              538,552
partition utilization                  64.7% (missed)       64.7% (missed)
top routed cells (um2)                 625,621              628,728
top utilization                        67.2%                67.5%
partition setup, slow (ns)             +0.129               +0.129
partition hold, fast (ns)              +0.089               +0.089
top setup, slow (ns)                   +0.139               +0.163
top hold, fast (ns)                    +0.079               +0.088
flat timing, setup and hold (ns)       +0.079, +0.052       +0.090, +0.056
top slow clk skew (ns)                 0.374                0.327
power, partition (mW)                  43.15                43.15
power, top with partitions (mW)        207.29               206.75
summed IR at 1.25 times, VDD_CH (%)    0.651                0.651
summed IR at 1.25 times, VSS (%)       1.026                1.028
summed IR at 1.25 times, VDD_AON (%)   0.290                0.287
coverage, top (lines, branches)        98.48%, 97.87%       98.48%, 97.87%
mutants caught, top (all, control)     28 of 30, 17 of 20   28 of 30, 17 of 20
=====================================  ===================  ===================

The top's cell area and the summed VSS drop are the two figures that
release 2.5 does not hold at release 2.4's, both from the top's new
placement. A step that sizes down cells on paths with setup slack to
spare resized none.

Not run: ``signoff run --release`` on the two levels; the release stands
on the clean-checkout run above.

Open in release 2.5
-------------------

* The partition's utilization, as in release 2.4 (below), listed as
  ``partition_utilization``.
* The top's cell area is 0.5% over release 2.4's (utilization 67.5%
  against 67.2%, within the window's 68%), and the summed VSS drop 0.002
  points over.
* ``save_reads`` reads with fixed timing (``power_off_ack`` 65 cycles
  after each request, the held read taken 18 cycles before it). DROPPED is
  0 at every power-off of the run, so a stale DROPPED could not show. A
  LOST read is not held by the save: one answered in the save before the
  occupancy is added returns the count without that power-off's words.
* Release 2.4's other open items below stand.

Release 2.4
===========

Release 2.4 is commit ``967d25a``: the record buffering mended again (a
copy makes no pause while an accept waits behind two requests, and at most
108), the partition's SRAM pairs parted by 2.0 um, and both levels laid
out anew on the same outline (``runs/mends24.rst``). It is not signed off:
both levels give SIGNOFF PASS in a clean checkout, and every project check
passes but one, the partition's utilization (64.7% of its rows against 62%
to 64%), which is now listed in ``signoff/pending``.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``967d25a`` (run 57), on this machine (135 minutes, with a CI run beside
it for the first 65, and 2.0 minutes). The sign-off command's ``lock`` is
not applicable in a clone outside the project's folder; CI's ``signoff
lock`` step passes in the project's own checkout. The clock report's bad
input failed only because its expected verdict did not allow the
partition's utilization miss; it now allows exactly that miss while
``signoff/pending`` lists it, and rejects the bad layout on the same
files (``clock-report-bad: rejected for the skew of
g_channel[0].u_channel.corrected[0]$_DFF_PN0_/CLK at both corners``), and
the listed miss then counts open.

.. code-block:: text

   === layout of both levels: pass (360 s)
   SIGNOFF PASS l0tp_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 30 passed; not applicable: lock, frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   flat timing: 9 passed, 0 failed
   drc cuts l0tp_partition: PASS, no marker on the 20 SRAM edge bands but the kit's own
   drc cuts l0tp: 48 markers that the SRAM gives alone, at the same place in its own layout, listed apart as the kit's (metal1_pin_Offgrid 48)
   drc cuts l0tp: PASS, no marker on the 88 SRAM edge bands but the kit's own
   ir rails: PASS
   47 of 48 figures passed
   clock report: FAIL, 1 of 48 figures: l0tp_partition utilization
   read-back isolation paths: PASS, all 896 partition outputs reach their clamps directly
   drc-cuts-bad: rejected for NW.b and M2.b where the two SRAMs abut
   clock report: FAIL, 3 of 17 figures: l0tp_partition utilization, l0tp_partition slow clk skew, l0tp_partition fast clk skew
   clock-report-bad: not rejected for the expected register
   mends-bad: 6 rejected, 0 not rejected
   records-bad: accepts rejected for records lost beside young copies, 184 mismatches
   failed: utilization, insertion delay and skew
   failed: clock report on a bad layout
   signoff: 34 passed, 2 failed, 0 open
   read-back: 28 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 967d25a4d9208e0c55790e30a24cd4eaefb83344
   handoff-bad: isolation read-back rejected the missing control and the inverted sense

Against release 2.3
-------------------

=====================================  ===================  ===================
figure                                 release 2.3          release 2.4
=====================================  ===================  ===================
partition routed cells (um2)           530,830              538,552
partition utilization                  63.2%                64.7% (missed)
top routed cells (um2)                 631,068              625,621
top utilization                        67.8%                67.2%
partition setup, slow (ns)             +0.185               +0.129
partition hold, fast (ns)              +0.076               +0.089
top setup, slow (ns)                   +0.161               +0.139
top hold, fast (ns)                    +0.088               +0.079
flat timing, setup and hold (ns)       +0.083, +0.049       +0.079, +0.052
top slow clk skew (ns)                 0.402                0.374
power, partition (mW)                  43.48                43.15
power, top with partitions (mW)        208.28               207.29
summed IR at 1.25 times, VDD_CH (%)    0.635                0.651
summed IR at 1.25 times, VSS (%)       0.926                1.026
summed IR at 1.25 times, VDD_AON (%)   0.205                0.290
partition outputs clamped first        896 of 896           896 of 896
SRAM pairs                             abutted              2.0 um apart
the kit's decks at the SRAM edges      not run              no marker but the
                                                            kit's own 48
die, partition outline, taps           run 39               unchanged
=====================================  ===================  ===================

Not run: ``signoff run --release`` on the two levels; the release stands
on the clean-checkout run above.

Open in release 2.4
-------------------

* The partition's utilization is 64.7% of its rows against 62% to 64%
  (``make clock-report``). Parting the SRAM pairs moved the stack one row
  down and its 5 um halos now cut about four rows of 712 um beside it,
  which leaves 828,720 um² of rows for 536,288 um². Over the core less the
  SRAMs, without the rows cut round them, it is 61.9%. Listed as
  ``partition_utilization``.
* While an accept waits behind two requests, or once a copy has paused 108
  times, records that the write port cannot take are dropped and counted
  in DROPPED (61 to 63 records a burst of four accepts at six busy
  channels in the bench). The flag that stops the pauses also rises while
  the accept waits for the top's full queue, where no pause delays it
  (design review R1; its gate put the top over its utilization window,
  run 51).
* A copy also pauses for records that are then dropped for room (release
  2.3's R3); the gate that ends it left the partition unroutable at global
  routing (run 46).
* The bench judges each lost record against the drop rule with margins.
  The new reasons follow the old ones, and at six channels every record
  lost in the new tests falls under the older reasons first. The new tests
  run one burst a partition and the long trains on two partitions.
* The sign-off command's ``drc`` did not show the faults at abutted SRAMs.
  ``make drc-cuts`` stands in at the SRAM edges only; the rest of each die
  is checked by the sign-off ``drc`` alone. It lists apart 48 markers of
  Metal1 pin shapes off the 5 nm grid that the kit's readout SRAM gives by
  itself.
* A core reset asserted within the setup or hold time of an ``axil_clk``
  edge at which a register transfer is offered leaves it open whether that
  transfer was taken (design review Q2); no simulation here can show it.
* The drain check and the history check of the window engine run only in
  bench runs built with assertions, not in the sign-off's bench. The
  derandomizer proof keeps one data bit of each SRAM word, and the
  register-file and derandomizer proofs hold ``scan_enable`` low and BIST
  off; the writers' limit and window protocol are checked in simulation
  only.
* In three cases that the specification settles the bench accepts two
  outcomes (``doc/verification.rst``, Checks).
* The partition keeps release 1.3's 396-row outline.

Release 2.3
===========

Release 2.3 is commit ``6425637``: release 2.2's RTL with the record
buffering mended, the isolation clamps placed at the partition pins, and
both levels laid out anew on the same outline (``runs/mends23.rst``). It
is signed off: both levels give SIGNOFF PASS in a clean checkout, and every
project check passes with nothing listed open.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``6425637`` (run 48), on this machine (101 minutes, with a CI run
beside it for part of the time, and 2.1 minutes):

.. code-block:: text

   === layout of both levels: pass (461 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   48 of 48 figures passed
   clock report: PASS
   read-back isolation paths: PASS, all 896 partition outputs reach their clamps directly
   read-back isolation paths: FAIL, 1 of 896 partition outputs pass an always-on buffer before their clamp
   isolation-paths-bad: rejected for the buffer in front of the clamp of u_partition0/bist_done
   mends-bad: 6 rejected, 0 not rejected
   records-bad: accepts rejected for records lost beside young copies, 164 mismatches
   signoff: 32 passed, 0 failed, 0 open
   read-back: 28 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 6425637119140f0aec8998862dc3984b98fa8d04
   handoff-bad: isolation read-back rejected the missing control and the inverted sense

Against release 2.2
-------------------

=====================================  ===================  ===================
figure                                 release 2.2          release 2.3
=====================================  ===================  ===================
partition routed cells (um2)           529,364              530,830
partition utilization                  63.0%                63.2%
top routed cells (um2)                 625,910              631,068
top utilization                        67.2%                67.8%
partition setup, slow (ns)             +0.175               +0.185
partition hold, fast (ns)              +0.078               +0.076
top setup, slow (ns)                   +0.182               +0.161
top hold, fast (ns)                    +0.087               +0.088
flat timing, setup and hold (ns)       +0.128, +0.049       +0.083, +0.049
top slow clk skew (ns)                 0.416                0.402
power, partition (mW)                  43.14                43.48
power, top with partitions (mW)        206.76               208.28
summed IR at 1.25 times, VDD_CH (%)    0.649                0.635
summed IR at 1.25 times, VSS (%)       0.940                0.926
summed IR at 1.25 times, VDD_AON (%)   0.293                0.205
partition outputs clamped first        751 of 896           896 of 896
die, partition outline, taps           run 39               unchanged
=====================================  ===================  ===================

The worst flat setup path runs from ``u_sequencer.clamp_open[0]`` through
the clamp enables to the readout merge. With the clamps at the west
partition's pins that path crosses the die twice. After the first detailed
route of run 48 it stood at −0.791 ns, and the routed repair and the ECO
stage closed it (+0.083 ns flat). A register of ``clamp_open`` beside each
partition would shorten it.

Not run: ``signoff run --release`` on the two levels; the release stands
on the clean-checkout run above.

Open in release 2.3
-------------------

* With four to six busy channels a partition that holds two requests keeps
  ``accept_ready`` at 0 while the first copy pauses, for up to 136 cycles,
  and an accept held at the port meanwhile can age past the late limit
  (design review R1; the reviewer's bench turned 20 of 20 bursts late at
  six busy channels and age 150). The project's bench does not run it.
* A build with seven or eight channels a partition would need a cap on a
  copy's pauses (R2). A copy pauses for records that are then dropped for
  room (R3); the gate that ends it left the partition unroutable at global
  routing (run 46).
* The bench judges each lost record against the drop rule with margins,
  counts records still in the merge and readout buffers as held when it
  bounds the room, does not judge records within 2,048 cycles of a power
  event, and cannot tell release 2.3 from 2.2 at the late limit. Of the
  eight accepts of its eight-accept case, five fall inside the trains.
* A core reset asserted within the setup or hold time of an ``axil_clk``
  edge at which a register transfer is offered leaves it open whether that
  transfer was taken (design review Q2). The specification states it; no
  simulation here can show it.
* The drain check (``no_word_after_drain``) and the history check of the
  window engine run only in bench runs built with assertions
  (``make bench-limit``, ``make drain-bad``), not in the sign-off's bench.
* The derandomizer proof keeps one data bit of each SRAM word, and the
  register-file and derandomizer proofs hold ``scan_enable`` low and BIST
  off. The writers' limit and window protocol that the derandomizer proof
  assumes are checked in simulation only.
* In three cases that the specification settles the bench accepts two
  outcomes (``doc/verification.rst``, Checks).
* The partition keeps release 1.3's 396-row outline.
* The two SRAMs of each partition pair abut north edge to north edge, which
  breaks the kit's NW.b and M2.b along the abutment. The sign-off
  command's ``drc`` passed the layout; the kit's decks found both on the
  same floorplan at commit ``944b1fa`` (``runs/mends24.rst``), and were not
  run on this release's own layout.

Release 2.2
===========

Release 2.2 is commit ``19a9e81``: the RTL of release 2.1 with the mends
of six faults, the power intent's isolation controls, and both levels laid
out anew on the outline of release 2.1 (``runs/mends22.rst``).
It is signed off: both levels give SIGNOFF PASS in a clean checkout, and
every project check passes but the isolation paths, whose miss is listed
open under ``isolation_paths``.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``19a9e81`` (run 44), on this machine (102 minutes, with CI runs beside it for part
of the time, and 2.4 minutes):

.. code-block:: text

   === layout of both levels: pass (687 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   48 of 48 figures passed
   clock report: PASS
   read-back isolation: PASS, 20 names of the power intent resolved
   read-back isolation paths: FAIL, 145 of 896 partition outputs pass an always-on buffer before their clamp
   === partition outputs straight to their clamps: open, the miss is listed as isolation_paths
   mends-bad: 6 rejected, 0 not rejected
   drain-bad: rejected, Assertion failed in l0tp_tb.dut.u_readout.u_merge.u_drain_check.no_word_after_drain
   signoff: 29 passed, 0 failed, 1 open
   read-back: 28 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 19a9e81f56a00db4ac88fca7891b606a36a304ac
   handoff-bad: isolation read-back rejected the missing control and the inverted sense

Against release 2.1
-------------------

=====================================  ===================  ===================
figure                                 release 2.1          release 2.2
=====================================  ===================  ===================
partition routed cells (um2)           532,505              529,364
partition utilization                  63.4%                63.0%
top routed cells (um2)                 625,714              625,910
top utilization                        67.2%                67.2%
partition setup, slow (ns)             +0.186               +0.175
partition hold, fast (ns)              +0.118               +0.078
top setup, slow (ns)                   +0.169               +0.182
top hold, fast (ns)                    +0.090               +0.087
flat timing, setup and hold (ns)       +0.062, +0.055       +0.128, +0.049
power, partition (mW)                  44.35                43.14
power, top with partitions (mW)        212.63               206.76
summed IR at 1.25 times, VDD_CH (%)    0.661                0.649
summed IR at 1.25 times, VSS (%)       0.941                0.940
summed IR at 1.25 times, VDD_AON (%)   0.365                0.293
die, partition outline, taps           run 39               unchanged
=====================================  ===================  ===================

Not run: ``signoff run --release`` on the two levels, which release 2.1
also passed; the release stands on the clean-checkout run above.

Open in release 2.2
-------------------

* 145 of the 896 partition outputs reach their clamp through an always-on
  buffer or inverter pair that the router's repair inserted, where
  requirement 3 wants the clamp first (``make isolation-paths``, listed
  under ``isolation_paths`` in ``signoff/pending``). Release 2.1's layout
  had 136. Placing each clamp at its partition pin would mend it, with
  another layout of the top.
* A core reset asserted within the setup or hold time of an ``axil_clk``
  edge at which a register transfer is offered leaves it open whether that
  transfer was taken (design review Q2). The specification states it; no
  simulation here can show it.
* The drain check (``no_word_after_drain``) and the history check of the
  window engine run only in bench runs built with assertions
  (``make bench-limit``, ``make drain-bad``), not in the sign-off's bench.
* The derandomizer proof keeps one data bit of each SRAM word, and the
  register-file and derandomizer proofs hold ``scan_enable`` low and BIST
  off. The writers' limit and window protocol that the derandomizer proof
  assumes are checked in simulation only.
* The partition keeps release 1.3's 396-row outline.

Release 2.1
===========

Release 2.1 is commit ``be5fa15``: release 2.0's RTL, testbench, partition
layout and outline, with the top's own cells placed and routed again under
two repair settings (``runs/area.rst``). Hold repair pads only the ends
under its margin, and setup repair after the clock tree changes only the
cells of failing paths. The top's routed cells fell from 649,729 to
623,000 um2, and its utilization from 70.1% to 67.2%, inside the window of
66% to 68%. The three changes that the equivalence checker left undecided
are proved by k-induction (``make formal``). It is signed off: both levels
give SIGNOFF PASS, in a clean checkout and at the release bars, and every
project check passes with nothing listed open.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``be5fa15`` (run 39), on this machine (69 minutes, with a CI run and the
release runs of the working tree beside it for part of the time, and
1.5 minutes):

.. code-block:: text

   === layout of both levels: pass (435 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   rtl-equivalence: 4 passed, 0 failed
   flat timing: 9 passed, 0 failed
   tm2 spacing: PASS, no wide TopMetal2 line within 5 um of another along more than 50 um
   ir rails: PASS
   clock report: PASS
   bench-faults: 2 passed, 0 failed
   area classes l0tp: 623000 um2 of counted cells, scan netlist 513619 um2, x 1.213
   formal: 3 passed, 0 failed
   bench limit: 15 passed, 0 failed
   formal-bad: 4 refuted, 0 not refuted
   signoff: 30 passed, 0 failed, 0 open
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit be5fa151684ecc35ae1c47849c3c5c3140f10594

The partition's layout, timing views and abstract equal release 2.0's byte
for byte, and so does its sign-off (44.35 mW, +0.186 / +0.118 ns). The
clock report passes 48 of 48 figures: utilization 63.4% and 67.2%, growth
1.154 and 1.213 over the scan netlists.

Release bars
------------

``signoff run --release`` on both levels, each into a folder of its own,
in the working tree on layouts built from the same flow inputs (final DEF
files and netlists equal to those of the clean-checkout run byte for
byte):

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults

Against release 2.0
-------------------

=====================================  ===================  ===================
figure                                 release 2.0          release 2.1
=====================================  ===================  ===================
top routed cells (um2)                 649,729              623,000
top utilization                        70.1%                67.2%
top setup, slow (ns)                   +0.270               +0.169
top hold, fast (ns)                    +0.101               +0.090
flat timing, setup and hold (ns)       +0.062, +0.079       +0.062, +0.055
power, top with partitions (mW)        212.91               212.63
summed IR at 1.25 times, VDD_CH (%)    0.661                0.661
summed IR at 1.25 times, VSS (%)       0.941                0.941
summed IR at 1.25 times, VDD_AON (%)   0.333                0.365
top wire length (um)                   3,058,520            3,022,843
top clk skew, slow (ns)                0.411                0.410
partition, die, pins, taps             run 36               unchanged
=====================================  ===================  ===================

The top's setup slack went to the setup repair that now changes only the
cells of failing paths. Its worst path at sign-off now runs from
``u_partition0``'s ``stream_data[10]`` output to the readout merge's head
register (+0.169 ns, functional mode, slow corner). The hold slack went to the ends that
hold repair no longer pads above its margin: the worst flat hold path is a
scan hop in the register file, at the fast corner. VDD_AON's summed drop
rose by 0.03 points although the top draws 0.29 mW less, since its worst
load moved within the strip.

Open in release 2.1
-------------------

* The derandomizer proof keeps one data bit of each SRAM word. The argument
  that one bit serves (the derandomizer never branches on stored data) is
  written in ``flow/formal/README.rst`` but not checked by the tool.
* The register-file and derandomizer proofs hold ``scan_enable`` low and
  the derandomizer's BIST off. The ``scan_enable`` wires that the gates
  add at the top are outside the proofs, which run on the modules.
* The derandomizer proof assumes the writers' limit of 256 entries, which
  the RTL does not prove. ``make bench-limit`` checks it in all 15 bench
  runs, and ``make bench-limit-bad`` shows the check failing at a limit of
  150.
* The partition keeps release 1.3's 396-row outline (release 2.0).

Release 2.0
===========

Release 2.0 is commit ``78780ec``: both levels laid out anew from the
clock-gated RTL, which holds the changes of releases 1.2 and 1.3
(``runs/revision20.rst``, ``runs/power.rst``). The sign-off command gives
SIGNOFF PASS at both levels, in a clean checkout and at the release bars,
with the power goals met. One project check misses: the top's utilization
is 70.1% against its window of 66% to 68%: its routed cells grew 1.265
times over the scan netlist where the north strip is sized for 1.207, and
the frozen die-area goal (6,943,500 um2, at most 84 north rows) leaves no
room for the 86 rows that would take it back to 67%. Release 2.0 is
therefore not signed off, and release 1.3 stays the last signed-off
release. The miss stands in ``signoff/pending`` under the project's own key
``top_utilization``.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``78780ec``, on this machine (108 minutes, with the release runs of the
working tree beside it for about 35 of them, and 2.5 minutes):

.. code-block:: text

   === layout of both levels: pass (777 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults
   route check: 2 passed, 0 failed
   equivalence: 2 passed, 0 failed
   rtl-equivalence: 4 passed, 0 failed
   flat timing: 9 passed, 0 failed
   tm2 spacing: PASS, no wide TopMetal2 line within 5 um of another along more than 50 um
   ir rails: PASS
   clock report: FAIL, 1 of 48 figures: l0tp utilization
   bench-faults: 2 passed, 0 failed
   signoff: 23 passed, 1 failed
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 78780ec9180e6f32afd0a2b5f788b3f9d11661c0

Release bars
------------

``signoff run --release`` on both levels, in the working tree on layouts
built from the same flow inputs (commit ``184a215``, which differs from
``78780ec`` only in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.3
===========

Release 1.3 is commit ``58c5db0``: the partition of releases 1.0 to 1.2,
and the top of release 1.2 with ECO 2 (``runs/eco2.rst``), which holds
``primitive_valid`` at 0 in every cycle whose primitive could lack a
masked window's energy. It is signed off: both levels give SIGNOFF PASS,
in a clean checkout and at the release bars, and every project check
passes.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``58c5db0``, on this machine (156 minutes, with a CI run beside it
for 19 of them, and 2.5 minutes):

.. code-block:: text

   === layout of both levels and both ECOs: pass (1032 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp_eco2: 32 passed; not applicable: rebuilt, faults
   route check: 4 passed, 0 failed
   equivalence: 4 passed, 0 failed
   gds xor: PASS
   gds xor: PASS
   eco_mutants: PASS, 43 of 43 mutants caught, 4 equivalent, 0 errors, reference passes 12 runs, 23.2 min
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   clock report: PASS
   netsim-power: pass
   eco2-mutants-bad: rejected, mutants survive the bench that judges no valid
   eco2-bench-bad: rejected the release 1.2 RTL and the release 1.2 model for primitive_valid
   signoff: 27 passed, 0 failed
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 58c5db0fb4be4cc7726721022a2193e4f332decc

The partition's run took 26 minutes and the top's 51, most of it the DRC
deck (3,035 s). The ECO's goals read cells added, removed and moved 0 and
nets rerouted 66 (at most 250), and its frozen items show 0 changes. The
top's mutant draw catches 26 of 30 (the bar) and 20 of 20.

Release bars
------------

``signoff run --release``, each level into a folder of its own, in the
working tree at ``58c5db0`` (15 and 24 minutes). Its final DEF files and
netlists, the ECO's reference netlist among them, equal those of the
clean-checkout run byte for byte:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS l0tp_eco2: 32 passed; not applicable: rebuilt, faults

Against release 1.2
-------------------

=====================================  ===================  ===================
figure                                 release 1.2          release 1.3
=====================================  ===================  ===================
top setup, slow (ns)                   +0.1367              +0.1366
top hold, fast (ns)                    +0.118               +0.118
flat timing, setup and hold (ns)       +0.112, +0.030       +0.112, +0.030
summed IR at 1.25 times, VDD_CH (%)    0.817                0.817
summed IR at 1.25 times, VSS (%)       1.217                1.217
summed IR at 1.25 times, VDD_AON (%)   0.357                0.357
top wire length (um)                   2,934,540            2,940,655
top clk skew, slow (ns)                0.360                0.358
top mutant draw, all modules           25 of 30             26 of 30
cells, die, pins                       run 33               unchanged
=====================================  ===================  ===================

The 0.0001 ns of setup went to the multiplexer before ECO 1's output
register and the loads on the reset and ``hit_mask`` trees. The mutant
draw is made from the design, so it changed with ECO 2, and the
twice-patched bench catches the bar.

Release 1.2
===========

Release 1.2 is commit ``ce5617b``: the partition of releases 1.0
and 1.1, and the top of release 1.1 with ECO 1 (``runs/eco1.rst``), which
holds ``primitive_valid`` at 0 while the primitive uses clamped lanes. It is
not signed off: the partition gives SIGNOFF PASS, and the ECO's top passes
every check of the sign-off command, its frozen table included, but the
mutant draw, 25 of 30 against 26 (``signoff/pending``,
``l0tp_eco1:mutants``). Every project check passes.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``ce5617b``, on this machine (150 minutes, with a CI run and the release
runs below beside it for part of the time, and 2 minutes):

.. code-block:: text

   === layout of both levels and ECO 1: pass (594 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN l0tp_eco1 (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults
   route check: 3 passed, 0 failed
   equivalence: 3 passed, 0 failed
   gds xor: PASS
   eco_mutants: PASS, 57 of 57 mutants caught, 5 equivalent, 0 errors, reference passes 12 runs, 26.3 min
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   clock report: PASS
   netsim-power: pass
   === ECO 1 mutants on a bad bench: FAIL (1146 s)
   signoff: 23 passed, 2 failed
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit ce5617bb9ee0d9f1e792aa7e9e2c4cc2a0cf5cb3

The two failed items are the ECO's verdict, which is OPEN and not PASS,
and the bad input of the ECO's mutant run. That bad bench, made by
``tests/cases/make_bad_eco_bench.py`` at the release commit, told the bench
to accept either value of the valid by returning "either" from the
expectation, which the final bench keeps in a queue until the time base is
known, so every run of the reference hung; the step was stopped after 19
minutes. The bad input was seen to fail once as intended on an earlier
bench, but not on the released one. The commit after the release makes the
bad bench skip the judgement of the valid instead, and ``make
eco1-mutants-bad`` then rejects it as intended (``survived: G01, G02``,
``3 of 5 mutants caught``, 4.5 minutes on the layouts of ``ce5617b``). No
design, layout or check of the release changed. Every figure equals that of
the trial runs on the same layouts.

Release bars
------------

``signoff run --release``, each level into a folder of its own, in a
clone built at ``06782a5`` and then moved to ``ce5617b``, which changes
only ``runs/signoff.csv`` and the tools guide. Its final DEF files and the
ECO's reference netlist equal those of the clean-checkout run byte for
byte (10 and 16 minutes):

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 869 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL l0tp_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

At a release no item may stand open, so the ECO's mutant draw fails there.
Every other check of both levels passes the release bars, the frozen
table and the goals of the ECO among them.

Against release 1.1
-------------------

=====================================  ===================  ===================
figure                                 release 1.1          release 1.2
=====================================  ===================  ===================
top setup, slow (ns)                   +0.138               +0.137
top hold, fast (ns)                    +0.118               +0.118
flat timing, setup and hold (ns)       +0.112, +0.030       +0.112, +0.030
summed IR at 1.25 times, VDD_CH (%)    0.817                0.817
summed IR at 1.25 times, VSS (%)       1.217                1.217
summed IR at 1.25 times, VDD_AON (%)   0.357                0.357
top wire length (um)                   2,929,880            2,934,540
top clk skew, slow (ns)                0.360                0.360
cells, die, pins                       run 33               unchanged
=====================================  ===================  ===================

The 0.001 ns of setup went to the loads that the ECO hangs on the clamp
enables and the reset tree, and to the neighbours that the router
re-laid.

Release 1.1
===========

Release 1.1 is commit ``2b8145d``, the layouts of run 33. It sizes the top's
north strip from its routed cells and measures utilization one way at both
levels (floorplan description, Utilization). The die shrinks from
3,741.12 x 1,855.98 um (6,943,352 um2) to 3,741.12 x 1,844.64 um
(6,901,020 um2). The partition's layout is that of release 1.0. It is not
signed off: the partition gives SIGNOFF PASS, and the top passes every check
of the sign-off command but its mutant draw, 25 of 30 against 26
(``signoff/pending``, ``l0tp:mutants``). Every project check passes.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``2b8145d``, on this machine (79 minutes, with a CI run of the same commit
beside it for the first 22, and 2 minutes):

.. code-block:: text

   === layout of both levels: pass (368 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN l0tp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   clock report: PASS
   netsim-bist: pass
   netsim-power: pass
   bench-faults: 2 passed, 0 failed
   signoff: 19 passed, 1 failed
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 2b8145d6a0f1288e776c687d5e3299f09a7a68ce

The one failed item of ``make signoff`` is the top's verdict, which is OPEN
and not PASS. Every figure equals that of the clean-clone run of
``82e401b`` (run 33), whose layouts this commit rebuilds.

Release bars
------------

``signoff run --release`` on the same layouts, each level into a folder of
its own:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 721 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL l0tp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release no item may stand open, so the top's mutant draw fails there.
Every other check of both levels passes the release bars.

Against release 1.0
-------------------

=====================================  ===================  ===================
figure                                 release 1.0          release 1.1
=====================================  ===================  ===================
die                                    6,943,352 um2        6,901,020 um2
top north strip                        85 rows, 321.30 um   82 rows, 309.96 um
top south strip rows                   7                    3
utilization, partition and top         62.6%, 60.8%         62.6%, 66.9%
top setup and hold at sign-off         +0.142, +0.118 ns    +0.138, +0.118 ns
flat setup and hold                    +0.080, +0.030 ns    +0.112, +0.030 ns
top clk skew, slow corner              0.443 ns             0.360 ns
summed IR, VDD_CH, VSS, VDD_AON        0.817, 1.233,        0.817, 1.217,
                                       0.361%               0.357%
edges over capacity, global route      33                   105
=====================================  ===================  ===================

Utilization of release 1.0 is given here by the definition of release 1.1.
The top's setup margin at sign-off fell by 0.004 ns, which bought the
smaller die and the top's utilization window. The flat setup margin rose by
0.032 ns, and flat hold is the partition's own path, as before.

A whole ``signoff run --record`` of run 33 was started first and stopped
after its DRC decks ran about ten times slower than in the clean clone.
The figures were then recorded with ``--only
placement,routing,power,slack``, the checks whose figures the outline
moved.

Exit criteria
-------------

On the final netlists of the same run:

- memory BIST passes on all 22 SRAMs (``bist: 2769 cycles, 0 errors``);
- the four-state power-down and power-up simulation passes with every
  partition output unknown while off (896 of 896 clamp inputs unknown, 0 of
  5,496 always-on flops unknown, 5,833 primitives equal to the model);
- the static drop of each rail at 1.25 times the workload power is within
  2%, each level and summed: VDD_CH 0.817%, VSS 1.217%, VDD_AON 0.357%
  (``make ir-rails``).

What is open
------------

- ``l0tp:mutants``: 25 of 30 in the all-modules draw against a bar of 26.
  Survivors 1 and 30 need a fault inside the design, which the bench rules
  forbid, and ``make bench-faults`` catches both under the fault harness.
  Survivors 4, 18 and 31 are registers left without reset, which the
  command's proof did not show equivalent (doc/verification.rst, Mutants).
  The testbench is frozen at release 1.0.
- Weakness: the top's north strip's own rows are 69.4% full and its three
  south rows 14%, so the level's 66.9% rests partly on the sparse south
  rows (design review, T1). The 84-row outline that kept the north strip
  near 67% routed at 68.6% for the level (runs, Utilization).
- Weakness: the partition's hold at the fast corner is +0.047 ns, and flat
  hold +0.030 ns, as in release 1.0.

Release 1.0
===========

Release 1.0 is commit ``7872d55``, the layouts of run 32. It is not signed
off: the partition gives SIGNOFF PASS, and the top passes every check of the
sign-off command but its mutant draw, 25 of 30 against 26
(``signoff/pending``, ``l0tp:mutants``). Of the
project's own checks, only the clock report misses, on the top's
utilization.

Clean-checkout run
------------------

``make signoff`` and then ``make handoff`` in a clean clone of
``7872d55``, on this machine (71 and 2 minutes):

.. code-block:: text

   === layout of both levels: pass (419 s)
   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN l0tp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   flat timing: 9 passed, 0 failed
   ir rails: PASS
   clock report: FAIL, 2 of 52 figures: l0tp utilization, floorplan's free area, l0tp synthesis projection
   netsim-bist: pass
   netsim-power: pass
   bench-faults: 2 passed, 0 failed
   signoff: 18 passed, 2 failed
   read-back: 27 passed, 0 failed, log in build/handoff/readback.log
   handoff manifest: 39 views, commit 7872d5557e61b31ed9736f23a252fa8cae4068d2

The two failed items of ``make signoff`` are the top's verdict, which is
OPEN and not PASS, and the clock report. Every figure equals that of the
clean-clone run of ``ebe4f00`` (run 32), whose layouts this commit
rebuilds: only the record of figures and the documents changed between
them.

Release bars
------------

``signoff run --release`` on the same layouts, each level into a folder of
its own:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 919 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL l0tp (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release no item may stand open, so the top's mutant draw fails there.
Every other check of both levels passes the release bars.

Exit criteria
-------------

On the final netlists of the same run:

- memory BIST passes on all 22 SRAMs (``bist: 2769 cycles, 0 errors``);
- the four-state power-down and power-up simulation passes with every
  partition output unknown while off (896 of 896 clamp inputs unknown, 0 of
  5,496 always-on flops unknown, 5,833 primitives equal to the model);
- the static drop of each rail at 1.25 times the workload power is within
  2%, each level and summed: VDD_CH 0.817%, VSS 1.233%, VDD_AON 0.361%
  (``make ir-rails``).

What is open
------------

- ``l0tp:mutants``: 25 of 30 in the all-modules draw against a bar of 26.
  Survivors 1 and 30 need a fault inside the design, which the bench rules
  forbid, and ``make bench-faults`` catches both under the fault harness.
  Survivors 4, 18 and 31 are registers left without reset, which the
  command's proof did not show equivalent (doc/verification.rst, Mutants).
- ``clock_report``: the top's north strip is at 63.9% of the floorplan's
  free area (64.2% without the halos) against 64% to 68%, and its synthesis
  projection at 62.3%; three trials of other outlines are in
  ``utilization.rst``.
