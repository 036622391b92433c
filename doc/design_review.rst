Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements, and a third from a review of the
outline of release 1.1 against the requirements and a routed trial of it.
The changes of releases 1.2 and 1.3 each had a review of their own, by a
reviewer who was given only the specification, the change and its RTL
patch. Each row gives the failing case,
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

Review of the release 1.2 change
--------------------------------

The change holds ``primitive_valid`` low while the primitive uses clamped
lanes, as a metal-only ECO of the release 1.1 top (runs/eco1.rst). In the
rows, cycle k is the first with the clamps closed and cycle j the first
with them open again, and ``running`` is the release 1.1 valid, which
rises once the primitive timestamp is non-negative.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Power-off edge. The lanes of cycle k are the first clamped ones, so
       the primitive of cycle k + 6 is the first that the rule clears.
       ``hit_mask`` has zeroed the lanes by then, so the primitive data
       cannot show the edge.
     - none
     - Valid is 1 in cycle k + 5 and 0 from k + 6. The bench takes the
       edge from ``power_off_ack``, which changes on the clamps' edge.
     - bench ``power_off``, ``power_cycle``, ``reset_while_off`` (every
       cycle); ``make netsim-power`` (falls 6 cycles after the clamp
       cells close)
   * - E2
     - Power-up edge. The lanes of cycle j are the first open ones. After a
       core reset, j ends the first power-up, so valid rises about 185
       cycles after the reset where release 1.1 gave at most 32.
     - none
     - Valid is 0 up to j + 5 and 1 from j + 6. The specification and the
       interface description give the new rise.
     - bench, every run (each starts with a power-up); ``make
       netsim-power``
   * - E3
     - The clamp register is not at a port, so a bench at the ports cannot
       find k and j unless the documents tie them to a port.
     - medium
     - The interface description (Primitive valid) gives the edges
       against ``power_off_ack``, which changes on the same clock edge as
       the clamps, with a table of the cycles around both.
     - bench, which checks the edges from the ports alone
   * - E4
     - The ring can still be blind with valid at 1. ``hit_mask`` zeroes
       the lanes from the power-off request, about 24 cycles before the
       primitives show it, until the clamps close, and windows opened
       before j stay masked after it.
     - high
     - Closed in release 1.3 by ECO 2, which holds valid at 0 in every
       cycle whose primitive could lack a masked window's energy (Review
       of the release 1.3 change).
     - bench ``power_off``, ``power_cycle``; ``make netsim-power``;
       sign-off of ``l0tp_eco2``
   * - E5
     - A request that rises during a power-up sends the sequencer back to
       off before the clamps open, and valid must not pulse.
     - none
     - Valid follows the clamp register whatever the sequencer does.
     - bench ``power_cycle`` (requests 100 and 162 cycles into a
       power-up)
   * - E6
     - A core reset while the partitions are off.
     - none
     - Every new register is reset, and valid stays 0 until j + 6 of the
       first power-up that completes.
     - bench ``reset_while_off``; ``make netsim-power`` (no unknown after
       the reset)
   * - E7
     - The spare flops come with D and RESET_B tied. A tied RESET_B on the
       output register breaks "0 from the assertion of the core reset".
     - high
     - All six spare flops take the core reset by metal, each from the
       nearest net of the sectors' reset tree with room for a load, and
       every D leaves its tie net.
     - bench ``resets`` (valid 0 a quarter cycle after the reset
       asserts); sign-off slack (recovery and removal); equivalence
   * - E8
     - Scan mode holds the clamps open, so the delay line fills with ones,
       and only the ``running`` term keeps valid low in the first cycles
       after a reset. The new flops are on no chain, so no unknown reaches
       a chain.
     - none
     - The clamps are open in scan mode, which the rule allows.
     - bench ``resets`` (scan-mode section after a core reset); ``make
       netsim-scan``
   * - E9
     - Six flops without scan and five gates leave about 60 stuck-at
       faults out of scan test, and the port is no longer driven by a scan
       flop.
     - low
     - Open. The RTL bench exercises the logic functionally; the project
       has no ATPG.
     - none; listed in doc/integration.rst (ECO 1)
   * - E10
     - ``channel_off`` holds the clamps closed, so valid is constant 0,
       and the port path could drop out of the timing report.
     - low
     - The path from the output register to the port is still timed,
       since constants are not carried through registers.
     - sign-off slack and constrained in ``channel_off``
   * - E11
     - The 2.9 ns port budget from a spare flop, whose cluster may lie far
       from the pin.
     - medium
     - The output register is the flop of the cluster nearest the sectors'
       register, and it drives the hold buffer and port buffer of release
       1.1.
     - ECO stage (port setup 2.168 to 2.027 ns, hold 0.205 to 0.263 ns);
       sign-off slack in both functional modes
   * - E12
     - Setup of the new paths: the next state of the sectors' register and
       the AND of the four clamp enables gathered over 3.6 mm.
     - low
     - The AND is made beside the sequencer, where the enables start, and
       each enable is tapped where its paths keep a nanosecond of slack.
     - ECO stage (worst new path +0.885 ns); sign-off slack
   * - E13
     - Hold of the short hops between spare flops on different clock
       leaves.
     - low
     - The spare flops of the delay stand 365 to 745 um apart, so each
       hop has the wire delay of at least 365 um.
     - sign-off slack at the fast corner in every mode
   * - E14
     - The primitive rate. A count from 32 cycles after the reset would
       now include about 150 blind cycles.
     - medium
     - The workload counts over the cycles of its spill whose clamps were
       open in that cycle and six cycles before.
     - bench ``workload`` (155.000 MHz over cycles 1,536 to 9,535)
   * - E15
     - The Level-0 processor now sees valid fall at every power-off and
       after every reset.
     - medium
     - The interface description says what valid 0 means. What the
       processor does with it is outside the block.
     - interface description
   * - E16
     - The RTL patch changes no document.
     - medium
     - The specification, the interface description and the verification
       notes carry the rule of release 1.2, and say that release 1.1
       differs.
     - this release
   * - E17
     - The sectors' register must keep its function and name.
     - none
     - It still takes ``valid | (timestamp == 23)``, and the patch only
       brings that out as ``primitive_valid_next``.
     - ``make equivalence`` (release 1.1 against rtl/, ECO against the
       patched RTL)
   * - E18
     - The spare flops carry spare names, and the next state of the
       sectors' register may not be a net of the release 1.1 netlist.
     - medium
     - The proof pairs registers by function, with no map. The next state
       is the net on the register's D pin.
     - ``make equivalence-eco1``; sign-off equiv and rtl
   * - E19
     - Mutants that no functional bench can tell apart.
     - low
     - A scan-mode section in the bench kills those of the ``running``
       term. The delay line's reset and the AND against OR of four enables
       that always move together stay equivalent, by argument.
     - ``make eco1-mutants``
   * - E20
     - Six of the twelve north flops and long wires on a filled layout,
       where a diode would be a new cell.
     - medium
     - The fill stays, the new wires keep to Metal2 to Metal5, and no
       antenna violation was found, so no layer jump was needed.
     - sign-off antenna, drc and frozen; ``make eco1-masks``
   * - E21
     - A buffer left on the cut net from the sectors' register would float.
     - low
     - The hold buffer that the port path began with now takes the new
       register, so nothing floats. The sectors' register drives its next
       state and its scan chain.
     - sign-off lvs and structure
   * - E22
     - Does the patch meet the rule?
     - none
     - It gives valid(m) = running(m) and every clamp enable in cycle
       m − 6, from a register with the core reset.
     - bench; ``make netsim-power``

