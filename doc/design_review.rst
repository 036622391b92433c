Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements, and a third from a review of the
outline of release 1.1 against the requirements and a routed trial of it. Each row gives the failing case,
its severity, the fix that the specification now carries, and the bench run
(doc/verification.rst) or flow run (runs/) that covers it. Bench run names
are the ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Queued accepts read overwritten history. One event is at least 97
       readout words, so with three accepts back to back the third
       window's rows are read about 300 cycles after they were written,
       over a 256-row ring, and sent without a flag.
     - high
     - The window is copied into reserved derandomizer entries when the
       accept is taken. ``accept_ready`` is low while a partition lacks
       room. Ages outside 16 to 192 are flagged early or late.
     - bench ``accepts``: back-to-back accepts with ``readout_tready``
       low, accepts at ages 16 and 192 and one beyond each, every window
       word checked
   * - R2
     - A sliding-window sum keeps a permanent offset after W is written:
       changing W from 12 to 8 while the baseline is still at reset
       leaves about 1,200 counts in the sum, so every sector fires.
     - high
     - Triggered integrator cleared at each window opening. W takes
       effect at the next window. Clamps open only after the pipelines
       have run 64 cycles with the restored baselines.
     - bench ``window_length``: W written during a pulse and during a
       restore, energies and primitives checked
   * - R3
     - Power-down can wait forever, and drop counts are lost. A hit after
       the last accept is never sent, so ``power_off_ack`` never rises,
       and partition counters read as the clamped zero after power-off.
     - high
     - Hits masked and counted at the request. Remaining records are
       drained as hit packets for at most 1,024 cycles, and what is left
       is counted as lost. Counters are saved with the baselines.
     - bench ``power_off``: request with records pending, with and
       without back-pressure, ack within 1,100 cycles, counters read
       after power-off
   * - R4
     - The area budget does not close at the utilization targets: about
       5,400 scan flops a partition reach 71% in the planned outline.
     - high
     - Flop budget of about 4,000 a level, pair-sum sectors, no residual
       delay line, iterative fine-time divider, outline derived from the
       first synthesis, ``CHANNELS_PER_PARTITION`` as the fallback.
     - runs/synthesis.rst: cells, flops and area of each level, derived
       outline
   * - R5
     - VDD_CH transport north over a partition is counted at neither
       level: fed up the partition's own TopMetal1 the drop is about
       2.5%, while the partition's IR run sees ideal sources.
     - high
     - Upright TopMetal2 trunks over the partitions, joined to the
       partition's TopMetal1 pins along their length, and joined to one
       unnotched VDD_CH spine through TopMetal1 bridges; each north VSS
       tap feeds three fingers. The partition's IR run takes its sources
       where the top's TopVia2 land.
     - IR runs at both levels with those sources and ``make ir-rails``,
       which sums them per rail at 1.25 times the power
       (runs/top_grid.rst). ``make signoff`` on ``78f2928``: the top's
       share at the workload VDD_CH 0.155%, VSS 0.525%, VDD_AON 0.338%
       against 0.8%, the levels summed at 1.25 times VDD_CH 0.816%, VSS
       1.225%, VDD_AON 0.437% against 2%
   * - R6
     - Clamp enable and partition resets are sequencer flops on a top
       chain, so shifting 0101 closes the clamps on the partition
       ``scan_out`` every other cycle and can clear partition chains.
     - medium
     - ``scan_mode`` holds the clamps open and the partition resets
       released through always-on gates after the registers; it is in the
       ``scan_shift`` case analysis.
     - ``make netsim-scan``: 0101 and random patterns through all 20
       chains of the final netlists of run 23, with no clamp closing and
       no partition reset asserting during the shift
   * - R7
     - Windows after power-up can read unwritten rows: an accept soon
       after the clamps open asks for rows older than the reset release,
       and unknown data reaches ``readout_tdata``.
     - medium
     - Each partition counts the rows written since its reset and flags
       such windows absent, with zero words.
     - bench ``power_cycle``: accept right after the restore;
       ``make netsim-power``: four-state power cycle of the final
       netlists of run 23 with every partition output unknown while off,
       passing since the top's scan outputs are gated with ``scan_mode``
   * - R8
     - Constant-fraction timing formed before the baseline is removed: the
       bipolar signal idles at half the baseline, so small pulses never
       cross and large ones walk by about 0.76 ns.
     - medium
     - The timing branch works on the residual.
     - bench ``amplitudes``: pulses of several amplitudes on a raised
       baseline, fine time against the model
   * - R9
     - SRAM read data cannot travel in the cycle it appears: the
       clock-to-output of about 5.3 ns leaves 0.5 ns at 6.45 ns.
     - medium
     - A flop at every SRAM output pin, SRAM clocks early by a planned
       offset, registered readout output.
     - runs/partition_clock_tree.rst and runs/top_clock_tree.rst: SRAM
       clocks 0.39 to 0.57 ns early, SRAM read paths met at sign-off
   * - R10
     - The gap under the keep-out cannot carry the register bus and
       partition 0's pins: at a 280 um strip it is 30 um, 142 tracks, for
       160 to 206 nets.
     - medium
     - North strip 320 um (70 um gap), partition pins east of x = 250,
       register interface just inside the west pins.
     - floorplan check script; global route of the top
       (runs/top_route.rst)
   * - R11
     - The SRAM stack does not fit the partition height: 785 + 690 + 40 =
       1,515 um against 1,500.
     - low
     - South band 660 um, or an outline derived from the first synthesis.
     - floorplan check script on the partition

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At full hit rate each channel gives a record every 12 cycles, 0.67
       words a cycle a partition against 0.25 drained, so the
       derandomizer fills in about 610 cycles and every freed entry goes
       to the next record. Free space never reaches a window, and
       ``accept_ready`` stays low until the accept's rows are gone.
     - high
     - Room for two windows is kept beyond the reserved entries. A record
       that would use it is dropped and counted, so accepts continue.
     - bench ``full_rate``
   * - S2
     - A baseline rise larger than the threshold after a power cycle (200
       saved, 230 after) gives a residual of 30 over a threshold of 20.
       The window reopens after every hold-off, the baseline never
       updates, and the channel sends false energy for good. A cold start
       from 0 fails the same way.
     - high
     - A residual above the threshold for 48 consecutive samples, longer
       than the 32-sample pulse shape, is taken as a baseline step: hits
       are suppressed and the baseline updates until the residual falls
       below the threshold.
     - bench ``baseline_step``
   * - S3
     - The hit time was the cycle of the window opening, which depends on
       amplitude: a pulse of 60 opens one sample later than one of 1,000
       with the same fine time, so it is reported 6.45 ns late.
     - medium
     - The hit time is the sample before the constant-fraction crossing
       plus the fine time, so the opening sample no longer enters it.
     - bench ``amplitudes``
   * - S4
     - The bounded drain drops windows that the readout merge still
       expects. The merge then waits on clamped streams, later accepts
       queue behind it, and after power-up each window is paired with the
       wrong accept.
     - high
     - Every accept taken gives one complete packet. Windows not taken
       before a partition's clamps close are completed as absent, a
       partly written packet too.
     - bench ``power_off`` (drain-limit case)
   * - S5
     - Accepts at the late limit come as close as ``accept_ready``
       allows while records fill the derandomizers. A partition copies one
       window in 27 cycles, so a request that waits behind another starts
       its reads late, and at age 192 the oldest row is overwritten 64
       cycles after the accept.
     - high
     - None needed. The partition holds two requests and starts a waiting
       one as soon as the copy ahead ends, so the oldest row is read about
       30 cycles after the accept. The room for two windows is kept from
       records, and ``accept_ready`` is 0 when a partition holds two
       requests.
     - bench ``accepts`` and ``late_accepts``: ages 192 and 191 in turn, two
       accepts 4 cycles apart in each of five rounds into full
       derandomizers, every window word checked; pass
   * - S6
     - A core reset while VDD_CH is off, with the request and the
       acknowledge high, starts the power-up of a core reset: the
       sequencer could release the partition resets, sweep the restore
       into unpowered partitions, save their unknown status words or open
       the clamps. A cold start with the request low from power-on has no
       falling edge to start the power-up.
     - high
     - None needed. After a core reset the sequencer starts in its
       resetting state, which takes the synchronized request within three
       cycles and goes back to off long before the 16-cycle partition
       reset ends, with no save and no restore. With the request low it
       runs the power-up by itself.
     - bench ``reset_while_off``; ``make netsim-power``: the same core
       reset on the final netlists with every partition output unknown,
       clamps, partition resets and configuration writes watched while off,
       the restore after the request falls and the cold start; pass

