Tetbury-L0TP specification
==========================

Tetbury-L0TP is the photon-veto ring energy-sum trigger of the Level-0 ASIC.
It takes 24 calorimeter channels from the flash-ADC deserializers, one 12-bit
sample per channel in every cycle of the 155 MHz core clock, and emits one
timestamped veto primitive per cycle at a fixed latency of 24 cycles. On a
Level-0 accept it reads out a 16-sample window of every channel, and it sends
hit records continuously, over one 64-bit AXI4-Stream. Registers sit behind
AXI4-Lite.

The block is built in IHP SG13G2 as a top level (``l0tp``) on the always-on
supply VDD_AON and four identical channel partitions (``l0tp_partition``,
instances ``u_partition0`` to ``u_partition3`` from west to east) on the
switched supply VDD_CH. Ports, registers and packet formats are in the
interface description. This document gives the function
exactly enough to write a reference model from it, then the clocking, power,
test and physical plan.

Sizes
-----

=================================  =========  ==========================================
parameter                          value      note
=================================  =========  ==========================================
``CHANNELS_PER_PARTITION``         6          accepted range 4 to 8, set in ``l0tp_pkg``
channels                           24         four partitions
sectors                            12         sector *s* sums channels 2s to 2s+3 (mod 24)
history                            256 rows   one row a cycle, three 256x32 two-port SRAMs
derandomizer                       256 words  64-bit, two 256x32 two-port SRAMs
readout buffers                    2 x 256    64-bit, single-port SRAMs in the top
=================================  =========  ==========================================

Channel numbering is global: channel *c* of partition *p* is channel
``6p + c``, and its sample arrives on ``adc_sample[12(6p+c)+11 : 12(6p+c)]``.

The plan had eight channels a partition. The first synthesis gave 38,300
cells and 4,762 flops a partition at eight, and an outline of 910 x 1,830 um
at 62% utilization, so the die came to 8.4 mm² against the limit of 7 mm².
Six channels is the smallest count whose history row (72 bits) needs all
three history SRAMs that the requirements fix, and it brings the partition
near its planned flop budget. The record of that run is in runs/.

Time
----

The core domain holds a 48-bit timestamp counter. Core reset clears it, and it
then counts up by one in every ``clk`` cycle from the cycle after the reset
synchronizer releases, two or three cycles after ``rst_n`` rises. The timestamp of a sample,
written ts(n), is the counter's value in cycle *n*, the cycle in which the
sample is presented on ``adc_sample`` (it is captured by the rising edge that
ends that cycle). The partitions receive the counter's low 32 bits.

Channel pipeline
----------------

Every channel runs the same pipeline on its own samples, one sample a cycle.
The quantities below are defined for the sample x[n] presented in cycle *n*.
All arithmetic is on integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``>>`` a logical one.

Configuration (interface description, partition configuration):

* per channel: threshold θ (12 bits, unsigned), gain g (10 bits, unit 1/128),
  detector type τ (0 lead glass, 1 lead scintillator);
* per block: window length W (4 to 12), coincidence time C (1 to 8), baseline
  shift k (1 to 6), CFD delay D (1 to 3) and CFD fraction F (0 to 15, unit
  1/16);
* two pulse shapes S₀ and S₁ of 32 entries, 10 bits each, unit 1/1024.

Field values outside a range are taken as the nearest end of it.

State of a channel, all cleared by the partition reset: the baseline B (19-bit
signed, 6 fraction bits), the compare level L (14-bit signed), the window and
hold-off state, the tail parameters A (amplitude) and P (peak time) with a
valid flag, and the run counter R.

1. Tail. While the tail is valid and 0 ≤ n − P ≤ 31,
   tail[n] = (A · S_τ[n − P]) >> 10. Otherwise tail[n] = 0.
2. Corrected sample: y[n] = x[n] − tail[n] (13-bit signed).
3. Residual: r[n] = y[n] − (B[n] >>> 6) (14-bit signed).
4. In-pulse compare: above[n] = y[n] > L[n], where L[n+1] = (B[n] >>> 6) + θ
   and L is 0 after reset. The compare therefore uses the baseline of the
   previous cycle. This keeps the baseline loop to one adder stage.
5. Busy: busy[n] is 1 when sample *n* lies inside an open window after its
   first sample, or in the hold-off of 4 samples that follows each window.