Review of the release 1.3 change
--------------------------------

The change holds ``primitive_valid`` low while a primitive could lack the
energy of a window that ``hit_mask`` masked, as a metal-only ECO of the
release 1.2 top (runs/eco2.rst). In the rows, cycle p is the first with
``power_off_request`` at 1, k the first with ``power_off_ack`` at 1 and j
the first with it at 0 again. The reviewer worked the cases through the
patched RTL and settled most of them by simulation. The change as reviewed
kept valid at 0 from p + 5 to j + 31. Row F12 found the masked samples
three cycles earlier than the change assumed, and the change was then made
exact, from p + 25 to j + 28, before any layout work. The rows give the
change as built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A pulse whose window opens in the settling phase and ends after j.
     - none
     - The window is masked and never loads the lane. Its energy could
       reach the primitives up to j + 20 + C, and valid is 0 to j + 28.
     - bench ``power_cycle`` (a window opened 4 cycles before j, counted
       in MASKED, no record)
   * - F2
     - A pulse in the first cycle after the request is taken.
     - none
     - ``hit_mask`` is set from p + 3 and the channel takes it with its
       opening decision in cycle s + 2, so sample p is the last unmasked
       one and p + 1 the first masked one. Valid falls at p + 25, with the
       first primitive that could lack energy.
     - bench ``power_off`` (windows on samples p and p + 1)
   * - F3
     - A request during the hold-off after j.
     - none
     - A request up to p = j + 24 sets ``hit_mask`` before the count ends,
       and valid stays 0 until j + 28 of the next power-up. From
       p = j + 25 valid rises at j + 29 and falls again at p + 25.
     - bench ``power_cycle`` (requests at j + 10 and j + 25)
   * - F4
     - A request that rises during a power-up.
     - none
     - ``hit_mask`` stays set, so the count waits and valid rises 29 cycles
       after the final j.
     - bench ``power_cycle`` (requests 100 and 162 cycles into a
       power-up and 20 cycles before the clamps would open)
   * - F5
     - A core reset while the partitions are off, and one during the
       hold-off.
     - none
     - The reset clears the count, the flag and valid and sets
       ``hit_mask``, so valid first rises at j + 29 of the next power-up,
       about 210 cycles after the reset.
     - bench ``reset_while_off``, ``resets`` (a reset 10 cycles after j);
       ``make netsim-power`` (cold start)
   * - F6
     - Scan mode, with the clamps held open and ``hit_mask`` from the
       sequencer.
     - none
     - Masked windows carry no energy in scan mode either, so valid follows
       ``hit_mask`` there too. The interface description says so.
     - bench ``resets`` (``scan_mode`` held through the sequencer's
       power-up)
   * - F7
     - The ``channel_off`` mode.
     - none
     - The new flops are not constant under its case analysis, so their
       paths are timed in that mode too.
     - sign-off slack, all three modes; ``make flat-timing``
   * - F8
     - Port budget and fast-corner hold of ``primitive_valid``.
     - low
     - Valid still leaves ECO 1's register through the hold and port
       buffers of release 1.1. Every spare flop is clocked from a leaf of
       the core tree. The multiplexer before its D adds delay, and the
       port's hold slack went from 0.263 to 0.240 ns in the flow's timing.
     - sign-off slack; runs/eco2.rst
   * - F9
     - Setup and slew of the count across clusters up to 1.3 mm apart.
     - medium
     - The count runs west to east, one bit a cluster, so each carry goes
       to the next cluster only, and the shared wait select is buffered
       once. The ECO's paths keep at least 2.2 ns of setup slack at the
       slow corner and no slew violation.
     - sign-off slack and electrical; runs/eco2.rst
   * - F10
     - Load added to ``hit_mask``.
     - none
     - Two pins on the tree net nearest the sequencer with more than
       1 ns of setup slack. Its setup slack went from 2.640 to 2.295 ns and
       its hold slack from 0.855 to 0.374 ns.
     - runs/eco2.rst (tapped nets before and after)
   * - F11
     - The workload's primitive rate at 155 MHz.
     - low
     - The rate counts the spill cycles in which the rule allows valid at
       1. The workload's spill has no power-off, so that is every spill
       cycle after the first power-up's hold-off.
     - bench ``workload``
   * - F12
     - Exactness of both edges. The change as reviewed took a window as
       masked when ``hit_mask`` was set in cycle s − 1.
     - medium
     - The channel takes ``hit_mask`` in cycle s + 2, so the masked
       samples are p + 1 to j − 3 and the primitives that could lack
       energy are p + 25 to j + 20 + C. The change was made exact: valid
       falls at p + 25 and rises at j + 29, with j + 21 + C to j + 28 at 0
       without need when C is below 8. The release 1.0 model masked from
       request + 4 and was three cycles late; no run had a pulse there. The
       release 1.3 bench masks from request + 1.
     - bench ``power_off`` (samples p, p + 1, j − 3 and j − 2); ``make
       netsim-power``
   * - F13
     - The count wraps and the reset values.
     - none
     - The count waits at 0 while valid may be 1 and at 4 while masked, so
       it wraps only within a hold-off. The core reset clears the count
       and the flag, and ``hit_mask`` then holds them.
     - bench, every run; ``make eco2-mutants`` (the reset mutants are
       equivalent by argument)
   * - F14
     - Spare cells of the implementation.
     - low
     - 6 flops and 19 gates: five XOR and four AND for the count, seven
       multiplexers, an OR and an AOI for the flag, and one buffer. No cell
       is added, and the routed netlist is proved equal to the patched RTL.
     - ``make equivalence``; sign-off equiv and rtl
   * - F15
     - The six new flops are on no scan chain.
     - low
     - Open, as for ECO 1 (E9). Scan test does not reach the twelve ECO
       flops and their gates. doc/integration.rst lists them.
     - none
   * - F16
     - Documents for release 1.3.
     - low
     - The interface description and the specification give the new rule
       and the extra cycles.
     - this review

