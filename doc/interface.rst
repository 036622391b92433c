Tetbury-L0TP interface
======================

This is what you see at the ports and registers of ``l0tp``, exactly enough
to verify the block from. The function behind it is in the specification
(doc/specification.rst). Every input and output of the core domain is timed
to ``clk``, and every ``axil_*`` port to ``axil_clk``. All buses are
little-endian and all counters saturate.

Ports
-----

=========================  ======  ========  ==============  ================================================
port                       dir     width     clock           function
=========================  ======  ========  ==============  ================================================
``clk``                    in      1                         core clock, 155 MHz
``rst_n``                  in      1         async assert    core reset, active low
``adc_sample``             in      288       clk             channel c in bits 12c+11 to 12c, unsigned
``primitive_valid``        out     1         clk             0 while a lane could lack its energy (below)
``primitive_timestamp``    out     48        clk             ts(m − 24) in cycle m; free until 24 cycles after the
                                                             timestamp starts (``primitive_valid`` is 0 then)
``primitive_low``          out     12        clk             sector sum above THRESHOLD_LOW
``primitive_high``         out     12        clk             sector sum above THRESHOLD_HIGH
``primitive_hit``          out     24        clk             channel's hit bit
``accept_valid``           in      1         clk             Level-0 accept request
``accept_ready``           out     1         clk             accept taken when both are 1
``accept_timestamp``       in      48        clk             T, timestamp of the window's first sample
``readout_tdata``          out     64        clk             AXI4-Stream data
``readout_tvalid``         out     1         clk
``readout_tready``         in      1         clk
``readout_tlast``          out     1         clk             last word of a packet
``axil_clk``               in      1                         register clock, 77.5 MHz, from clk divided by 2
``axil_rst_n``             in      1         async assert    register interface reset, active low
``axil_aw*``, ``axil_w*``  in/out            axil_clk        AXI4-Lite write: awaddr[11:0], wdata[31:0],
                                                             wstrb[3:0], bresp[1:0]
``axil_ar*``, ``axil_r*``  in/out            axil_clk        AXI4-Lite read: araddr[11:0], rdata[31:0],
                                                             rresp[1:0]
``power_off_request``      in      1         asynchronous    1 asks to switch VDD_CH off, 0 says it is on
``power_off_ack``          out     1         clk             1 while the clamps are closed: from core reset to
                                                             the end of the first power-up, and from each
                                                             power-off to the end of the next power-up
``scan_enable``            in      1         scan            shift enable
``scan_mode``              in      1         static          test mode: clamps open, partition resets released
``scan_in``                in      20        scan            chains 4p to 4p+3 in partition p, 16 to 18 top
                                                             clk chains, 19 top axil_clk chain
``scan_out``               out     20        scan            chain outputs, in the same order
=========================  ======  ========  ==============  ================================================

In functional use ``scan_enable`` and ``scan_mode`` are 0. Outputs are
driven from registers, except ``scan_out`` in scan mode.

Primitive valid
---------------

``primitive_valid`` is 0 in every cycle whose primitive could lack a
lane's energy because the lane was clamped or its window was masked, and 1
in every other cycle but for the cycles that this section names. It is
driven from a register and is 0 from the assertion of the core reset.

The primitive of cycle *m* uses the lanes of cycle m − 6, and a window
opened by the sample of cycle *s* puts its energy into the primitives of
cycles s + 24 to s + 23 + C (specification, Energy bus and latency). The
window is masked when ``hit_mask`` is set in cycle s + 2, as the channel
decides to open it. With cycle *p* the first with ``power_off_request`` at
1, cycle *k* the first with ``power_off_ack`` at 1 and cycle *j* the first
with ``power_off_ack`` at 0 again, ``hit_mask`` is set from cycle p + 3 to
cycle j − 1, and the clamps are closed from cycle k to cycle j − 1. The
windows opened by the samples of cycles p + 1 to j − 3 are therefore
masked, and the primitives of cycles p + 25 to j + 20 + C could lack their
energy. That range holds the primitives formed from clamped lanes, k + 6 to
j + 5.