6. Baseline shift: R[n+1] = min(63, R[n] + 1) when above[n] = 1, else 0,
   with R = 0 after reset, and shift[n] = (R[n] ≥ 48). A level that stays
   above the threshold for much longer than the 32-sample pulse shape is so
   taken as a baseline step, not as pulses.
7. Baseline update: upd[n] = shift[n] or (not above[n] and not busy[n]).
   When upd[n] is 1, B[n+1] = B[n] + (y[n] << (6 − k)) − (B[n] >>> k);
   otherwise B[n+1] = B[n]. This closes in one cycle.
8. Window opening: sample *n* opens a window when above[n] = 1,
   busy[n] = 0 and shift[n] = 0. The window covers the W samples s₀ = n to
   s₀ + W − 1, with W taken at s₀, so a write of W takes effect at the next
   window. The hold-off covers s₀ + W to s₀ + W + 3. While ``hit_mask`` is
   set (power-off), windows open as usual but produce no energy and no
   record, and each one is counted as a masked hit. From the cycle after
   the power sequencer's window stop (Power sequence) until the partition
   reset, no window opens.
9. Window energy: E = Σ r[s₀ + i] for i = 0 to W − 1 (signed). The pulse
   amplitude is the largest residual of the window, A' = min(4095, max(0,
   max r)), and P' is the first sample at which it occurs.
10. Tail hand-over: the pair (A', P') becomes the tail parameters from
    sample s₀ + W + 4 on (the first sample after the hold-off), replacing
    the previous pulse's, and the tail is valid from then until the next
    partition reset. Until then the previous tail continues. Masked windows
    hand over too.
11. Gain: energy = min(2¹⁸ − 1, (max(E, 0) · g) >> 7); the saturated flag is
    set when (max(E, 0) · g) >> 7 ≥ 2¹⁸ − 1. g is the gain that the working
    copy holds in cycle s₀ + max(W + 3, 9), when the gain step starts, so a
    CHANNEL write around a window gives the energy with the old gain or with
    the new one, never a mix of the two.
12. Constant-fraction timing on the residual:
    cf[n] = ((F · r[n − D]) >>> 4) − r[n]. The crossing of a window is the
    first sample *m* in s₀ to s₀ + W − 1 with cf[m − 1] < 0 and cf[m] ≥ 0.
    With a = −cf[m − 1] and b = cf[m], the fine time is
    min(31, ⌊32a / (a + b)⌋) and the hit time is ts(m − 1) plus fine time
    in units of 1/32 cycle. Without a crossing the no-crossing flag is set,
    the fine time is 0 and the hit time is ts(s₀).

The crossing falls after the pulse's peak, where the prompt residual drops
below F/16 of the delayed one, so F is chosen close to 16 (for example 14)
for pulses that decay slowly. With a small F a slow pulse may not cross
within the window and its record carries the no-crossing flag.

Because the hit time is taken at the crossing and not at the opening sample,
pulses of different amplitude that cross at the same time report the same
time, whatever sample first passed the threshold.

The pileup flag of a window is set when the tail was non-zero at s₀.

Energy bus and latency
----------------------

Each channel drives a 19-bit lane ``{hit, energy[17:0]}`` to the top. For a
window opened by the sample presented in cycle s₀ (not masked), the lane
carries ``{1, energy}`` at the partition's pins in cycles s₀ + 18 to
s₀ + 18 + C − 1, and ``{0, 0}`` otherwise. A shorter window is padded, so the
latency does not depend on W. C is taken when the energy first appears. The
next window's energy cannot arrive sooner than W + 4 ≥ 8 cycles later, so
the lane never holds two energies.

The top captures the lanes behind the isolation clamps and forms the sectors:
pair sums of channels (2j, 2j+1), then sector *s* = pair *s* + pair *s* + 1
(mod 12), so sector *s* holds channels 2s to 2s+3 (mod 24). Sectors 2, 5 and
8 straddle two partitions, and sector 11 joins partition 3's last two
channels with partition 0's first two. Each sector sum
(20 bits) is compared with two registers:

* ``primitive_low[s]`` = sum > THRESHOLD_LOW
* ``primitive_high[s]`` = sum > THRESHOLD_HIGH
* ``primitive_hit[ch]`` = the lane's hit bit.

