Verification
============

``l0tp`` is verified at its ports by a self-checking testbench, ``l0tp_tb``.
The bench drives the ADC samples, Level-0 accepts, the readout ready, the
power handshake and the register interface, and compares every primitive and
every readout word with a reference model. The model was written from the
Tetbury-L0TP specification and interface description alone and shares only
the package ``l0tp_pkg`` with the RTL, so it follows the channel count of the
package.

Files
-----

=============================  ============================================================
file                           content
=============================  ============================================================
``tb/l0tp_tb.sv``              bench top: clocks, drivers, checks and the runs
``tb/l0tp_model_pkg.sv``       reference model, register map, power timeline and the
                               scoreboards for records and readout packets
``tb/l0tp_stimulus_pkg.sv``    detector pulse shapes and the sample source
``tb/l0tp_fault_tb.sv``        fault harness around the bench, for the two runs that need
                               a fault inside the design
``tb/cells/sg13g2_cells.sv``   behavioural models of the kit cells that the RTL
                               instantiates, for the project's own simulations only
``tb/bench.f``                 file list for both simulators, SRAM models from the PDK
=============================  ============================================================

Reference model
---------------

The model runs one step per ``clk`` cycle on the samples that the bench
presents. Each channel forms the tail from the stored shape, the corrected
sample, the residual and the compare against the level of the previous
cycle. It keeps the run counter with its baseline-step rule, updates the
baseline, opens windows with their hold-off, sums the window energy, applies
gain and saturation, finds the constant-fraction crossing with its fine time
and hit time, and hands the pulse over to the tail after the hold-off. A
window's lane is placed 18 cycles after its first sample with the
coincidence time read at that moment, so it reaches the primitives 24 cycles
after that sample. The model then forms the pair and sector sums, the two
threshold compares and the hit bits.

The history is the bench's own record of every sample presented. When an
accept is taken, the model packs the 16 rows of each partition into 24 words
as the specification gives them, and derives the window status from the age
and from the power sequence seen at the ports.

The channel model was checked against hand-computed cases (a pulse with and
without a tail, saturation, a pedestal step through the run counter, a
negative energy) and against a second implementation on 40 random sample
streams with pileup, pedestal steps and random settings.

The model masks the windows of samples from one cycle after a power-off
request, as the channel does (design review, F12). Until release 1.3 it
masked them from four cycles after the request, which no run exposed
because no run had a pulse in those three cycles.

Timing of the bench
-------------------

The ``clk`` period comes from ``+period_ns``. ``axil_clk`` has twice that
period, and its rising edges fall on rising edges of ``clk``. The bench
drives every input at the falling edge of ``clk`` and reads every output
there, so a sample presented in cycle *n* is taken by the edge that ends
cycle *n*. Register transfers are driven at the falling ``clk`` edge in the
first half of each ``axil_clk`` cycle. The timestamp origin is learnt from
``primitive_timestamp`` once the core reset has ended and is then checked in
every cycle.

Model and partition restarts
----------------------------

The model does not follow a partition through its power-up: it stops its
channels when ``power_off_ack`` rises and starts them again only at a quiet
point after the clamps open. Every channel
is then held at a constant pedestal *p*, ``BASELINE`` is written with 64 *p*,
which the baseline update leaves unchanged, and the model starts each channel
from B = 64 *p*, L = *p* + θ, no window, no tail and a run counter of 0.
After a core reset the pedestal is 0, which the restored default baseline
already matches, so no write is needed. Until the restart the model expects
zero lanes and no records, and the bench sends no pulses.

Register writes reach the model's working copy 16 cycles after the write
response. The runs keep new windows out of that interval, except where a
window is open on purpose when ``PIPELINE`` is written.

Checks
------

=====================  ====================================================================
item                   check
=====================  ====================================================================
primitives             In every cycle with ``primitive_valid`` the low, high and hit bits
                       equal the model's. ``primitive_timestamp`` is checked in every
                       cycle, and ``primitive_valid`` by the rule under Primitive valid.
window packets         Packets come in the order of the accepts, and the header, T, the
                       four statuses and all 96 words are checked. Words are zero unless
                       the status is ok.
hit records            Records are matched per partition as a multiset, and the records of
                       one channel must come in time order. Packet headers, counts and
                       ``readout_tlast`` are checked too.
record count           Records that the model made but that never came out must equal
                       DROPPED plus LOST of their partition.
record drop rule       A record that never came out must have been ready while the
                       derandomizer could lack room (its records and reserved windows
                       bounded from above, with 8 entries of margin), or 195 to 275
                       cycles after the first sample of an accepted window, where a
                       copy may have used its pauses, or within 16 cycles after an
                       accept waited on the port while a partition could hold two
                       requests, or, above six channels a partition, beside a copy that
                       could be at its pause limit (to 16 cycles after its latest end).
                       The reasons are tried in that order, so a loss is counted under
                       the first that allows it. Records within 2,048 cycles of a power
                       event are not judged.
accept waits           In ``accept_bursts`` and ``long_trains`` every accept is taken
                       within 29 cycles of the cycle it is first presented in.
MASKED and ACCEPTS     They must equal the model's masked windows, those opened up to the
                       window stop of the save, and the accepts taken.
