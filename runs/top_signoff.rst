Whole sign-off runs of both levels
==================================

Runs 20 to 23 of the run table took the top from the RTL changes of commit
``550837b`` to a whole sign-off run, with the partition's layout unchanged
since commit ``d2395ff``. Each level was judged with::

    signoff run signoff/l0tp_partition.toml --out build/signoff/l0tp_partition
    signoff run signoff/l0tp.toml --out build/signoff/l0tp

The partition's run comes first, because the top's ``levels`` and ``lvs``
checks read its verdict and its power.

Status address and accept ranges
--------------------------------

Run 18 missed slow setup by 0.186 ns on two kinds of path across the die.
The status address left the register file in the west and reached partition
3's status multiplexer in one cycle, through six weak buffers and 3.1 ns of
wire. The accept timestamp met a 48-bit subtraction and a 43-bit AND in the
3.25 ns that its input budget of 3.2 ns leaves:

.. code-block:: text

   u_registers.status_address[2]$_DFFE_PP0P_/Q to u_partition3/status_address[2]   -0.1860 (VIOLATED)
   accept_timestamp[0] to u_readout.u_accept_queue.window_status[1]$_DFF_PP0_/D      -0.1537 (VIOLATED)

Commit ``550837b`` registers the status address once more beside each
partition, as the configuration bus already was, and the register file waits
one cycle longer for the data. The last saved status word (address 11) still
returns at cycle 14 of the 16 save cycles, two before the clamps close. The
accept queue now holds the two ends of the early and late ranges of the
accept timestamp for the current cycle, so that the port meets two
comparisons side by side. The ranges give the old classification for every
pair of 10-bit values and for random and edge pairs of 48-bit values, and
the bench passes.

Clamps held
-----------

The netlist simulations of run 20 stopped before they started:

.. code-block:: text

   probes: partition 1: no clamp cell for bits [13]

Timing repair after the clock tree had rebuilt the clamp of partition 1's
``stream_data[0]`` into the merge logic behind it, as a cell that repair
named ``remap6038``. Run 21 holds every clamp and scan gate with dont_touch
from placement on. The top's own chains now end in an AND with
``scan_mode``, and the four-state power cycle simulation passes: no unknown
reaches a top output in functional mode.

Sign-off of the top
-------------------

The first whole run of the top (run 21, 32 min)
passed 27 checks, including slack in every mode and corner, LVS with the
partition signed off beneath it, gatesim, equivalence and crossings. It
failed ``drc`` and ``ir``:

.. code-block:: text

   fail rule/NBL.c: 18 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (2855.96, 1772.65) in l0tp ...
   fail rule/NBL.d: 55 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (2956.04, 1840.86) in l0tp ...
   fail rule/NW.b1: 44 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2956.20, 1835.33) in l0tp ...
   fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (3149.64, 1822.98) in l0tp ...
   fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (591.48, 1683.33) in l0tp ...
   fail drop/VDD_CH: 1.357 % (at most 0.8), 16.3 mV at u_partition2 (2315.44, 782.46)
   fail drop/VSS: 0.90417 % (at most 0.8), 10.8 mV at load_slew5568 (2486.43, 1723.47)

The well markers lie along the sides of the two readout SRAMs, where cells
stood in rows that ended one site from the macro. The slit markers are the
three north VSS taps, whose TopMetal1 bridges and TopMetal2 fingers were
40 um wide. Run 22 (commit ``0562e29``) ends the rows 5 um from each SRAM
side, as the partition does, and draws the north VSS taps 29 um wide.

The IR drop is the top's first run with the partitions' own power: 56.7 mW
each, taken from the partition's run, where the earlier partial runs had none.
The top misses its share of 0.8% on VDD_CH and VSS. Scaled to 1.25 times the
power and added to the partition's 0.154%, sign-off's figures give 1.89% on
VDD_CH, within the specification's 2%, but the split between the levels is
the specification's and is not met. ``make ir-rails``, which splits each
partition's current over its feed points instead of the pin's single node,
reads 2.25% for the sum on VDD_CH and 2.26% on VSS at 1.25 times the power.
The solver cuts the notched spine into bands joined at single points, so
those figures are an upper bound. Both checks stay open in
``signoff/pending``.

Where the drop arises was looked at in the solution of ``make ir-rails``
with probe points added in a scratch copy of its script, which is not part
of the project. VDD_CH fell about 14 mV where the spine's lower band, fed by
the taps, meets the upper band that the trunks stand on, and only 9 mV along
1,500 um of trunk. In sign-off's solution the current that crosses y = 200
on TopMetal2 runs in one or two of the nine trunks of each partition (14 mA
of partition 0's 47 mA in the trunk at x = 355), since the partition's pin
joins all its shapes in one node. A simple resistor model of the spine and
trunks with the same loads, also outside the project, gives 14.6 mV at 1.25
times the power, or 0.97% at the workload against the top's share of 0.8%,
so the grid misses its share even without those effects. The next grid
should keep the VDD_CH spine one unnotched shape, with the VSS feet and
VDD_AON trunks crossing it on TopMetal1 only, widen it, and give the north
strip more VSS paths.

Run 22 left the slack and the IR drop of VDD_CH as they were and moved the
worst VSS drop to a clock buffer in the north strip, since the narrower
north taps carry the top's own current:

.. code-block:: text

   fail drop/VDD_CH: 1.357 % (at most 0.8), 16.3 mV at u_partition2 (2315.44, 782.46)
   fail drop/VSS: 1.0881 % (at most 0.8), 13.1 mV at clkbuf_leaf_318_clk (2435.4, 1723.3)

=====================================  ==========================  ==========================  ==========================
figure                                 run 21                      run 22                      run 23
=====================================  ==========================  ==========================  ==========================
setup, slow (ns)                       +0.093                      +0.263                      +0.067
hold, worst corner (ns)                +0.133                      +0.131                      +0.131
clock skew, port skew (ns)             0.416, 0.225                0.375, 0.110                0.347, 0.256
cell area (um²)                        617,919                     614,109                     615,232
power (mW), of it the partitions       287.0, 235.6                287.0, 235.6                287.0, 235.6
IR drop VDD_CH, VSS (%)                1.357, 0.904                1.357, 1.088                1.357, 1.090
DRC markers                            123                         2                           0
run time                               32 min                      30 min                      31 min
=====================================  ==========================  ==========================  ==========================

Run 22 left two NW.b1 markers at y = 1736.19, under the readout SRAMs,
from cells in the row whose top lies 2.2 um below them:

.. code-block:: text

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3348.40, 1736.19) in l0tp, (2463.44, 1736.19) in l0tp