The primitive on the ports in cycle *m* uses the lanes of cycle m − 6 and
carries ``primitive_timestamp`` = ts(m − 24). A hit opened by the sample of
cycle s₀ therefore shows in the primitives of cycles s₀ + 24 to s₀ + 23 + C.
The latency of 24 cycles is within the specification's 26. Until 24
cycles after the timestamp starts, ``primitive_timestamp`` is free
(``primitive_valid`` is 0 then).

``primitive_valid`` is 0 in every cycle whose primitive could lack a lane's
energy because the lane was clamped or its window was masked, and 1 in
every other cycle but for the cycles that the interface description
(Primitive valid) names. A window opened by the sample of cycle s₀ is
masked when ``hit_mask`` is set in cycle s₀ + 2. Around a power-off
requested in cycle *p* whose clamps open again in cycle *j* (the first
cycle with ``power_off_ack`` at 0), ``primitive_valid`` is 0 from cycle
p + 25 to cycle j + 28, and after a core reset until cycle j + 28 of the
first power-up. It is driven from a register and is 0 from the assertion
of the core reset. While the partitions run, the primitive rate equals the
clock rate.

History, accepts and windows
----------------------------

Each partition writes the raw samples of its six channels as one 96-bit row
at address ts(n)[7:0] of its history, every cycle while it is out of reset.
Channel *c* occupies bits 12c+11 to 12c, and bits 95 to 72 are 0.

A Level-0 accept carries T = ``accept_timestamp``, and asks for the window of
samples ts = T to T + 15. With the accept taken in cycle *m*
(``accept_valid`` and ``accept_ready`` both 1 at the rising edge ending
cycle *m*), its age is ts(m) − T as a signed 48-bit number. The window of
each partition is then:

============  ===========================================================
status        when
============  ===========================================================
late          age > 192, because the oldest row may be overwritten before
              the copy ends
early         age < 16, because the newest row may not be written yet
absent        the partition is off or not running (``hit_mask`` set, or
              the clamps closed before its section is built), or any of
              the 16 rows was presented before its reset ended
ok            otherwise
============  ===========================================================

A partition that is off or not running gives absent whatever the age.
Otherwise late and early apply to every partition at once, and rows
presented before the partition's reset ended make a window absent only when
it is neither late nor early. The first row written after a partition reset
is the sample of cycle q + 19 (q + 20 when the synchronizer takes three
cycles), q being the first cycle with ``power_off_request`` at 0, or of
cycle r + 18 (r + 19) after a core reset, r being the first cycle with
``rst_n`` at 1. A window with any status but ok is sent as 24 zero words. A
window is copied when its accept is taken, never later: the top sends the
request to every running partition in the cycle after the accept, and the
partition copies the 16 rows through the history's read port into 24 words
of its derandomizer. The 96-bit rows are packed in order into 64-bit words:
row *i* of the window is bits 96i+95 to 96i of a 1,536-bit vector, and word
*j* is bits 64j+63 to 64j of it.

A copy writes a header and the 24 words in 25 of its 27 cycles, and the
derandomizer has one write port. While a copy runs, a hit record that waits
in the arbiter takes the write port ahead of the copy, and the copy pauses
for that cycle, unless one of three conditions holds:

* the pause would take the last read of the window being copied, or of an ok
  request waiting behind it, past the history margin below;
* the partition holds two requests and, in the cycle before, an accept
  waited on the port (``accept_valid`` 1 and ``accept_ready`` 0);
* the copy has paused 108 times.

A pause delays every read still to come by one cycle. The history's read
data passes the SRAM output and a register behind it, and only the SRAM
output holds while no read is made, so the copy stops its reads one cycle
before a paused write and reads the held slot in the pause. A copy lasts 27
cycles and one more for each pause, so it ends within 135 cycles of its
start at every channel count from 4 to 8, and a request that waits behind
another copy starts within 136 cycles of its arrival. Each pause is given to
a record, which is written or, when the room kept for two windows is
reached, dropped.

While a partition holds two requests, ``accept_ready`` stays 0 (see below)
until the first copy ends. The copy makes no pause from the cycle after an
accept is presented, so the accept is taken within 29 cycles of that cycle:
the copy ends within 26 cycles and ``accept_ready`` rises 3 cycles after its
last one. Pauses never hold an accept on the port, and an accept presented
at age 163 or less that waits only for such a partition is taken ok.