reads through a save   In ``save_reads`` a MASKED, DROPPED or BASELINE read answered
                       after ``power_off_ack`` rose must return the value saved at that
                       power-off, and one answered before it the live value (MASKED
                       within the model's windows up to 28 cycles before the address).
readout stream         A word offered on ``readout_tdata`` stays unchanged until it is taken.
accept handshake       ``accept_ready`` is 0 in the three cycles after an accept.
resets                 While ``rst_n`` is low, ``accept_ready``, ``readout_tvalid`` and
                       ``primitive_valid`` are 0 and ``power_off_ack`` is 1. While
                       ``axil_rst_n`` is low, no register handshake is offered. The
                       register readies are 0 a quarter cycle after ``rst_n`` falls and at
                       every ``axil_clk`` edge during the core reset.
power sequence         ``power_off_ack`` rises within 1,100 cycles of the request, and the
                       clamps open within 2,000 cycles of its fall. STATUS shows the
                       sequencer states in order, and counters and baselines are read
                       back while the partitions are off.
quiet power-off        With nothing pending, ``power_off_ack`` rises within 83 cycles of
                       the request (80 after the synchronizer, which takes up to 3).
drain and accepts      An accept taken during the drain holds it until its 97-word packet
                       is stored, one word a cycle, and the save of 29 cycles follows. So
                       ``power_off_ack`` must not rise between 34 and 125 cycles after
                       such an accept. Accepts of the last 33 cycles come during the
                       save, and a drain that reached its limit is exempt.
register responses     Every access kind follows every other with no idle cycle between:
                       mapped and unmapped writes, mapped local reads (ID, STATUS,
                       THRESHOLD_LOW, PIPELINE), unmapped reads, master-copy reads
                       (CHANNEL, SHAPE) and live BASELINE reads. Each response and each
                       read value is checked.
time base              The timestamp is 0 within five cycles of the ``rst_n`` release.
=====================  ====================================================================

In the cases below the bench accepts two outcomes and reports how many
windows allowed two. The specification settles the first three: an accept
taken while ``hit_mask`` is set (cycles p + 3 to j − 1) is sent to no
partition and one taken in cycle j is copied (interface, When requests
meet); the first row written after a partition reset is the sample of cycle
q + 19 after the request falls in cycle q, or of cycle r + 18 after
``rst_n`` rises in cycle r, one later when a synchronizer takes three
cycles (specification, History, accepts and windows); and a late or early
window stays late or early whatever its rows. The bench does not tell those
outcomes apart, so a design that settled them otherwise would pass there:
this is a weakness of the bench, not a freedom of the design. In the fourth
the outcome depends on how far the merge had come when the drain ended, and
the specification leaves the merge's order and pace free. In the fifth the
model does not run the channels through the settle after the restore (Model
and partition restarts), so it bounds the masked windows instead of
counting them. In the sixth the answer turns on whether the core's response
had reached the slave's synchronizer when the reset asserted, which the
ports do not show (specification, Resets). In the last the specification
allows both outcomes (interface, When requests meet).

============================================  ===============================================
case                                          outcomes accepted
============================================  ===============================================
accept within 3 cycles of the clamps          absent, or the outcome of a running partition
opening, or up to 8 cycles after the
power-off request
window whose first row lies within 6 cycles   absent, or ok with the expected words
of the partition reset end (18 cycles after
the request falls or the core reset ends)
late or early window whose rows precede the   late or early, or absent
partition reset
window outstanding when the drain limit is    ok with the expected words, or absent, and
reached                                       then up to 25 words of it in LOST
windows while a partition restarts            up to 6 masked windows per channel and
                                              power-up in MASKED and in the record count
register access cut by a core reset           OKAY if the response was shown before the
                                              reset, SLVERR if the address was taken before
                                              the release, either afterwards with the
                                              register agreeing
register write cut by ``axil_rst_n``          the old or the new value
============================================  ===============================================

Primitive valid
---------------

The bench judges ``primitive_valid`` by the rule of the interface
description (Primitive valid). Take p as the first cycle with the request
pin at 1 and j as the first cycle with ``power_off_ack`` at 0 again.

The bench takes the clamps as closed in the cycles in which it sees
``power_off_ack`` at 1 and during a core reset, and a primitive as blind
when the clamps were closed six cycles before. It rebuilds ``hit_mask``
from the pins: set from p + 3 until ``power_off_ack`` falls, and from a
core reset to the first fall, with ``rst_n`` ignored while ``scan_mode``
is set. It steps the hold-off count and flag of the rule on that signal.
In every cycle after a core reset, valid must be 0 in a blind cycle and in
every cycle after one in which the flag is clear, and 1 otherwise once the
primitive timestamp is non-negative. Valid must also be 0 a quarter cycle
after ``rst_n`` falls.

A second check does not depend on the rule's numbers. Valid at 1 in cycle
m is a mismatch when the lanes of cycle m − 6 were captured behind closed
clamps, or when a window opened by a sample s with ``hit_mask`` set in
cycle s + 2 could put energy into it (m from s + 24 to s + 31). At the end
of each run the bench counts the falls due in cycle p + 25 and the rises
due in cycle j + 29, and valid must have fallen and risen exactly as
often.

Four runs hold the cases of the rule:

* ``power_off`` ends with windows on the samples at both edges of
  ``hit_mask``. Sample p gives its record and energy, p + 1 is counted in
  MASKED 0, j − 3 in MASKED 1, and j − 2 gives its record and energy, for
  which the model of that channel starts in the settle.
* ``power_cycle`` cuts a power-up short with a request 20 cycles before
  the clamps would open, and valid must stay 0 through it. It opens a
  window 4 cycles before the clamps open, which must be counted in MASKED 3
  and give no record, and requests power-off 10 and 25 cycles after the
  clamps open. The first keeps valid at 0 to the next power-up's j + 28,
  and the second lets it rise at j + 29 and fall at p + 25.
* ``resets`` takes a core reset 10 cycles after the clamps open and ends
  with a scan-mode section. ``scan_mode`` goes to 1 three cycles after a
  core reset, which opens the clamps at once, and is held through the
  sequencer's power-up, after which valid rises 29 cycles after
  ``power_off_ack`` falls and holds through a pulse on ``rst_n``, which
  scan mode ignores. ``scan_mode`` falls again before the bench returns to
  functional use with a full reset. Primitive data, latency, the rate and
  the readout are not checked during the section.
* ``reset_while_off`` applies the rule to a core reset while the
  partitions are off.

Runs
----

A run is chosen with ``+test=NAME``. Cycles and Verilator times are those
that the sign-off bench check measured on the bench of release 1.0, before
the runs gained the cases under Primitive valid, for seed 1 at the nominal
period with the RTL at six channels a partition. All twelve runs took 5.0 s
together. The tests of release 2.2 raised the runs to 213,394 cycles and
about 20 s, and the record test of release 2.3 the ``accepts`` run from
45,000 to 51,421 cycles (24.0 s for the twelve runs at 4 threads). The
tests of release 2.4 raised it to 59,519 cycles (22.5 s alone at -O0, 18.4
s before). The reads through the save of release 2.5 raised ``power_cycle``
to 44,397 cycles (17.7 s alone at -O0). ``save_reads``, which ends it, is
the one run that the sign-off bench does not take by its own name.

===================  ====================================================  ==========  =======  =======
run                  what it checks                                        review      cycles   seconds
===================  ====================================================  ==========  =======  =======
``workload``         Full-rate spill with pileup on every channel, an      S1          11,197   0.53
                     accept whenever ``accept_ready`` allows and the
                     readout always ready. It prints the primitive rate
                     and the latency and gives the activity for power.
``accepts``          Back-to-back accepts with the readout stalled, then   R1, S5      18,087   0.83
                     ages 16, 192, 15, 193, 17, 191, 0, −4, 600, 100 and
                     ±2⁴⁰, then random ages against random
                     back-pressure. Last, accepts at ages 192 and 191 in
                     turn, each as soon as ``accept_ready`` allows, in
                     five rounds with a hit every W + 4 samples (W = 4)
                     filling the derandomizers. A pause of 1,000 cycles
                     before each round lets the accepts of the round
                     before leave, so each round starts with two
                     accepts 4 cycles apart. Every window word is
                     checked. Then trains of two and three windows,
                     W + 4 apart, on one channel and on several
                     channels of a partition, from 8 cycles before an
                     accept to 64 after it, with every record required
                     to come out and DROPPED unchanged, and two copies
                     in a row at age 192 while every channel makes
                     records. Last, trains of 24 windows on three
                     channels of each partition in step and on all six
                     a cycle apart, against one, eight and two close
                     accepts of age 50, with every record required to
                     come out and DROPPED unchanged. Then four accepts
                     of age 150 held back to back on trains of 24
                     windows on every channel of a partition, and trains
                     of 250 windows against accepts of age 50, 100, 200
                     and 100, each accept taken within 29 cycles.
``window_length``    W written inside open windows (12 to 4, 4 to 12 and   R2          8,309    0.35
                     others, field values 0 and 15 included), C written
                     between pulses, PIPELINE written with W of 2, 3, 13
                     and 14, k of 0 and 7 and D of 0 followed by pulses,
                     and W written during a restore, with energies and
                     primitives checked. Then CHANNEL writes that change
                     only the gain, from 4 cycles before to 12 after a
                     window, whose record and lanes must carry the
                     old-gain or the new-gain energy.
``power_off``        Power-off with nothing pending, then with records     R3, S4      12,237   0.47
                     pending and the readout free, then with the readout
                     stalled for part of the drain and an accept during
                     it. Then three window packets are held against a
                     stalled readout and an accept is taken during the
                     drain, so that only the merge keeps the drain going.
                     Last, the drain limit with the readout stalled
                     throughout, outstanding accepts and masked pulses.
                     Counters are read while off. Then MASKED against
                     the windows opened up to the window stop, with
                     pulses in about 30% of the cycles on every channel,
                     and LOST at the drain limit against the records
                     never sent, with the readout ready again 200, 600
                     and 1,010 cycles after the request.
``power_cycle``      A quiet power-off, saved baselines and counters,      R7          8,885    0.37
                     accepts while off, STATUS through the power-up,
                     accepts right after the restore on both sides of the
                     partition reset, a request during a power-up and
                     accepts as the clamps open. Then a BASELINE write of
                     39,000 in every cycle from 40 before
                     ``power_off_ack`` to 6 after it: read exactly while
                     off when answered 10 or more cycles after the
                     request, otherwise as its decay. Then the
                     ``save_reads`` run, after a core reset.
``amplitudes``       Four amplitudes on a raised baseline at six phases,   R8, S3      2,963    0.14
                     with hit time and fine time equal across amplitudes,
                     and the no-crossing case at the default fraction.
``baseline_step``    Cold start from baseline 0, pedestal steps of ±200    S2          5,135    0.12
                     and of less than the threshold, and a pedestal
                     raised while the partitions are off. Windows must
                     stop within 300 cycles and pulses must still be
                     found.
``full_rate``        A hit every W + 4 samples on every channel. Accepts   S1          9,277    0.43
                     must keep being taken (no wait above 2,000 cycles)
                     while records are dropped.
``resets``           ``axil_rst_n`` alone and ``rst_n`` alone at their     none        7,095    0.30
                     minimum lengths in each of the first ten cycles of a
                     register transfer, in mid-traffic, and both
                     together. An accept and a register access follow
                     from the first cycle after each reset. A read
                     presented during a long core reset must wait for
                     its end. Then a write or a read presented 0 to 3
                     cycles before ``rst_n`` falls, in mid-cycle, with
                     ``rst_n`` low for 6 cycles (SLVERR if its address
                     was taken before, otherwise answered OKAY and done
                     after), a write whose data comes before the core
                     reset and its address after it, and ``axil_rst_n``
                     asserted between clock edges at 8 points of a
                     transfer.
``registers``        Defaults, the whole map, strobes, AW before W and W   none        18,125   0.91
                     before AW, SLVERR on unmapped and unaligned
                     addresses, writes to read-only registers and a read
                     beside a write. Every access kind then follows every
                     other, first in turn and then as a write stream and
                     a read stream side by side.
``bist``             Windows through every memory, then memory BIST of     none        4,835    0.20
                     the 22 SRAMs through BIST_CONTROL and BIST_STATUS,
                     then a core reset and windows through every memory
                     again.
``reset_while_off``  Cold start with the request low throughout, STATUS    S6          7,417    0.35
                     followed through the power-up. A power-off, then
                     ``rst_n`` alone for 4 cycles with the request
                     high: STATUS must show the sequencer back to off
                     (resetting at most before that) with the clamps
                     closed and ``power_off_ack`` high, the saved
                     counters and baselines read their defaults and an
                     accept gives four absent windows. Settings and
                     baselines written while off must be restored when
                     the request falls. Pulses and accepts follow.
``save_reads``       Five power-offs with pulses from each request on,     none        8,617    4.2 (-O0)
                     sparse and dense in turn, so that every partition
                     saves a MASKED count other than the one before.
                     From 3 cycles after the request until a whole pass
                     is answered after ``power_off_ack`` rose, MASKED of
                     each partition is read back to back, starting one
                     partition later each time, so that the save holds
                     a read of each partition once. The last power-off
                     also reads DROPPED and the baseline of a quiet
                     channel whose pedestal rose while off. It is not
                     in the sign-off bench's twelve runs but ends
                     ``power_cycle``.
===================  ====================================================  ==========  =======  =======

The review column names the findings of the design review that each run
covers. The workload prints ``FIGURE primitive_rate_mhz`` (cycles with
``primitive_valid`` per microsecond over the spill cycles in which the rule
allows it, at the ``+period_ns`` period) and ``FIGURE latency_cycles`` (the largest count from the sample that
opens a window to the first primitive that shows its hit).

Running the bench
-----------------

Run from the project root. With Verilator:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module l0tp_tb \
       -f tb/bench.f -Mdir build/bench -o l0tp_tb
   build/bench/l0tp_tb +test=workload +seed=1 +period_ns=6.4516

The four-state simulator takes the same file list, the top ``l0tp_tb`` and
the same plusargs. The Tools page (section Steps) names the simulator in use.

==================  ===============================================================
plusarg             effect
==================  ===============================================================
``+test=NAME``      run to execute (default ``workload``)
``+seed=N``         seed of the random stimulus (default 1)
``+period_ns=X``    ``clk`` period in ns (default 6.4516)
``+verbose``        print each window packet with its statuses and allowed outcomes
``+records``        print every record the model makes and every record seen
==================  ===============================================================

Each run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` after
listing its mismatches (cycle, expected and seen value). A watchdog ends a
run that stops making progress. ``+test=late_accepts`` runs the late-limit
part of ``accepts`` on its own.

Runs with a fault inside the design
-----------------------------------

Two runs need a fault that no port can cause: a failing SRAM and a
timestamp near its carries. The sign-off bench must not reach inside the
design, because the sign-off checks also run it on flattened and mutated
netlists where the RTL's hierarchy is gone. These runs therefore use the
fault harness ``l0tp_fault_tb``, which instantiates the bench and applies
the fault when the run asks for it. They are not part of the sign-off
bench, so they count for no mutant. Without the harness they fail at once.

==================  ========================================================================  =======
run                 what it checks                                                            cycles
==================  ========================================================================  =======
``bist_fault``      Windows through every memory, then BIST with read data bit 3 of            7,205
                    partition 2's first history SRAM held at 0 by the harness. BIST_STATUS
                    must name that SRAM alone (bit 12). The fault is released and BIST runs
                    again without a reset, and every fail flag must be clear. A core reset
                    and windows through every memory follow.
``timestamp_wrap``  The harness loads the counter 100 cycles before the carry into bit 34,    3,515
                    and later 100 cycles before the 48-bit wrap, with its low nine bits
                    unchanged so that the history rows and the window ages run on. The
                    primitive timestamp is checked in every cycle, TIMESTAMP_LOW is taken 3
                    cycles before each carry and TIMESTAMP_HIGH read after it, and accepts
                    at ages 8, 193, 192, 40, 16, 191, 15 and 100 from 2 cycles after the
                    carry have windows that start on both sides of it.
==================  ========================================================================  =======

You run both from the project root with Verilator:

.. code-block:: sh

   make bench-faults
   make bench-faults-bad

``make bench-faults`` builds the harness from the bench's file list into
``build/faults`` and runs each with seed 1 at the nominal period. A run
passes on ``BENCH PASS`` and a clean exit, and the target ends with
``bench-faults: N passed, N failed``. The model is compiled without
optimization, so the build takes under a minute and a run under 2 s.
``make bench-faults-bad`` is their bad input. It writes two copies of the
RTL, one with mutant 1 and one with mutant 29 of the tables under Mutants,
builds the harness on each and runs the matching run. It succeeds only
when ``bist_fault`` still finds SRAM 10 in BIST_STATUS after the fault is
released, and ``timestamp_wrap`` sees the primitive timestamp and
TIMESTAMP_HIGH fall back to 0 at the carry into bit 34.

The four-state simulator takes the same files with the top
``l0tp_fault_tb``.

Results on the RTL
------------------

The release 1.1 RTL at six channels a partition gave these results with
seed 1 and the bench of release 1.0.

===================  ==========  ======================
run                  Verilator   four-state simulator
===================  ==========  ======================
``workload``         pass        pass
``accepts``          pass        pass
``window_length``    pass        pass
``power_off``        pass        pass
``power_cycle``      pass        pass
``amplitudes``       pass        pass
``baseline_step``    pass        pass
``full_rate``        pass        pass
``resets``           pass        pass
``registers``        pass        pass
``bist``             pass        pass
``reset_while_off``  pass        pass
``late_accepts``     pass        pass
``bist_fault``       pass        pass
``timestamp_wrap``   pass        pass
===================  ==========  ======================

The workload gives a primitive rate of 155.000 MHz and a latency of 24
cycles. A power-off with nothing pending is acknowledged after 52 cycles.
With three window packets held and an accept taken during the drain, the
acknowledge comes 627 cycles after the request, once the readout has been
released and the last packet stored. At the drain limit it comes after 1,043
cycles. At the late limit, each of the five rounds starts with two accepts 4
cycles apart into full derandomizers, and all 10 windows are ok and equal
to the model's. After a core reset while off, the clamps open 182 cycles
after the request falls.

The bench does not cover the scan chains or the power grid, and no run
changes ``scan_mode``.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when some run fails or hangs. You run
it from the project root with
``signoff run signoff/l0tp.toml --only bench,mutants --out build/NAME``. It
takes about 5 minutes. The command draws from the design it is given, so
every change of the RTL gives new draws. Those below are of the release 1.1
RTL with the default seed.

==============  ====  ======================  ======================
draw            bar   first bench             release 1.0 bench
==============  ====  ======================  ======================
all modules     26    21 of 30                25 of 30
control logic   14    19 of 20                20 of 20
==============  ====  ======================  ======================

These checks were added for the survivors of the first bench:

====  ===================================================  =================  ==================================================
#     change                                               run                check that catches it
====  ===================================================  =================  ==================================================
11    CFD delay field 0 taken as 0 (acts as D = 3)         ``window_length``  records after PIPELINE with D = 0
20    partition BIST ``read_issued`` set at start          ``bist``           BIST after windows, so that the SRAM output
                                                                              registers hold data and not all ones
23    ``records_pending`` inverted in the empty flag       ``power_cycle``,   quiet power-off within 83 cycles (it took 1,043)
                                                           ``power_off``
31    ``accept_pending`` left out of the readout's idle    ``power_off``      acknowledge 41 cycles after an accept taken
                                                                              during the drain, packet not yet stored
109   response error condition inverted (control)          ``registers``      response of a write that follows a read, or of a
                                                                              read that follows a write, of the other mapping
====  ===================================================  =================  ==================================================

These five survived the release 1.0 bench. The numbers are those of the
first draw, as in the table above. The later draw lists 29 and 30 as 30 and
31.

====  ===================================================  ===============================================================
#     change                                               reason
====  ===================================================  ===============================================================
1     March ``start`` stuck at 0 in the fail flag's clear  The flag stays set only after a failing test, and no port can
      (partition 2)                                        make an SRAM fail. ``bist_fault`` catches it under the fault
                                                           harness: the second BIST still names SRAM 10.
4     ``sector_sum`` never reset                           The core reset always spans two clock edges through its
                                                           synchronizer, and the first reloads the sums from the cleared
                                                           pair registers. The thresholds also reset to their maximum,
                                                           which no sum of four energies exceeds.
18    tail ``shape_entry`` never reset                     The amplitude resets to 0, so the product is 0 until a pulse
                                                           hands over, and by then the entry has been reloaded.
29    timestamp bit 34 stuck at 0                          From the ports it shows only after 2³⁴ cycles (111 s at
                                                           155 MHz). ``timestamp_wrap`` catches it under the fault
                                                           harness: the counter falls back at the carry into bit 34.
30    power request synchronizer output never reset        Its first stage is reset, and the output takes it at the first
                                                           edge of the reset, which always spans two edges.
====  ===================================================  ===============================================================

The two harness runs were tried on copies of the RTL with mutants 1 and 29
(``make bench-faults-bad`` writes them), and both failed: ``bist_fault`` on BIST_STATUS after the
fault was released, ``timestamp_wrap`` on the primitive timestamp and the
timestamp registers from the carry on. Both runs reach inside the design,
so they cannot join the sign-off bench, and the all-modules draw of this
seed stays at 25 of 30, one short of the bar. Mutants 4 and 30 would show
only if the core reset could end without a clock edge, which takes a pulse
on ``scan_mode`` between two edges, outside every mode of the specification.

Sign-off 1.6d sets aside mutants 17 and 24 of this draw by its rule for
SRAM pins and redraws them, and still counts 25 of 30. It also takes an
extra bench of the same top, which does not count at a release. The fault
harness was tried as one (``bist_fault`` and ``timestamp_wrap``): it passed
the design and bench checks, but the mutant check builds every bench
against the flattened netlist, where ``bench.dut.u_partition2`` does not
exist, and stopped with a build error. The harness therefore stays outside
sign-off.

The sign-off command does judge the draw. It builds and runs every mutant
against the bench, and its proof finds none of the five survivors equal to
the design (``25 of 30 caught (0 others proved equivalent, 2 set aside)``).
Survivors 1 and 30 (29 in the first draw) need a fault inside the design,
which the bench rules forbid, and 4, 18 and 31 are registers left without
reset that the reset sequence reloads before they are read. The testbench
was frozen at release 1.0, so the draw stayed at 25 of 30 and stood open in
``signoff/pending``.

The twice-patched design of release 1.3 drew one mutant of the new logic
(the flag inverted where it gives the count's wait value), which the bench
caught. Its bench caught 26 of 30 in the all-modules draw, the bar, and 20
of 20 in control logic. The survivors were mutants 1, 4 and 18 of the
earlier draws and the timestamp's bit 34 stuck at 0, all explained above.

With the RTL of release 2.0 the draws are new, since they are made from the
design. The partition's mutant check passed in a sign-off run of its
clock-gated layout (2 of 2 items). The top's drew 28 of 30 caught in all
modules (2 set aside by rule) and 17 of 20 in control logic, both over
their bars (``signoff run signoff/l0tp.toml --only
lock,design,bench,coverage,mutants``). Its survivors: the March start
stuck at 0 and the timestamp's bit 34 stuck at 0, as before; a channel
number compare stuck at 1 in one baseline write decode; a sector gate's
enable with one transport term stuck at 1, which only opens the gate more
often; and a partition gate's test enable stuck at 0, which leaves a gated
register unclocked only during reset. The pending row of release 1.1 is
removed, since nothing fails under it.

Release 1.2
-----------

Release 1.2 held ``primitive_valid`` at 0 while a primitive is formed from
lanes captured behind closed clamps (interface description, Primitive
valid). It was ECO 1, a metal-only change of the routed release 1.1 top,
made from a patch to copies of the RTL and the bench of release 1.0. Its
checks were the ``eco1-`` targets of that release: the patched sources, the
mask XOR against the release 1.1 GDS, every mutant of the new logic against
the patched bench, and their bad inputs. You can build them from commit
``ce5617b``.

Release 1.3
-----------

Release 1.3 also held ``primitive_valid`` at 0 while a primitive can lack
the energy of a window that ``hit_mask`` has masked, through a hold-off
that ends 29 cycles after ``power_off_ack`` falls. It was ECO 2, made by
metal alone on the routed top of release 1.2 from a second patch applied
after the first. Its checks were the ``eco2-`` targets: the mask XOR
against the release 1.2 GDS, every mutant of the new logic against the
twice-patched bench, and that bench on the release 1.2 RTL and on a model
with the release 1.2 rule. You can build them from commit ``58c5db0``.

Release 2.0
-----------

Release 2.0 folds both patches into ``rtl/`` and ``tb/`` (commit
``30a07d8``), so the testbench in ``tb/`` is that of release 1.3 and is
locked for sign-off. The RTL then gained clock gates on the partition's
register groups and on the top's register copies, interface registers and
sector pipeline, and the derandomizer now reads its SRAMs only to fetch.
The ECO stages, their patches and their checks are gone, and the top is
built from ``rtl/`` like the partition.

Two proofs tie the RTL to release 1.3, each at both levels. At the top the
partition is a black box on both sides, taken from each tree's own ports,
so its copies are compared at their pins.

==============================  =====================================  =======================================
target                          reference                              compared RTL
==============================  =====================================  =======================================
``make rtl-equivalence-fold``   release 1.3 as signed off: ``rtl/``    the folded RTL, ``rtl/`` of ``30a07d8``
                                of ``58c5db0`` with both patches of
                                that commit applied in turn
``make rtl-equivalence-power``  the folded RTL with the changes below  ``rtl/``
                                applied
``make rtl-equivalence``        both proofs at both levels, each run
                                whatever the others gave
==============================  =====================================  =======================================

Both sources are taken from git, so your clone must hold both commits in
its history, and a shallow clone fails at once. The trees and the runs go
to ``build/rtl_equivalence``. Each proof prints ``PASS`` or ``FAIL`` with
its time, and ``make rtl-equivalence`` ends with ``rtl-equivalence: N
passed, N failed``.

The power proof reads every clock gate as an enable. The gates also pass
the clock while their reset is asserted, so that every gated register sees
an edge in reset. A synchronizer or the sequencer releases each reset just
after a clock edge, and sign-off times recovery and removal, so the proof
takes a release as settled before the edge that it follows. Without that,
a register could load at a release that coincides with an edge, which the
design never does.

The checker cannot decide three of the changes. Each is applied to the
folded RTL before the power proofs, which therefore cover every other
change, and the locked testbench and the netlist simulations cover these
three. The patches are kept in ``flow/undecided``, and Changes left to
simulation gives the reason for each.

=================================  ==================================================================
patch                              change
=================================  ==================================================================
``derandomizer_read_enable``       the derandomizer's SRAMs read only in the cycles that issue a fetch
``register_file_gates``            the clock gates of the top's register file
``sector_gates``                   the clock gates of the sector pipeline
=================================  ==================================================================

``make rtl-equivalence-bad`` runs both bad inputs and fails when both are
rejected as not equivalent, ending with ``rtl-equivalence-bad: N rejected,
N not rejected``.

=================================  ==================================================================
target                             bad input
=================================  ==================================================================
``rtl-equivalence-fold-bad``       the release 1.2 RTL (``58c5db0`` with the first patch alone)
                                   against the folded RTL at the top, which holds the hold-off that
                                   release 1.2 lacks
``rtl-equivalence-power-bad``      a copy of ``rtl/`` with the enable of its first clock gate
                                   inverted (``tests/cases/make_bad_clock_gate.py``), proved at the
                                   level that holds the gate
=================================  ==================================================================

A later metal-only change is checked with ``make masks
MASKS_BEFORE=A.gds MASKS_AFTER=B.gds``, which XORs the two GDS files layer
by layer and fails if a front-end or cell layer differs. Metal1 and Via1
are left out of those layers, because joining a spare cell's pins can add
wires and vias on them. Its bad input, ``make masks-bad``, moves one spare
scan flop of the release top's GDS 2.4 um east
(``tests/cases/make_bad_gds.py``) and must be rejected for Activ, GatPoly
and Cont.

Release 2.2
-----------

Release 2.2 mends six faults of the release 2.1 RTL (records lost during a
window copy, a mixed gain, a BASELINE write lost in the save, MASKED short
of the last windows, LOST counting words that were sent, and the register
interface against either reset) and the power intent's isolation control.
The testbench is no longer locked. Each fault has a test in the run whose
subject it shares (Runs), and ``make mends-bad`` builds the bench on
``rtl/`` of release 2.1 (commit ``3876c62``, from git) and runs the six
runs that hold the tests: each must fail with the messages of its fault and
no other mismatch, and the target ends with ``mends-bad: N rejected, N not
rejected``.

The merge must take no word once the drain has ended, or LOST misses the
words of a window section that the save cuts. Since the ports cannot show
that word, a check module (``flow/formal/l0tp_merge_drain.sv``) asserts it
and is bound into the merge in the bench runs built with assertions:
``make bench-limit`` runs it on ``rtl/``, and ``make drain-bad`` on the RTL
before the fix (commit ``f6e3337``), where ``power_off`` must stop on it.

The hand-off reads the power intent back against the delivered netlists
(``handoff.py isolation``): every name must resolve, every partition output
must reach only clamps and antenna diodes, through buffers at most, and
every clamp's enable must trace through buffers to the named control with
the parity of its sense. ``make handoff-bad`` gives it release 2.1's control
name and an inverted sense. ``make isolation-paths`` runs the same reading
on the release layout and fails on any buffer in front of a clamp.

Release 2.3
-----------

Release 2.3 mends the records that release 2.2 still dropped while a window
was copied, and the buffers that its layout put in front of 145 clamps.
``make records-bad`` builds the bench on ``rtl/`` of release 2.2 (commit
``19a9e81``) and runs ``accepts``, which must fail with the messages of the
record test (``copy under load``, ``records lost against the drop rule``)
and no other mismatch. On release 2.2 it gives 164 mismatches, for example
4 of 72 records missing at one accept on three channels in step.

``make isolation-paths`` fails on the layout of release 2.2 (run 44, 145 of
896 partition outputs through a buffer) and is an ordinary step of ``make
signoff``. Its bad input, ``make isolation-paths-bad``, copies the release
netlists with one ``sg13g2_buf_1`` put between the first clamped partition
output and its clamp (``tests/cases/make_bad_isolation.py``), and the
read-back must reject exactly that output.

The proofs of release 2.0 tie ``rtl/`` up to ``3876c62`` to release 1.3.
The mends change the function, so those proofs run at that commit and are
no longer part of ``make signoff``. The gated modules are still proved
against their ungated copies with ``make formal``.

Release 2.4
-----------

Release 2.4 stops a copy pausing for records while an accept waits on the
port behind two requests, and after 108 pauses. The ``accepts`` run holds
four accepts of age 150 back to back on trains of 24 windows on every
channel of a partition, one burst a partition (``accept_bursts``), and runs
trains of 250 windows on partitions 0 and 3 with accepts of age 50, 100,
200 (late) and 100 (``long_trains``). Every accept must be taken within 29
cycles of the cycle it is first presented in, one taken at age 192 or less
must come out ok, and DROPPED must equal the records that did not come
out. The drop-rule judge also allows a record lost beside an accept that
waits while a partition may hold two requests and, above six channels, one
lost beside a copy that may be at its pause limit. These reasons follow the
existing ones, which are as strict as before.

``make bench-eight`` copies ``rtl/`` with ``CHANNELS_PER_PARTITION`` set
to 8 in the copied package and runs ``accepts``, which must pass. ``make
waits-bad`` runs ``accepts`` on the RTL of release 2.3 (commit
``6425637``) at six and at eight channels and must see it fail with the
messages of the two new tests only. There the third accept of a burst waits
84 cycles and is taken late at age 234, and at eight channels the late
accept of the long trains waits 137 cycles and the accept 440 cycles in
waits 1,516.

Checks of the layouts
---------------------

Besides the sign-off command, the project runs its own checks on the final
layouts of both levels, where the top is ``l0tp`` (``RELEASE_TOP`` in the
``Makefile``). Each reads the flow's build folders or a sign-off run's
exported netlist, parasitics and power. The RTL proofs and the harness runs
(see Runs with a fault inside the design) are listed with them, although
they read the RTL. Each check has a bad input that it must reject.

=====================  ===========================================================  ======================================
target                 what it checks                                               bad input it rejects
=====================  ===========================================================  ======================================
``route-check``        no router marker, no negative slack in the flow's final      ``route-check-bad``: the routed
                       timing unless ``signoff/pending`` lists the level's slack,   partition with one net's wires
                       and no signal net without wires, at both levels              removed, a marker and a setup miss
``equivalence``        each level's final netlist equal to its RTL, scan held off   ``equivalence-bad``: the top's netlist
                                                                                    with one clamp replaced by a buffer
``rtl-equivalence``    the folded RTL equal to release 1.3's and ``rtl/`` equal     ``rtl-equivalence-bad``: the release
                       to the folded RTL, at both levels (see Release 2.0)          1.2 RTL against the folded RTL, and
                                                                                    ``rtl/`` with one clock gate's enable
                                                                                    inverted
``flat-timing``        both levels' netlists and parasitics linked flat, in every   the routed top of run 13, which it
                       mode at every corner                                         failed at -0.332 ns
``netsim``             scan shift of all 20 chains, reset from X, BIST of the 22    ``netsim-bad``: six faulty netlists
                       SRAMs and a power cycle of the final netlists, with a cold   or runs, the scan netlist with the
                       start, a core reset while off and the restore after it       good netlist's chain lengths
``ir-rails``           static drop per rail at 1.25 times the workload power, the   ``ir-rails-bad``: the VSS trunks over
                       partition's and the top's drops added, against 2%            ``u_partition1`` cut to 2 um, at 2.5
                                                                                    times the workload power
``clock-report``       utilization, insertion delay and skew of each clock, the     ``clock-report-bad``: one partition
                       SRAM lead and the partitions' balance to the top             register behind two delay cells
``tm2-spacing``        TopMetal2 lines beside a line wider than 5 um, along more    ``tm2-spacing-bad``
                       than 50 um, at least 5 um apart, on the top's GDS
``drc-cuts``           the kit's DRC decks, main and extra rules, on bands 8 um     ``drc-cuts-bad``: two of the kit's
                       either side of every SRAM edge, cut from each level's GDS    history SRAMs abutted north edge to
                       (5 SRAMs in the partition, 22 in the top)                    north edge, which break NW.b and M2.b
``masks``              the XOR of two GDS files of a metal-only change, layer by    ``masks-bad``: the release top's GDS
                       layer, with no front-end or cell layer changed               with one spare scan flop moved 2.4 um
``bench-faults``       ``bist_fault`` and ``timestamp_wrap`` under the fault        ``bench-faults-bad``: mutants 1 and 29
                       harness, on the RTL                                          in two copies of the RTL
``formal``             the invariants of the three changes left to simulation,      ``formal-bad``: four mutants, each
                       by k-induction on each module against its ungated copy       refuted on its own assertion
                       (``flow/formal/README.rst``)
``bench-limit``        the derandomizer writers' limit of 256 entries, which the    ``bench-limit-bad``: the limit
                       derandomizer proof assumes, by an assertion bound into       lowered to 150, which ``full_rate``
                       every derandomizer in all 15 bench runs                      breaks
``area-classes``       the routed cell area of both levels by class and stage of    ``area-classes-bad``: the top's DEF
                       origin (a report; it fails on a cell of no class or areas    with one hold buffer renamed
                       that do not add up)
=====================  ===========================================================  ======================================

``make signoff`` builds both levels and runs the sign-off command on each,
then these checks and their bad inputs, and ends with ``signoff: N passed,
N failed, N open``. It runs ``masks`` only through its bad input, since the
check needs the two GDS files of a change. A miss of a project check that
stands in ``signoff/pending`` under the project's own key (a key without a
colon, such as ``partition_utilization``) is counted open, and only when the
check's report names exactly that miss. A row under which the check passes
fails the run until it is removed, as the sign-off command treats its own
rows. A bad input counts as rejected only when its target fails and prints
its rejection line, so that a run that stops on an error of its own is a
miss.

``make ci`` (``scripts/ci.sh``) runs on every landing. It starts the
sign-off command's function checks on both levels
(``signoff run --only lock,design,bench,coverage,mutants``) beside the
flow, since they read only the RTL and the testbench, and then runs:

* the fold proof and the RTL proofs' bad inputs,
* the flow, and the sign-off command with ``--early`` on both levels,
* the floorplan check, ``route-check`` and ``equivalence``, each with its
  bad input,
* the four netlist simulations and ``netsim-bad``,
* ``area-classes`` and its bad input,
* beside the flow, ``formal`` and ``bench-limit``, each with its bad input,
* after the flow and beside the checks that follow it, ``drc-cuts`` and its
  bad input.

The power proofs, ``masks-bad``, ``bench-faults`` and the other checks of
the table run only in ``make signoff``.

``ir-rails`` takes each instance's power from the level's sign-off run and
solves each rail with OpenROAD's own analysis from the feed points in the
level's sign-off configuration. The partition is solved first, with its feed
points where the top's TopVia2 land on its pins, and its power is split over
those points: each cell's to the point nearest its centre, and each SRAM's
evenly to the points around its supply pins, within half the points' pitch,
because the SRAM's current enters through those pins and the Metal5 straps
across it are too thin to carry it far. At the top each partition's pins are
replaced by pieces of its TopMetal1 straps, one around each feed point, and
each piece draws that point's share. The partition's pins are left out
because the solver would join all the shapes of a pin in one node and so
bypass the trunks. TopMetal2 is taken as vertical for the analysis, as most
of its wires are, since the solver cuts merged shapes across the layer's
direction and joins the pieces at one point each. The grid draws every
spine, trunk and finger as a shape of its own for that reason (see the
floorplan description, Power grid), so the solved network is the drawn one
and the figures are the drop of this model, not a bound. What the model
leaves out is the partition's own spreading of current between its straps
through its Metal1 rails, which makes it pessimistic where one strap carries
much.

Sign-off's IR check, by contrast, draws each partition's current from the
centres and ends of its pin shapes, so at the top it reads a lower drop on
the trunks: 0.155% on VDD_CH against 0.653% from ``ir-rails`` at the
workload (``make signoff`` on commit ``78f2928``).

``drc-cuts`` stands in where the sign-off command's ``drc`` does not look.
That check passed layouts in which the two SRAMs of each partition pair
abutted, while the kit's decks, run on a cut of the GDS, find NW.b and M2.b
along the abutment (the SRAM's wells come within 0.005 um and its Metal2
within 0.03 um of its north edge). The check cuts a band 8 um either side
of each SRAM edge with 6 um of context round it, lays the cuts side by
side in composites of at most 0.08 mm2, and runs the kit's ``run_drc.py``
on each, flat and without density, which means nothing on a cut. A marker
that touches a band counts once. Markers wholly in the context ring come
from the cut (wires and wells cut short) and are counted apart, as are the
markers that an SRAM gives when cut alone at the origin, at the same place
in its own coordinates: the kit's 256x64 readout SRAM has 1,024 Metal1 pin
vertices off the 5 nm grid, which the extra rules report at its west edge.
A deck run that does not reach its end lines, a missing marker database or
an SRAM count other than the level's fails the check. It looks only at the
SRAM edges: the rest of each die is left to the sign-off command's ``drc``.

``clock-report`` times each level and corner in a session of its own with the
functional constraints. Latency is the mean of the early and late rising
arrival at a clock pin, and skew is the spread over the registers of one
clock, without clock gates and macros. The budgets are the flow's own: the
planned SRAM lead of 0.5 ns (0.35 to 0.65 ns at the slow corner, 0.10 to
0.50 ns at the fast one), the partitions within 0.3 ns of the top's register
mean after the partition clock offset, register skew at most 0.3 ns in the
partition and 0.5 ns at the top, ``axil_clk`` within 0.1 ns of ``clk``, and
utilization at most 2 points over its target.
