Mutants
=======

``signoff run signoff/l0tp.toml --only bench,mutants`` on commit ``b99a83c``
with the bench of that commit.

A model that the bench failed on
--------------------------------

The first run stopped before drawing any mutant: with no mutant on, the
``accepts`` run failed on the RTL as synthesis reads it, while it passed on
the RTL itself.

.. code-block:: text

   MISMATCH cycle 3458: window T=2642 (accept cycle 2667) partition 1 status: allowed 0100, seen 0
   MISMATCH cycle 3458: window T=2642 (accept cycle 2667) partition 2 status: allowed 0100, seen 0

Tracing the merge in that model showed partition 0's window status written
and those of partitions 1 to 3 lost. The merge wrote them with a variable
part-select on the left, ``statuses_next[part*2 +: 2] = ...``. Synthesis turns
that into a shift of the value by a negative amount, which it writes back out
as a part-select with a negative base, and the simulator reads that as
zeros. A four-line module showed the same: bits of the first field arrive,
the others do not. One-bit writes with a variable index were not affected.
The merge and the derandomizer's window markers now write such fields
through a loop with constant slices (commit ``10dffaf``); the function is
unchanged.

Survivors
---------

The run after the fix took 5 min 16 s. The bench passed all runs, and the
draws gave 21 of 30 caught over all modules (bar 26) and 19 of 20 in control
logic (bar 14):

===  ==========================================================  ===========================================
#    change                                                      why the bench missed it
===  ==========================================================  ===========================================
1    March ``start`` stuck at 0 in the fail flag's clear         needs a failing SRAM, not reachable
4    ``sector_sum`` never reset                                  thresholds reset to the maximum, so a stale
                                                                 sum can never cross them
11   CFD delay field 0 not taken as 1                            no run wrote an out-of-range field
18   shape index never reset                                     the tail is zero until a window hands over
20   BIST ``read_issued`` cleared at start                       as 1
23   ``records_pending`` inverted in the empty flag              a quiet drain ran into the 1,024-cycle limit,
                                                                 which the bench allowed
29   timestamp bit 34 stuck at 0                                 2³⁴ cycles
30   power request synchronizer never reset                      the sequencer restarts its power-up anyway
31   ``accept_pending`` stuck in the readout's idle              no power-off with an accept still waiting
109  response error condition inverted (control)                 no back-to-back mix of access kinds
===  ==========================================================  ===========================================

The bench then gained checks for 11 (out-of-range W, k and D fields), 20
(window copies before BIST, so the SRAM output flops hold data), 23 (a quiet
power-off acknowledged within 80 cycles), 31 (an accept taken during the
drain keeps the acknowledge back until its packet is complete) and 109 (every
pair of access kinds back to back). The next draw on commit ``0954836``
caught 25 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar
14). The five left cannot be reached from the ports: 1 needs a failing SRAM,
4 and 30 are reloaded by the first of the two reset edges that the reset
synchronizer always gives, 18 is equivalent (the tail is zero until a pulse
hands over), and 29 needs 2³⁴ cycles. They stay in ``signoff/pending``.