Every row of an ok window is read before the history writes over it. In
cycle *c* the history writes the row of ts(c − 1), so a row T + i read in
cycle *c* is intact while d = ts(c − 1) − (T + i) lies between 1 and 255.
Every read of an ok window keeps d at 244 or less, 11 rows short of an
overwrite. The last read of a window has the largest d, so before each
pause the window engine checks that the last reads of the window being
copied and of an ok request waiting behind it would still meet that bound
after the pause. Without pauses, the last row of a copy that starts as soon
as its request arrives is read at d = A + 10 for an accept of age A, and
the last row of a request that arrives while the copy ahead of it is in slot
*s* (the copy's cycle count from its start, 0 to 25) at d = A + 36 − *s* at
most. A copy with no request behind it can so pause 234 − A times before its
last read, and two copies in a row can pause 208 − A + *s* times together
before the second copy's last read once the second request waits, 16 times
at the late limit (A = 192) when the second request arrives as the first
copy starts. The window engine asserts in simulation that every row
that it reads for an ok window has d between 1 and 244.

To keep room for windows at any hit rate, a partition keeps space for two
windows (2 × 25 entries) beyond those reserved for requests it holds. A hit
record that would use that space is dropped and counted, so records never
stall the channel pipelines.
``accept_ready`` is 0 when any running partition cannot take one more
window, when the top's queue of four outstanding accepts is full, in the
three cycles after each accept, and while the core domain is in reset. An
accept is outstanding until its window packet is written into the readout
buffers, and a partition holds two window requests, so ``accept_ready`` is
also 0 while a running partition holds two.

Hit records
-----------

Every window that is not masked gives one 64-bit hit record:

=======  ===========================================================
bits     field
=======  ===========================================================
63:62    partition
61       0
60:58    channel within the partition
57       pileup flag
56       saturated flag
55       no-crossing flag
54:50    fine time
49:32    energy (as on the energy bus)
31:0     hit time ts(m − 1), low 32 bits
=======  ===========================================================

The six channels' records pass a round-robin arbiter into the
derandomizer, a 256-entry FIFO in two 256x32 SRAMs side by side. A record is
written in any cycle in which no window copy writes, the pauses of a copy
included. The derandomizer keeps the 25 entries of a window together in the
stream: a record written during a copy is stored behind the window's entries
and becomes readable with the window's last word. A channel holds one
record, and a record that becomes ready while its channel still holds the
previous one is dropped and counted in DROPPED. A record is otherwise
dropped and counted only when it would use the room kept for two windows.
A waiting record takes the write port within one cycle a channel (6 cycles
with six channels) unless a copy keeps it, so a record waits long enough for
its channel's next one only beside a copy that may not pause, for one of the
three conditions above:

* the history margin of the windows that the partition holds is spent. The
  copies must then have paused 234 − A times for a lone copy of age A, or
  208 − A + *s* for two in a row, and each pause is given to a record. With
  one accept of age 50, for example, a copy would have to meet 184 records,
  more than six channels can give.
* an accept waits on the port while the partition holds two requests.
* the copy has paused 108 times. The six channels give at most one record
  each in 8 cycles and hold one each when the copy starts, so at most 108
  records during a copy of 135 cycles, and the limit is reached only with
  seven or eight channels a partition. Eight channels can want the write
  port in every cycle.

Three channels at one record in 8 cycles beside one or two young copies,
with no accept waiting on the port, so lose no record. Records of one
channel leave in the order of their windows.

Readout
-------

The top merges the four partitions' streams into packets, stores them in two
single-port 256x64 buffers used as a ping-pong pair (one fills while the
other drains), and sends them on ``readout_*``. The packet formats are in the
interface description. Window packets leave in the order of their accepts.
Hit packets carry 1 to 16 records of one partition. The order of hit packets
against window packets, and the grouping of records into packets, is free.
The merge can leave the stream idle between packets, so the readout rate is
free up to one word a cycle.

Configuration and status
------------------------

The top holds the master copy of every register. Each partition holds a
working copy of its channels' configuration, the block settings and the
shapes, written over its configuration bus whenever the master copy changes
and the partition is running, and in full by the restore sweep after each
power-up. A status bus returns a running partition's baselines and counters.
While a partition is off, reads return the values saved at power-off. A
register write reaches the working copy of a running partition within 16
cycles after its write response. A BASELINE write from the start of a
power-off (the drain) until the partition resets assert sets the value
restored at the next power-up, and the save keeps it. While the partition
still runs, the write also loads the channel's baseline at once.

Power sequence
--------------

``power_off_request`` passes a two-flop synchronizer into the power sequencer.
Counts below are ``clk`` cycles after the synchronizer's output changes.

Power-off, on the request rising:

1. ``hit_mask`` is set in every partition and later accepts are sent to no
   partition (their windows are absent).
2. The top drains the derandomizers into its buffers, as hit packets, until
   every partition reports itself empty and the merge is idle, after at
   least 32 cycles (so that windows still open in the channel pipelines
   finish) and at most 1,024 cycles. Outstanding accepts are completed with
   the missing windows absent.
3. When the drain ends, the merge takes no more words from any partition. A
   packet that it is building ends as it does when a clamp closes: a window
   packet ends with every section that is not complete rewritten absent, and
   a hit packet is closed with the records that it has. The words that the
   merge has already taken of those sections are neither sent nor counted in
   LOST. The sequencer writes the window stop (configuration address
   0x09) to every partition, and from the cycle after that write no channel
   opens a window until its partition reset.
4. The sequencer reads each partition's baselines, DROPPED, derandomizer
   occupancy and MASKED into always-on registers (29 cycles, table below).
   The occupancy is added to LOST, and none of those words is sent. MASKED
   is read last, 24 cycles after the stop reaches the partitions, which count
   every window opened before it within 4.
5. The clamps close, the partition resets are asserted and ``power_off_ack``
   rises. This is at most 1,100 cycles after the request, and at most 80
   (63 in this design) when nothing is pending in the partitions or the
   merge. The chip may then switch VDD_CH off.

The save, in cycles from the end of the drain:

=====  ==================================================================
cycle  step
=====  ==================================================================
0      window stop sent, the merge takes no more words
4      window stop at the partition pins
13–18  baselines of channels 0 to 5
21     DROPPED
24     derandomizer occupancy, added to LOST
25     MASKED, at the partition pins in cycle 28
29     clamps closed, partition resets asserted, ``power_off_ack`` high
=====  ==================================================================

So a window whose first sample is presented on ``adc_sample`` at least 27
cycles before ``power_off_ack`` rises is counted in MASKED, and later
samples open no window. A BASELINE write made in the drain or the save is
kept as written (Configuration and status).

Power-up, on the request falling (VDD_CH stable):

1. The partition resets are held for 16 cycles.
2. The resets are released and the restore sweep writes, in this order,
   the channel settings, the block settings, the saved baselines and both
   shapes into every partition (77 writes at six channels, spread over 96
   cycles, one address a cycle).
   ``hit_mask`` stays set from the request until the clamps open, so a
   window that a channel opens while it settles is counted in MASKED.
3. The channel pipelines run for 64 cycles with the restored baselines,
   longer than their depth plus the longest window and hold-off.
4. The clamps open and ``power_off_ack`` falls, about 180 cycles after the
   request fell, within the specification's 2,000.

After a core reset the sequencer runs the power-up sequence with the
registers' default values, so the partitions start the same way. A request
that rises during a power-up goes straight back to off, without a drain or
a save, and the values saved before are kept.

While the partitions are off the top keeps its timestamp, answers register
accesses, drains its buffers and takes accepts, whose packets carry absent
windows.

Resets
------

===============  =========  ===========================================  ===============
reset            domain     what it clears                               minimum length
===============  =========  ===========================================  ===============
``rst_n``        clk        timestamp, registers, sequencer, accept      4 ``clk``
                            queue, merge and buffers, all partitions
                            (through the sequencer)
``axil_rst_n``   axil_clk   the AXI4-Lite slave only; registers keep     4 ``axil_clk``
                            their values
partition reset  clk        one partition's pipelines, derandomizer,     16 ``clk``
                            window engine and working copy
===============  =========  ===========================================  ===============

Both outside resets are asserted asynchronously and released through a
two-flop synchronizer in their own domain. No port accepts a transfer while
the logic behind it is in reset: ``accept_ready``, ``axil_awready``,
``axil_wready`` and ``axil_arready`` are 0, and ``readout_tvalid`` and
``primitive_valid`` are 0. The register readies fall at the assertion of
either reset, without waiting for a clock edge, and stay 0 until the core
runs again. An access presented during a core reset waits, and is answered
and done after it. An AXI4-Lite transaction whose address was taken before
the core reset asserted completes with SLVERR, and a write answered so is
not done, unless the core's response had already reached the slave's
synchronizer, in which case it completes OKAY with its result. A write
whose data was taken before the core reset and whose address is taken
after it is done and answered OKAY. A core reset ends any readout packet in
progress: its remaining words are not sent.

Each domain sees the other's reset only through synchronized signals, and
no register that one reset clears is read by the other domain's logic
without a synchronizer:

=================  ============================================================
reset asserted     how the other domain takes it
=================  ============================================================
``rst_n``          The register readies clear at once, through the slave's
                   reset synchronizer, which both resets feed. The core's
                   running state reaches the slave through two ``axil_clk``
                   flops, so the slave answers SLVERR to the accesses whose
                   address it holds two edges later. The response flag
                   crosses through two flops, and the response data and
                   error have no reset, so a response that the slave has
                   seen stays intact. An assertion that falls in the setup
                   or hold time of an ``axil_clk`` edge at which a transfer
                   is offered leaves it open whether that transfer was
                   taken, and the master can see it otherwise, as with any
                   ready cleared without a clock.
``axil_rst_n``     The core sees the request flag fall through two ``clk``
                   flops. The request's address, data, strobe and direction
                   have no reset and hold until the response, so a request
                   that the core has started is completed in full. It ends
                   within 8 ``clk`` cycles, and the slave takes no new
                   transfer for at least 14 after the reset asserts.
=================  ============================================================

Clocks and modes
----------------

==========  ============  ==========  =====================================
clock       port          period      relation
==========  ============  ==========  =====================================
core        ``clk``       6.45 ns     main clock
register    ``axil_clk``  12.90 ns    divided outside, rising edges aligned
                                      with ``clk``, timed as related
scan        both          50 ns       shift at 20 MHz, each chain on one clock
==========  ============  ==========  =====================================

========================  ==========  ========================================
mode                      level       held by case analysis
========================  ==========  ========================================
``functional``            both        scan_enable = 0, scan_mode = 0
``channel_off``           top         as functional, clamps closed
``scan_shift``            both        scan_enable = 1, scan_mode = 1
========================  ==========  ========================================

Clock gates
~~~~~~~~~~~

Every register group that holds its value in most cycles runs on an
integrated clock gate, the wrapper ``l0tp_clock_gate`` around the kit's
cell ``sg13g2_slgcp_1``. The gate's enable is exactly the load condition of
its group, so a gated register changes in the same cycles as it would on
the free clock, and no port sees the gates. Where part of a load condition
is too deep for an enable (the arbiter's grant, the sign of the fraction, a
compare with a marker), the gate opens on a wider condition and the rest
stays in the register's own logic, so the register still changes in the
same cycles.

The test enable of every gate but the accept queue's is ``scan_enable`` or
the block's reset, so shift clocks every flop, and every gated register is
clocked while its reset is held. In capture a gate follows its functional
enable. The accept queue's gate keeps ``scan_enable`` alone.

==========  ================================  =====  =====  =============================================
level       group                             gates  flops  enable
==========  ================================  =====  =====  =============================================
partition   channel lane, lane delay and      12     162    gain finish or delay running (delay and
            pending flags                                   flags), delay at 1 or hit bit set (lane)
partition   channel record fields             6      156    record ready
partition   channel energy sum and peak       6      216    first sample of the window or window open
partition   channel gain result               6      114    gain start or finish
partition   channel divider operands and      12     228    armed crossing or divider step running
            fine time                                       (operands), step running (fine time)
partition   channel tail amplitude            6      72     tail hand-over at the end of the hold-off
partition   derandomizer output entries       1      198    word taken by the stream or fetched word
                                                            placed
partition   derandomizer write side and       2      59     word written (pointer), first word of a
            markers                                         window written (markers)
partition   derandomizer read side            1      15     fetch issued
partition   configuration                     8      174    write to that channel's settings (six
                                                            gates), block write, baseline write