================  =====================  ==============  ==================  ======================
cycle             ``power_off_request``  ``hit_mask``    ``power_off_ack``   ``primitive_valid``
================  =====================  ==============  ==================  ======================
p − 1             0                      0               0                   1
p to p + 2        1                      0               0                   1
p + 3 to p + 24   1                      1               0                   1
p + 25 to k − 1   1                      1               0                   0
k to j − 1        1, then 0              1               1                   0
j to j + 28       0                      0               0                   0
j + 29 onwards    0                      0               0                   1
================  =====================  ==============  ==================  ======================

``primitive_valid`` falls 25 cycles after the request and rises 29 cycles
after ``power_off_ack`` falls. The fall is exact. The rise suits the
largest coincidence time, so with C below 8 the primitives of cycles
j + 21 + C to j + 28 are complete but stay at 0, at most 7 cycles at C = 1.
Cycles p to p + 3 follow the request pin through the two-flop
synchronizer, so a request that changes close to a clock edge moves both
``hit_mask`` and the fall by one cycle.

A request that rises during a power-up finds ``hit_mask`` set, and
``primitive_valid`` stays 0 until cycle j + 28 of the power-up that
completes. A request in cycles j to j + 24, before the hold-off after the
clamps open has ended, also keeps it at 0 until cycle j + 28 of the next
power-up. The primitives of cycles j + 29 to p + 24 are then complete but
at 0, at most 20 cycles. After a core reset ``hit_mask`` is set until the
end of the first power-up, so ``primitive_valid`` first rises 29 cycles
after ``power_off_ack`` first falls, about 210 cycles after the reset. In
scan mode the clamps are held open, but ``hit_mask`` follows the sequencer
and ``primitive_valid`` with it. The timestamp keeps counting through all
of this, and the primitive's other fields are formed as in every cycle.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes. Writes honour ``wstrb``, and writes to read-only registers are
ignored with OKAY. An address not in the table, or not a multiple of four,
reads 0 and answers SLVERR. While the core domain is in reset no address or
data is taken (``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0
from the assertion of ``rst_n``), so an access presented then waits, and is
answered and done after the reset ends. An access whose address was taken
before the core reset asserted answers SLVERR, and a write is not done,
unless its response had already reached the interface, in which case it
answers OKAY with its result. A write whose data was taken before the core
reset and whose address after it is done and answers OKAY.

=============  ==================  ====  ==========  ======================================================
address        name                type  default     fields
=============  ==================  ====  ==========  ======================================================
0x000          ID                  RO    0x4C305450
0x004          STATUS              RO                [2:0] sequencer state (0 running, 1 draining, 2 saving,
                                                     3 off, 4 resetting, 5 restoring, 6 settling),
                                                     [3] clamps closed, [4] power_off_ack
0x008          TIMESTAMP_LOW       RO                timestamp [31:0]; the read holds [47:32] for the next
0x00C          TIMESTAMP_HIGH      RO                timestamp [47:32] held by the last TIMESTAMP_LOW read
0x010          PIPELINE            RW    0x00008A1C  [3:0] W, [6:4] C − 1, [9:7] k, [11:10] D, [15:12] F;
                                                     fields read back as written; the partitions use the
                                                     clamped values
0x014          THRESHOLD_LOW       RW    0x000FFFFF  [19:0] low sector threshold
0x018          THRESHOLD_HIGH      RW    0x000FFFFF  [19:0] high sector threshold
0x020          BIST_CONTROL        WO                [0] 1 starts memory BIST on all 22 SRAMs; reads 0
0x024          BIST_STATUS         RO    0           [0] done, [1] running, [21:2] partition SRAM failures
                                                     (5 a partition, partition 0 lowest), [23:22] top
                                                     buffer failures
0x028          ACCEPTS             RO    0           accepts taken
0x040 + 4p     DROPPED p           RO    0           hit records of partition p dropped for lack of room, or
                                                     when the channel's next came while a copy could not
                                                     pause: a held window's history margin spent, an
                                                     accept waiting while the partition held two requests,
                                                     or 108 pauses made (seven or eight channels only)