Run 23 (commit ``9c3d72d``) also cuts the rows within 3 um below each SRAM,
and its whole run (``build/signoff/l0tp``, with ``--record``) passes DRC,
LVS and every check but ``ir``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1877 s
   SIGNOFF FAIL l0tp (not signed off): 28 passed; failed: ir, record; open: mutants; not applicable: frozen, rebuilt, faults

``record`` failed only on its stale row in ``signoff/pending``, since the
run wrote the top's figures to ``runs/signoff.csv``.

Own checks
----------

On the sign-off runs of run 23 and the partition:

=====================  ===========================================================  =======
check                  result                                                       state
=====================  ===========================================================  =======
``route-check``        no router marker, no negative slack, no unrouted net of      pass
                       34,353 (partition) and 35,017 (top)
``equivalence``        proved at both levels                                        pass
``flat-timing``        all three modes at all three corners; slow setup +0.015 ns   pass
                       (``u_sequencer.clamp_open[0]`` into the merge), fast hold
                       +0.061 ns
``netsim``             scan shift, reset, BIST and power cycle                      pass
``tm2-spacing``        nearest line beside a wide one 17.36 um                      pass
``ir-rails``           VDD_CH 2.25%, VSS 2.48%, VDD_AON 0.23% at 1.25 times the     fail
                       power, the levels summed
``clock-report``       51 of 52 figures; ``u_partition2``'s registers 0.354 ns      fail
                       before the top's at the slow corner, against 0.3 ns
=====================  ===========================================================  =======

The top's tree is balanced to the partition's view, whose latency is
1.627 ns at the slow corner, while the partition's registers average
1.574 ns. The partitions therefore come 0.05 ns early before the wires
between them differ, and partition 2's pin is clocked earliest. Flat timing
passes with it.

Utilization after routing is 60.0% in the partition (62% planned) and 63.4%
in the top's north strip (66% planned), and the cells grew by 1.115 and
1.173 times from synthesis against the planned 1.15.

make signoff
------------

``make signoff`` in a clean clone of commit ``0127640`` took 65 minutes. The
flow rebuilt both final DEFs byte for byte as run 23 had them. The partition
gave SIGNOFF PASS, and the top SIGNOFF OPEN, its IR drop and mutant rows
being listed:

.. code-block:: text

   SIGNOFF OPEN l0tp (not signed off): 29 passed; open: mutants, ir; not applicable: frozen, rebuilt, faults
   failed: sign-off, l0tp
   failed: IR drop per rail, levels summed
   failed: utilization, insertion delay and skew
   signoff: 15 passed, 3 failed

Every own check passed or failed as on run 23, and each rejected its bad
input (the IR check read 4.22% on VDD_CH with the trunks over
``u_partition1`` cut to 2 um).

Runs 30 and 31
--------------

Run 30 (commit ``25d12bd``) was judged by whole runs of both levels, the
partition's first:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN l0tp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Run 31 is ``make signoff`` in a clean clone of commit ``78f2928``, which
rebuilt both levels (the partition byte for byte as in run 30), judged each
and ran every own check:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN l0tp (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   failed: sign-off, l0tp
   failed: utilization, insertion delay and skew
   failed: IR drop on a bad grid
   signoff: 17 passed, 3 failed

It took 74 minutes. The top's run passed DRC, LVS, IR, slack, clocks and
the outline goal; the three misses are the mutant draw, the clock report
(see the record of the clock balance) and the bad input of the summed IR
check, which the new grid no longer failed and which commit ``cb0cf2a``
replaced. A first whole run of the top beside the partition's stopped its
LVS with ``nothing shows that this macro is clean``, because the
partition's run had not yet finished; ``make signoff`` runs them in turn.

=====================================  =======================  =======================
figure                                 run 23                   run 31
=====================================  =======================  =======================
setup, slow (ns), partition and top    +0.207, +0.067           +0.158, +0.111
hold (ns), partition and top           +0.109, +0.131           +0.110, +0.124
flat timing, setup and hold (ns)       +0.015, +0.061           +0.097, +0.094
IR at the top, VDD_CH and VSS (%)      1.357, 1.090             0.155, 0.525
cell area, partition and top (um²)     521,186, 615,232         525,434, 619,920
power (mW)                             287.0                    288.8
DRC markers, LVS                       0, clean                 0, clean
=====================================  =======================  =======================