Review of the release 2.0 power changes
---------------------------------------

This review judges the release 2.0 power changes of Tetbury-L0TP against the
Tetbury-L0TP specification and the Tetbury-L0TP interface description alone.
It reads the RTL difference from the folded release 1.3 RTL and the list of
changes with their reasons, and no other source, history or test of the
block. The fix and covered-by columns give what was then done and run. Each row below is a case in which a change could break the function,
test, timing or power cycle, with the severity of a miss, the fix and the run
that would show it.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 36 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate in the top takes its enable from a partition output while
       VDD_CH is off, so a four-state power cycle could clock the sector
       lanes with an unknown enable.
     - high
     - None. The lane gates in ``l0tp_sectors`` are the only top gates fed by
       a partition output, and they take ``energy_bus`` behind the isolation
       clamps, which are closed from the core reset and from cycle k to
       j − 1. When the clamps open the partition has run 64 cycles out of
       reset, so the lanes are known.
     - Four-state power-cycle netlist simulation, with VDD_CH switched off
       and on and a core reset while it is off.
   * - P2
     - The 65 gates of a partition lose their latch state with VDD_CH, so a
       gate could pass an unknown clock when power returns.
     - high
     - None. Each gated partition flop keeps its asynchronous reset, and the
       partition reset is held for 16 cycles with ``clk`` running. The gate
       latches therefore reload an enable formed from reset flops or
       always-on inputs before the first restore write.
     - Four-state power-cycle netlist simulation.
   * - P3
     - Scan shift or capture through a gate fails, or a chain mixes clocks or
       supplies through a gated branch.
     - high
     - None. The ``test_enable`` of each gate is ``scan_enable`` (the
       partition pin, or ``scan_enable_buffered`` in the top for ``clk`` and
       ``axil_clk`` alike), so gated flops shift, and in capture the gate
       follows its functional enable, which the gated blocks need because
       they no longer hold their load condition in the data path. A gated
       clock keeps its root clock and supply, so chains stitched by root
       clock stay within one clock and one power domain.
     - Scan shift netlist simulation of all 20 chains, and the test design
       rule check with ``l0tp_clock_gate`` recognised as a clock gate.
   * - P4
     - Partition enables formed from partition inputs miss setup at a gate
       that sits early in the clock tree. The worst is ``stream_ready``, which
       now passes two gates to ``u_read_gate``, ``u_output_gate`` and the
       read enables of both derandomizer SRAMs, followed by ``window_valid``
       to ``u_request_gate`` and the configuration decode to the settings,
       block and baseline gates.
     - medium
     - None in the RTL. The enables stay as written, and the read enable
       keeps its saving, which the suggested register term would give up
       (it is 1 whenever unread words exist). Sign-off timing of the
       partition passes at both corners in every mode with the gates'
       clocks early (setup +0.186 ns, hold +0.118 ns).
     - Sign-off timing of the partition, run 36.
   * - P5
     - Top enables with long paths miss setup at their gates. These are the
       lane gates (``energy_bus`` from the partition pins through the clamp
       and a 19-input OR), the sector gates (two 21-bit reductions of the
       transport registers) and the ``write_now`` decodes into 112 gates of
       the register file.
     - medium
     - None in the RTL. The lane, pair and sector enables and the register
       file's decodes meet at the slow corner (top setup +0.270 ns); the
       tightest port path into a gate is release 1.0's accept gate, with
       useful skew in the routed repair kept to failing paths (runs,
       Release 2.0).
     - Sign-off timing of the top, run 36.
   * - P6
     - Hold fails at the fast corner at a gate enable, at a gated flop or on
       the new combinational SRAM read enable.
     - medium
     - None. An enable is checked at a clock pin earlier than the clocks of
       the flops that launch it, which adds hold margin, and the gated flops
       are repaired like any other leaf. The SRAM read enable and the shift
       paths between gated and free-running flops are checked in the same
       runs.
     - Sign-off timing, fast corner, in the functional and scan_shift modes.
   * - P7
     - Memory BIST runs through a gated clock in an SRAM wrapper, a BIST
       controller or a read data register.
     - high
     - None. No SRAM clock, BIST controller or read data register is behind
       a new gate, and BIST reads go through the macros' BIST ports.
       BIST_STATUS reaches the bus through ``u_response_gate``, whose enable
       is the answer condition itself.
     - Memory BIST netlist simulation on all 22 SRAMs, followed by the core
       reset and a readout.
   * - P8
     - The core reset or the register-interface reset, alone or together,
       arrives while a gate is closed, or the first edge after release is
       lost.
     - high
     - None. Gated flops keep their asynchronous reset, which needs no clock
       edge, and the enables come from reset flops, so after release a gate
       opens only on its load condition, apart from ``entry_load``, which
       resets to 1 so that the first edge takes the lookup of the reset
       values as release 1.3 did. The register-interface flops reset on
       ``axil_rst_n`` alone, so the master copy keeps its values.
     - Locked testbench, resets test (each reset alone, both together, and
       each during an outstanding access), and recovery and removal checks
       at the gated clock pins.
   * - P9
     - The reset term added to the pipeline, threshold and channel-setting
       gates works around a reset held from time zero in the simulator, but
       the partition's working copy has gated words with non-zero defaults
       (threshold and gain behind ``u_settings_gate``, W, C, k, D and F
       behind ``u_block_gate``) without it. In a two-state run these start at
       0 until the restore writes them, so a channel with threshold 0 can
       open masked windows and change MASKED.
     - medium
     - Taken, more widely: every gate of both levels also passes the clock
       while its block's reset is asserted (test enable scan_enable or not
       reset). Without it, sign-off's netlist simulation, which starts each
       flop at a random value, left two partitions' status counts and
       markers and register 0x048 of the top at their start values.
     - Sign-off netlist simulation (gatesim) of both levels, synthesized
       and final netlists, run 36; locked testbench, resets test.
   * - P10
     - The restore of the configuration and the saved baselines does not
       finish within 2,000 cycles after power returns, or restores a wrong
       value.
     - high
     - None. The lookup, entry and configuration word gates open on the
       restore steps themselves (lookup_load holds restore_valid and
       restore_ready, and entry_load follows a cycle later), so the 77
       writes keep their 96 cycles. The copies of the configuration bus
       beside the partitions stay on the free clock (P12). Baselines are
       saved through u_baseline_gate on the save step, and a write in the
       same cycle still wins.
     - Locked testbench, power-cycle test with BASELINE and CHANNEL reads
       and hit records after the clamps open, and the four-state power-cycle
       netlist simulation.

   * - P11
     - An AXI4-Lite write reaches a gated register in the cycle in which the
       gate's enable changes (a save step, a restore lookup, a pulse in the
       channel).
     - medium
     - None. A master-copy gate's enable is the write decode itself, the
       priority of a write over a save stays inside the baseline block, and
       ``write_now`` sets ``entry_load``, so the next edge takes the new
       lookup. In the partition a new C is taken when ``lane_delay`` is 1,
       which opens ``u_lane_gate``, and W is taken by a register outside the
       new gates.
     - Locked testbench, register test with writes in a save step, during
       the restore and during a pulse.
   * - P12
     - ``u_config_gate`` (160 flops) and ``u_status_address_gate`` (16
       flops) each clock copies placed beside all four partitions, so one
       gated net spans the die and its enable must cross from the register
       file in the west in a cycle less the clock advance. This undoes the
       reason for the copies and breaks the skew and insertion budgets.
     - medium
     - Taken: both copies are back on the free clock (1.1 mW given up), so
       no gated net spans the die and the partitions' pins carry release
       1.3's values in every cycle.
     - Power proof of the top; clock report, run 36.
   * - P13
     - The extra stage in 454 gated branches breaks the insertion and skew
       budgets, or misaligns ``clk`` and ``axil_clk`` while
       ``response_data`` passes from a gated ``clk`` branch to a gated
       ``axil_clk`` branch.
     - medium
     - None in the RTL. The tree stages hang each gated branch at the
       registers' mean arrival, and the ECO stage balances both trees on
       the routed layouts; the clock report's budgets hold (top clk skew
       0.412 ns, partition 0.247 ns). Every gate is the wrapper around
       sg13g2_slgcp_1.
     - Clock report and sign-off clocks check, run 36.
   * - P14
     - With the narrowed SRAM read enable, the derandomizer uses a word other
       than the one read, after a reset, BIST, a power-up or back-pressure.
     - high
     - None. A word is used only with ``fetch_valid[1]`` and comes from the
       read made at its fetch edge at ``read_pointer``, an unread entry is
       not written before that read, and ``read_data`` takes it at the next
       edge, so the change relies on no hold behaviour of the macro. After a
       reset, a power-up or BIST (with the core reset that must follow it)
       the first word used again comes from a fresh read, and back-pressure
       only delays the fetch.
     - Locked testbench with readout back-pressure at full occupancy, memory
       BIST netlist simulation followed by a readout, and the four-state
       power-cycle netlist simulation.
   * - P15
     - An enable is narrower than the old load condition in a case the
       workload does not reach, since the one comparison so far covers a
       single workload of 11,197 edges.
     - high
     - None. Each enable matches its old load condition, or is wider with the
       exact condition kept inside (record fields, divider operands, read
       side, ``address_low``, pending flags). The sector enables hold a group
       only where a load would give the same zeros, whatever a lane carries.
     - Equivalence check of release 1.3 against release 2.0 with clock
       gating recognised, and the locked testbench.
   * - P16
     - Release 2.0 misses the 15% cut at the workload, because the power
       check has not been rerun.
     - medium
     - Measured: the sign-off power check gives 44.35 mW for the
       partition (goal 48.68) and 212.91 mW for the top with its
       partitions (goal 246.26), counting every gate, its enable logic and
       the SRAM reads.
     - Sign-off power check, run 36; runs, Power at the workload.