partition   window engine request queue       1      68     request pushed or popped
partition   window engine copy state          1      18     copy started or running
partition   status counts                     2      64     dropped or masked events in the cycle
partition   history row count                 1      9      writing, with fewer than 256 rows written
top         register file shape words         64     640    write to that word
top         register file channel settings    24     552    write to that channel, or core reset
top         register file saved baselines     24     456    baseline write, or the save step of that
                                                            channel
top         register file saved status        3      384    save step of that counter (DROPPED, MASKED,
                                                            LOST)
top         register file pipeline and        3      56     write to that register, or core reset
            thresholds
top         register file timestamp high      1      16     read of the low word
            word
top         register file response            1      33     write, local read, entry read or last status
                                                            answer
top         register file forward and         2      22     forwarded write (forward), forward pending,
            lookup                                          register read or restore step (lookup)
top         register file entry               1      115    a flag of a lookup load, a write or the last
                                                            save step, set to 1 by reset
top         register file configuration word  1      99     entry holds a configuration write
top         register file status address      4      16     status save or read reaching that stage
            stages
top         sector lanes                      24     456    lane input or stored lane non-zero
top         sector pair sums                  12     252    either lane or the stored pair non-zero
top         sector transports                 12     252    pair sum or stored transport non-zero
top         sector sums                       12     264    either transport or the stored sum non-zero
top         accept queue                      1      226    accept taken
==========  ================================  =====  =====  =============================================