0x050 + 4p     MASKED p            RO    0           windows of partition p opened while ``hit_mask`` was set,
                                                     up to the window stop of the save
0x060 + 4p     LOST p              RO    0           words of partition p, records and window words, left
                                                     at the drain limit, none of which is sent
0x100 + 4ch    CHANNEL ch          RW    0x00080FFF  [11:0] threshold θ, [21:12] gain g, [22] type τ; ch < 24
0x200 + 4i     SHAPE 0, entry i    RW    0           [9:0], i = 0 to 31 (lead glass)
0x280 + 4i     SHAPE 1, entry i    RW    0           [9:0], i = 0 to 31 (lead scintillator)
0x300 + 4ch    BASELINE ch         RW    0           [18:0] baseline B, signed, 6 fraction bits; ch < 24
=============  ==================  ====  ==========  ======================================================

DROPPED, MASKED and the baselines live in the partitions while they run and
are read over their status buses; while a partition is off the values saved
at power-off are returned. DROPPED and MASKED start again from 0 at each
power-up, and LOST counts from the core reset. A write of BASELINE sets the
value restored at the next power-up and, when the partition is running,
loads the channel's baseline at once. A write with some strobes off merges
into the value to be restored (the last value written or saved), and a
running channel loads the merged value. The save at power-off keeps a value
written from the start of the drain on, instead of the live baseline. A
write of THRESHOLD_LOW or THRESHOLD_HIGH applies to the primitives from the
cycle of its write response at the latest. BIST takes the SRAMs from their
function: start it only with ``readout_tready`` held and no accepts, and
reset the core after it. It ends within 6,000 cycles.

Packets
-------

Each packet ends with ``readout_tlast``.

Window packet, 97 words, one for each accept, in the order of the accepts:

=====  =============================================================
word   content
=====  =============================================================
0      [63:60] 0xA, [59:52] status of partitions 3 to 0, two bits each
       (0 ok, 1 late, 2 early, 3 absent; partition 0 in [53:52]),
       [51:48] 0, [47:0] T
1–96   partition p's 24 window words at 1 + 24p to 24 + 24p, zero
       unless its status is ok
=====  =============================================================

Hit packet, 2 to 17 words:

=====  =============================================================
word   content
=====  =============================================================
0      [63:60] 0x5, [57:56] partition, [55:48] record count N (1 to
       16), other bits 0
1–N    hit records of that partition (specification, Hit records)
=====  =============================================================

When requests meet
------------------

======================================  ===============================================================
case                                    outcome
======================================  ===============================================================
accept while a partition lacks room     ``accept_ready`` is 0; the accept waits on the port
accept while a partition holds two      ``accept_ready`` is 0 until the first copy ends; the copy
requests                                no longer pauses for records, and the accept is taken within
                                        29 cycles of the cycle it is presented in
accept during power-off or while off    taken if the queue has room; all four windows absent. An
                                        accept taken while ``hit_mask`` is set (cycles p + 3 to j − 1,
                                        Primitive valid) is sent to no partition; one taken in cycle j
                                        is copied
accept at age 16 or 192                 ok; at age 15 early, at age 193 late
hit records beyond the reserved room    dropped and counted in DROPPED; windows are never refused for them
hit record during a window copy         takes the write port and the copy pauses, unless the history
                                        margin is spent, an accept waits while the partition holds two
                                        requests, or the copy has paused 108 times (specification,
                                        History, accepts and windows); the copy ends within 135
                                        cycles, and the record follows the window's 25 words in the
                                        stream
readout back-pressure                   packets wait in the buffers and derandomizers; records are dropped
                                        only as above; windows keep their order
drain limit reached at power-off        the merge takes no more words; those left are counted in LOST and
                                        never sent; outstanding accepts complete with absent windows, a
                                        partly written packet too
BASELINE write during a power-off       sets the value restored at power-up, which the save keeps, and
                                        loads a running channel's baseline at once