The full-layer revision also closes three earlier rows. E9 and F15: the
logic of both ECOs is now RTL, so its flops are on the scan chains like
every other, and the spare flops of both levels are scan flops on the
chains, so logic that a later ECO builds from them stays on scan (scan shift
netlist simulation, run 36). T1: the top's south strip keeps two rows,
so the level's utilization no longer rests on sparse south rows. The level
itself came to 70.1%, over its window of 66% to 68%, because its routed
cells grew 1.265 times over the scan netlist where the strip is sized for
1.207, and the frozen die-area goal leaves no room for the three more rows
that would take it back (clock report, run 36; runs, Release 2.0).

Review of the release 2.2 mends
-------------------------------

The mends of release 2.2 change the buffering of records, the power-off
sequence and the register interface's reset crossings, so they had a review
of their own, by a reviewer given only the specification, the interface
description and the RTL changes since release 2.1. The reviewer worked
cases through them cycle by cycle and confirmed the failing ones in
simulation where zero-delay simulation can show them. The cases that held
include the request payload against either reset at any moment, the spill
addressing and the room accounting (``committed`` never above 256, at most
8 records behind a window), the copy's pauses at every slot, the window
stop against forwarded writes, and a BASELINE write racing its save step.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The drain ends at its limit while the merge builds a window section.
       ``stream_ready`` is a register, so the merge still takes a word in
       the save's first cycle, while it rewrites the section absent. The
       word leaves the derandomizer, is not sent and is not in the
       occupancy that the save adds to LOST (8 of 11 trials).
     - medium
     - The sequencer flags the drain's last cycle and the merge asks for
       no word in it. The assertion ``no_word_after_drain`` checks that no
       stream is ready while the streams are stopped.
     - ``power_off`` (a drain ending mid-section) in the runs with
       assertions (``make bench-limit``)
   * - Q2
     - The core reset asserts within the setup or hold time of an
       ``axil_clk`` edge at which AW, W or AR is offered. The ready is
       cleared without a clock, so the slave's flops and the master can
       each take the transfer or not, and the payload bits loaded at that
       edge can mix old and new.
     - high, if it strikes
     - None in the design. The requirements ask for the readies to be 0
       from the assertion, which a synchronous clear does not give, and
       any ready cleared without a clock has this race at an edge. The
       specification (Resets) states it.
     - none; zero-delay simulation cannot show it
   * - Q3
     - The history margin of the specification (d = A + 52, 244 at the
       late limit) takes a queued request that waits 35 cycles, where the
       request arrives at least 4 cycles after the one ahead of it, which
       gives A + 49.
     - low
     - None. A request can arrive in the cycle the copy ahead of it starts,
       when that copy itself waited behind a third, and then waits the
       whole 35 cycles. A directed trial at age 192 reached d = 244, and
       the assertion ``row_in_history`` bounds d at 244.
     - ``accepts`` (two paused copies at age 192) with assertions
   * - Q4
     - A read whose response the slave's synchronizer has taken before the
       core reset asserts is answered OKAY with the right data two edges
       later, where the interface description said SLVERR (32 of 600
       trials).
     - low
     - The specification and the interface description allow OKAY with
       the access's result in that case, and the bench accepts it.
     - ``resets``