The channel rows count all six channels of a partition. The partition
holds 65 gates over 1,536 flops, and the top 188 gates plus the accept
queue's gate. The register interface on ``axil_clk`` has no gate. The
window engine's count of a copy's pauses (7 flops a partition) runs on the
free clock: it loads in up to 108 cycles of a copy, and its load condition
is the pause decision, which already sits in front of the copy state's
gate. A sector stage computes zero from zero inputs, so
a group whose input and stored value are both zero would only load zeros
again. The sector enables are therefore exact whatever a lane carries,
and they need no assumption about the partitions.

A reset held low from time zero gives a simulator that starts every flop at
a random value no falling reset edge, and a flop then takes its reset value
only at a clock edge while the reset is held. The gates therefore pass the
clock while their block's reset is asserted. In silicon the extra edges fall
inside reset and change nothing. The pipeline, threshold and channel-setting
gates of the register file also open on the core reset through their
functional enables.

The derandomizer's two SRAMs read only in the cycles that issue a fetch. A
macro holds its output between reads, and an unread entry is never written,
so every word placed in the output entries is the entry as it was written.

Power
-----

At the workload (the locked testbench's traffic at the sign-off period,
typical corner, with extracted parasitics) the block must draw at least 15%
less than release 1.3:

================================  ============  ============
level                             release 1.3   goal
================================  ============  ============
partition                         57.27 mW      48.68 mW
top with its four partitions      289.72 mW     246.26 mW
================================  ============  ============

