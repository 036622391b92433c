Partition sign-off
==================

Whole runs of ``signoff run signoff/l0tp_partition.toml`` on the routed
partition of commit ``d2395ff`` (``make gds-partition`` and the views), one at
a time on this machine, each about 16 minutes and 4 GB.

The first whole run (``build/so-part-full``) stopped its bench: the bench
builds the whole RTL, and the readout buffers' SRAM had no macro entry at
the partition level, so gatesim, power and IR were not judged either. With
that entry added, the second run (``build/so-part-full2``) judged every check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   PASS  drc          3 of 3 items passed, 975 s
   PASS  lvs          10 of 10 items passed, 373 s
   figures: setup_slack_ns=0.20705 hold_slack_ns=0.10854 ir_drop_pct=0.154 power_mw=56.7

The test-mode pin is read only by the top, so it is allowed as an unread
input with that reason. The other failures were pending rows that no longer
had anything under them, which were removed. The third run recorded the
figures in ``runs/signoff.csv`` and failed only on the record's own pending
row, now narrowed to the top. The fourth run (``build/so-part-final``, on
commit ``e2b9ed3``) gave:

.. code-block:: text

   SIGNOFF PASS l0tp_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=====================  ===============
figure                 partition
=====================  ===============
setup, slow            +0.207 ns
hold, fast             +0.109 ns
clock latency, skew    1.574, 0.265 ns
static IR drop         0.154% of VDD_CH
power (workload)       56.7 mW
cell area              521,186 um²
router violations      0
=====================  ===============

The IR drop is the partition's share at the workload's power, fed at the
points where the top's TopVia2 land; the sum with the top's share at 1.25
times that power is not computed yet.