Review of the release 2.3 record buffering
------------------------------------------

Release 2.3 lets a window copy pause for waiting records as long as the
history margin allows, where release 2.2 stopped after 8 pauses. The change
had a review of its own, by a reviewer given only the specification, the
interface description and the RTL change. The reviewer worked the cases
through a partition bench and a top-level bench of its own and through the
project's bench with assertions. The cases that held include the pause
bound at every slot from 0 to 25 (d reached 244 and never 245, and either
reach made one smaller gave 245), a request pushed in the cycle of a pause
at every slot, late, early and absent windows active and queued, ages up to
262 with no wrap, the heaviest record rate at six channels (at most 78
pauses, 105 cycles and 72 records behind a window, ``committed`` up to 256
with no overflow), a partition reset after 10 to 73 pauses, and every
channel-level drop within 12 cycles of a refused pause.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Six channels of partition 0 each open a window every 8 cycles, and
       bursts of four accepts are held at the port at age 150. The third
       accept waits for the first copy, which now pauses 72 to 78 times,
       and is taken at age 234, so its windows are late (20 of 20 bursts,
       none in release 2.2). With three busy channels none turns late
       (12 of 20 in release 2.2).
     - medium
     - None in the design. Not pausing while a second request is held
       would keep the wait short, but it drops records (22% to 38% in the
       reviewer's pair case), which the record rule allows only at the
       history margin. The specification (History, accepts and windows)
       and the interface description (When requests meet) state the wait,
       up to 136 cycles.
     - none in the project's bench; the reviewer's top-level bench
   * - R2
     - A build with 7 or 8 channels a partition, each opening a window
       every 8 cycles, keeps a record waiting in every cycle. A late or
       early copy then never leaves slot 0, and an ok copy pauses without
       end after its last read, so its window never completes.
     - medium, latent
     - None in release 2.3, which is built with six channels, whose
       records take at most 6 of every 8 cycles. A build with more
       channels needs a cap on the pauses of a copy (218, what an ok copy
       of the youngest age can use), which also keeps the count of
       records behind a window within its 8 bits.
     - the reviewer's partition bench at 7 and 8 channels
   * - R3
     - With the readout stalled so that the room kept for two windows is
       reached, copies paused 76 to 77 times for records that were then
       dropped for room, and lasted 103 cycles instead of 27.
     - low
     - None in release 2.3. Holding the arbiter's ``record_expected`` at 0
       without room ends it, but the partition laid out with that gate
       left 254 gcell edges over capacity after global routing (run 46),
       so the release keeps the layout of the change as reviewed. The
       specification counts such pauses with the records.
     - the reviewer's partition bench (back-pressure case)
   * - R4
     - The pause condition adds two 9-bit subtractions and compares in
       front of the copy's clock gate and the history SRAMs' read enables.
     - low
     - None needed. The partition closed at +0.048 ns setup after the ECO
       stage (run 45).
     - the sign-off timing of the partition
   * - R5
     - The documents said that a lone copy can pause 234 − A times, where
       that holds only up to its last read (a copy at age 192 paused 55
       times), and gave no wait for a request behind another copy.
     - low
     - The specification says "before its last read" and gives the
       wait of 136 cycles.
     - this review

Review of the release 2.4 record buffering
------------------------------------------

Release 2.4 keeps release 2.3's history-margin pauses and adds two limits:
no pause while the partition holds two requests and an accept waits on the
port, and at most 108 pauses a copy. The change had a review of its own,
by a reviewer given only the specification, the interface description and
the RTL change, who worked the cases through a top-level bench and a
partition bench of its own and through the project's bench. The cases that
held include the 29-cycle bound (480 trials each at 6 and 8 channels over
the gap after the second accept, the pulse phase and the number of busy
channels; waits of 21 to 29 cycles, with 29 reached cycle by cycle as the
specification derives it), every accept presented at age 163 taken ok with
the history assertion quiet, the pause limit never reached at 4, 5 or 6
channels (at most 30, 53 and 94 pauses, and at most 106 records that six
channels can give in cycles S + 2 to S + 134 of a copy), copies of every
status ending after 108 pauses in 135 cycles at 7 and 8 channels, no drop
with room and no refused pause before it, and no drop from the new flag
while a partition holds one request or in the three-channel case of
release 2.2. The reviewer did not time the new partition pin, which the
constraints budget with the other ``window_*`` pins and the sign-off runs
time.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flag that stops the pauses rises for any accept held on the
       port. With the readout held for 300 to 700 cycles, three channels
       a partition at one record in 8 cycles and seven accepts, partition
       0 refused 70 pauses, 23 of them while the accept waited for room
       in the top's full queue of four.
     - low
     - None in release 2.4. Qualified with room in the queue, the flag
       cut the refusals to 47 with every accept's wait unchanged, but the
       records dropped in all hardly changed (227 as built, 231 with the
       gate, since room runs short at once), and the top laid out with the
       gate came to 68.1% utilization against the window's 68% (run 51). The
       specification states the flag as built.
     - the reviewer's top-level bench
   * - R2
     - The count of a copy's pauses (7 flops a partition) runs on the
       free clock, where the specification (Clock gates) puts every group
       that holds its value in most cycles on a gate.
     - low
     - The specification lists it as the exception, with the reason: its
       load condition is the pause decision, which already feeds the copy
       state's gate.
     - this review
   * - R3
     - At eight channels a partition, ``power_off`` and ``power_cycle``
       each read one MASKED count short (16 for 17).
     - none
     - None needed. The two runs pick their channels for six channels a
       partition, and the design counts those windows in the partition
       that holds the channel (partition 0 for channels 6 and 7, and 2
       for channel 20, at eight).
     - the reviewer's runs of the project's bench at eight channels