Both goals are checked at sign-off. Release 1.3's power by unit, and where
it goes, is recorded in runs/ (Power at the workload).

Test
----

Each partition has four scan chains and the top three on ``clk`` and one on
``axil_clk``. Every flop is on a chain, the spare flops included. No chain
crosses between power domains or clocks, and none ends on a synchronizer's
first stage. ``scan_mode`` holds the clamps open and the partition resets
released through always-on gates, so shifting the top's chains never cuts
or clears a partition chain. Memory BIST runs a March test
on every SRAM through its BIST port, started and read through registers.
Outside scan mode every ``scan_out`` port is 0. The partition chains pass
the clamps and an AND with ``scan_mode``, and the top's own chains end in an
AND with ``scan_mode`` that layout puts in place of the port's tie cell.

RTL changes and outline
-----------------------

A change of the RTL or the testbench needs a reason from a sign-off
report, a review finding or a failing test, and is recorded in runs/ with
the release that takes it.

The netlists of release 2.0 give this outline at the utilization targets
(62% of the partition's free core, 66% of the top's north strip), with scan
flops and 15% for the clock tree and repair:

============================================  ======================  ============================
figure                                        partition               top
============================================  ======================  ============================
cells, flops                                  27,051, 3,704           22,384, 5,509
cell area with scan flops                     459,814 um²             511,510 um²
with clock tree and repair                    528,787 um²             588,236 um²
core                                          900.48 x 1,481.7 um,    north strip 83 rows,
                                              392 rows (396 as        313.74 um
                                              built)
die                                           910.08 x 1,504.44 um    3,741.12 x 1,848.42 um,
                                                                      6.915 mm², 2.02:1
============================================  ======================  ============================

The partition keeps 396 rows, because outlines of 394 rows failed at
global routing with the clock-gated netlist (runs, Release 2.0). The top's
north strip is sized from the top's routed cells (Floorplan, North strip)
and comes to 83 rows.