DROPPED, MASKED or BASELINE read        waits until the last saved word has loaded, then returns the
during the save                         value saved at this power-off
CHANNEL write of the gain at a window   the energy uses the old gain or the new one, never a mix
register access around a core reset     readies 0 from the assertion; a held address answers SLVERR
                                        and its write is not done, or OKAY where the response had
                                        already reached the interface; data alone held is done and
                                        answers OKAY after the reset
``axil_rst_n`` alone in mid-traffic     the slave forgets its transactions; the core completes a request
                                        that it has started; registers keep their values; the next
                                        access is answered normally
write cut by ``axil_rst_n`` after its   done or not: the register holds its old or its new value
address and data were taken, before
its response
register write during the restore       the master copy takes it at once and the partition holds the new
                                        value when the clamps open
write of W or C during a pulse          takes effect at the next window (W) or the next energy (C)
read and write of one register at once  the order is free: the read returns the old or the new value
AW and W channels                       taken in either order; one write and one read are outstanding at
                                        most
======================================  ===============================================================

Partition pins
--------------

The partition is hardened once and placed four times. Its pins are internal
to the block and listed here for integration and test.

=====================  =====  ======  ===============================================================
pin                    dir    width   function
=====================  =====  ======  ===============================================================
``clk``                in     1       core clock
``rst_n``              in     1       partition reset from the power sequencer, synchronous to clk
``partition_index``    in     2       tied by the top to 0 to 3
``adc_sample``         in     72      the partition's six channels
``timestamp``          in     32      ts(m) [31:0] in cycle m
``config_valid``       in     1       write of config_data to config_address in this cycle
``config_address``     in     8       0x00 + c channel c (c < 6), 0x08 block settings (PIPELINE's format),
                                      0x09 window stop, 0x10 + c baseline load of channel c,
                                      0x20 + i shape 0, 0x40 + i shape 1
``config_data``        in     32      fields as in the matching register
``status_address``     in     4       0 to 5 baseline of channel c, 8 dropped, 9 masked, 11
                                      derandomizer occupancy; other addresses read 0
``status_data``        out    32      value for the address of the previous cycle
``hit_mask``           in     1       power-off: windows produce no energy and no record
``energy_bus``         out    114     lane c in bits 19c+18 to 19c: {hit, energy[17:0]}
``window_valid``       in     1       one-cycle request to copy a window
``window_timestamp``   in     32      T [31:0]
``window_status``      in     2       the top's status (ok, late or early)
``window_ready``       out    1       the partition can take one more request
``window_waiting``     in     1       an accept waited on the top's port in the previous cycle
``stream_data``        out    64      record or window word
``stream_window``      out    1       the word belongs to a window (header or data)
``stream_valid``       out    1
``stream_ready``       in     1
``stream_empty``       out    1       no record or window is held anywhere in the partition
``bist_start``         in     1       one-cycle start of memory BIST
``bist_done``          out    1       BIST has ended since the last start
``bist_fail``          out    5       SRAMs that failed: history 0 to 2, derandomizer 3 and 4
``scan_enable``        in     1
``scan_mode``          in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  ======  ===============================================================

A partition sends each window as 25 words with ``stream_window`` set: a
header with the final status in bits [1:0] (the top's status, or absent when
that is ok and a row was presented before the partition's reset ended), the partition in
[63:62] and T [31:0] in [47:16], then 24 window words, zero unless the
status is ok. The top sends ``window_valid`` only while ``window_ready`` is 1
and never in the three cycles after a request. ``window_ready`` is 0 while
the partition is in reset. The 25 words of a window follow each other in the
stream, and records taken while the window was copied come after them.

A write to 0x09, with any data, stops the partition's windows. From the next
cycle until the partition reset no channel opens a window, and a window that
is already open completes and is counted. The masked count on the status bus
includes every window opened up to the write when ``status_address`` is 9
from the third cycle after the write, so ``status_data`` holds it from the
fourth. Only the power sequencer writes 0x09.