Review of the release 1.1 outline
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The north strip is sized as if the south strip's three rows took
       logic. In the 82-row trial the north strip's own rows are 69.4%
       full (614,167 of 884,413 um2) and the south rows 14.4%, so the
       level's 66.9% rests on empty south sites.
     - high
     - None. The specification gives the top one figure, and the
       definition takes the level's rows, the south strip's included. The
       outline that kept the north strip's own rows near 67% (84 rows, one
       south row) routed at 68.6% for the level, over the window.
     - runs/utilization.rst (run 33, three outlines); clock report
   * - T2
     - The keep-out moved down to y = 1,594.64, so the top 5.04 um of the
       northern VSS spine band (TopMetal2) lie inside it, and the
       integration notes listed fingers there that the layout does not
       have.
     - medium
     - TopMetal2 is allowed in the keep-out, and no cell or metal below
       TopMetal2 is inside. The integration notes (Keep-out) list the
       shapes of the routed layout.
     - floorplan check (keep-out cells and metal); run 33
   * - T3
     - The floorplan description removed five south rows where the script
       removes four, and kept figures, a VSS strap offset and one VSS spine
       band from the old outline.
     - low
     - Text corrected from the routed layout.
     - run 33
   * - T4
     - Whole rows rounded down put the projection anywhere from 67% to 68%,
       and the tree and repair spread about a point, so a layout could pass
       68%.
     - low
     - Rows rounded to the nearest, around 67%.
     - clock report of run 33
